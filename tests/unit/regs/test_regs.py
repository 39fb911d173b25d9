# ============================================================================
# test_regs.py
# Register port and seed unit tests in Verilator
# ============================================================================

import os
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[2]
RTL = Path(os.environ.get("REGS_RTL_DIR", ROOT / "rtl"))
MODELS = ROOT / "tb" / "models"

sys.path.insert(0, str(HERE))
import seed_cases  # noqa: E402

SOURCES = [
    HERE / "regs_tb.sv",
    HERE / "regs_harness.sv",
    RTL / "dfdiv_regport.sv",
    RTL / "dfdiv_regbank.sv",
    RTL / "dfdiv_seed.sv",
    RTL / "dfdiv_sram.sv",
    RTL / "dfdiv_clock_gate.sv",
    RTL / "dfdiv_sync.sv",
    RTL / "dfdiv_reset_sync.sv",
    MODELS / "fakeram7_64x21.v",
    MODELS / "ICGx1_ASAP7_75t_R.v",
]

TESTS = ["registers", "tables", "seed", "collision", "parity",
         "reg_reset", "core_reset", "first_access"]


@pytest.fixture(scope="module")
def simulator(tmp_path_factory):
    # A missing simulator or source is a failure, never a skip.
    assert shutil.which("verilator"), "verilator not on PATH"
    for source in SOURCES:
        assert source.is_file(), f"missing {source}"
    folder = tmp_path_factory.mktemp("regs")
    seed_cases.write_files(folder)
    build = subprocess.run(
        ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "--top-module", "regs_tb", "-Mdir", str(folder / "obj"), "-j", "4"]
        + [str(source) for source in SOURCES],
        capture_output=True, text=True, timeout=900)
    assert build.returncode == 0, build.stdout[-4000:] + build.stderr[-4000:]
    return folder


@pytest.mark.parametrize("name", TESTS)
def test_regs(simulator, name):
    run = subprocess.run(
        [str(simulator / "obj" / "Vregs_tb"), "+verilator+error+limit+50", f"+test={name}",
         f"+tables={simulator / 'tables.hex'}", f"+cases={simulator / 'seed_cases.hex'}"],
        capture_output=True, text=True, timeout=600)
    output = run.stdout + run.stderr
    assert run.returncode == 0 and "REGS PASS" in output, output[-4000:]


def test_codec_examples():
    # Encodings from the standard's examples
    assert seed_cases.dpd_encode(0, 0, 5) == 0x005
    assert seed_cases.dpd_encode(1, 2, 3) == 0x0A3
    assert seed_cases.dpd_encode(9, 9, 9) == 0x0FF


def test_index_segments():
    assert [seed_cases.seed_index(*digits) for digits in
            [(1, 0, 0), (1, 9, 9), (2, 0, 0), (2, 9, 9), (3, 0, 0), (5, 9, 9), (6, 0, 0), (9, 9, 9)]] \
        == [0, 99, 100, 149, 150, 209, 210, 249]
