# ============================================================================
# test_check_abstract.py
# Abstract check on the release 1.3 reference
# ============================================================================

import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
SCRIPT = ROOT / "scripts" / "check_abstract.py"
REFERENCE = ROOT / "tests" / "cases" / "abstract_release13.lef"

# One M4 track
M4_PITCH = 0.048


def run_check(lef):
    result = subprocess.run([sys.executable, str(SCRIPT), str(lef), "--reference", str(REFERENCE)],
                            capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout + result.stderr


def test_reference_passes():
    code, output = run_check(REFERENCE)
    assert code == 0, output
    assert "ABSTRACT CHECK PASSED" in output
    assert "128 of 128 pairs" in output


def test_moved_pin_fails(tmp_path):
    text = REFERENCE.read_text()
    pattern = re.compile(r"(PIN result_data\[57\]\n(?:.*\n)*?\s*RECT\s+)(\S+) (\S+) (\S+) (\S+) ;")
    match = pattern.search(text)
    assert match, "result_data[57] has no RECT in the reference"

    x0, y0, x1, y1 = (float(value) for value in match.group(2, 3, 4, 5))
    moved = "%s%g %g %g %g ;" % (match.group(1), x0, y0 + M4_PITCH, x1, y1 + M4_PITCH)
    lef = tmp_path / "moved.lef"
    lef.write_text(text[:match.start()] + moved + text[match.end():])

    code, output = run_check(lef)
    assert code == 1, output
    assert "ABSTRACT CHECK FAILED" in output
    assert "pin result_data[57]: reference shape M4 RECT" in output
    assert "alignment: result bit 57 is 0.048 um from operand A bit 57" in output


def test_truncated_file_fails(tmp_path):
    text = REFERENCE.read_text()
    lef = tmp_path / "truncated.lef"
    lef.write_text(text[:len(text) // 2])

    code, output = run_check(lef)
    assert code == 2, output
    assert "ABSTRACT CHECK FAILED (not checked)" in output
