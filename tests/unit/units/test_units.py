# ----------------------------------------------------------------------------
# test_units.py : unpack, round and pack chain in Verilator
# ----------------------------------------------------------------------------

import os
import shutil
import subprocess
import sys
from decimal import Decimal
from pathlib import Path

import pytest

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[2]
RTL = Path(os.environ.get("UNITS_RTL_DIR", ROOT / "rtl"))
COUNT = int(os.environ.get("UNITS_COUNT", "20000"))
SEED = int(os.environ.get("UNITS_SEED", "1"))

sys.path.insert(0, str(HERE))
sys.path.insert(0, str(ROOT))

import vectors  # noqa: E402
from model import dpd  # noqa: E402

SOURCES = [
    HERE / "tb_units.sv",
    RTL / "dfdiv_unpack.sv",
    RTL / "dfdiv_round.sv",
    RTL / "dfdiv_pack.sv",
]


# ----------------------------------------------------------------------------
# Oracle
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("mode, expected", [
    (0, "1.414213562373095"), (1, "1.414213562373095"), (2, "1.414213562373095"),
    (3, "1.414213562373096"), (4, "1.414213562373095"), (5, "1.414213562373095"),
    (6, "1.414213562373096"), (7, "1.414213562373096"),
])
def test_root_of_two_follows_the_mode(mode, expected):
    context = dpd.context(64, vectors.MODES[mode])
    assert str(vectors.root_oracle(Decimal(2), context)) == expected


def test_exact_root_takes_the_ideal_exponent():
    context = dpd.context(128)
    assert str(vectors.root_oracle(Decimal("1.00"), context)) == "1.0"
    assert str(vectors.root_oracle(Decimal("4E+3"), context)) == "63.24555320336758663997787088865437"
    assert str(vectors.root_oracle(Decimal("4E+2"), context)) == "2E+1"


# ----------------------------------------------------------------------------
# Chain
# ----------------------------------------------------------------------------

@pytest.fixture(scope="module")
def simulator(tmp_path_factory):
    # A missing simulator or source is a failure, never a skip.
    assert shutil.which("verilator"), "verilator not on PATH"
    for source in SOURCES:
        assert source.is_file(), f"missing {source}"
    folder = tmp_path_factory.mktemp("units")
    build = subprocess.run(
        ["verilator", "--binary", "--timing", "-j", "4", "-Wall", "-Wno-UNUSEDSIGNAL",
         "-Wno-PROCASSINIT", "--top-module", "tb_units", "-Mdir", str(folder / "obj")]
        + [str(source) for source in SOURCES],
        capture_output=True, text=True, timeout=900)
    assert build.returncode == 0, build.stdout[-4000:] + build.stderr[-4000:]
    return folder


def test_chain_against_the_library(simulator):
    vector_file = simulator / "vectors.txt"
    subprocess.run([sys.executable, str(HERE / "vectors.py"), "--seed", str(SEED),
                    "--count", str(COUNT), "--output", str(vector_file)],
                   check=True, timeout=600)
    run = subprocess.run([str(simulator / "obj" / "Vtb_units"), f"+vectors={vector_file}"],
                         capture_output=True, text=True, timeout=600)
    report = run.stdout[-4000:] + run.stderr[-4000:]
    assert run.returncode == 0, report
    assert "PASS" in run.stdout, report
