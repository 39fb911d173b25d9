# ============================================================================
# test_check_abstract.py
# Abstract check on the release 1.3 reference, with and without a new outline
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


# ----------------------------------------------------------------------------
# A new outline: shapes are held to their layer, size and die edge
# ----------------------------------------------------------------------------

RECT = re.compile(r"^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)( ;.*)$")


def shrunk(text, less_width, less_height):
    """The reference on a die smaller by the given amounts, with the east
    and north pins moved to the new edges."""
    size = re.search(r"SIZE (\S+) BY (\S+) ;", text)
    width, height = float(size.group(1)), float(size.group(2))
    lines = []
    for line in text.splitlines():
        match = RECT.match(line)
        if match:
            x0, y0, x1, y1 = (float(value) for value in match.group(2, 3, 4, 5))
            if abs(x1 - width) < 1e-9:
                x0, x1 = x0 - less_width, x1 - less_width
            if abs(y1 - height) < 1e-9:
                y0, y1 = y0 - less_height, y1 - less_height
            line = "%s%.10g %.10g %.10g %.10g%s" % (match.group(1), round(x0, 4), round(y0, 4),
                                                    round(x1, 4), round(y1, 4), match.group(6))
        lines.append(line)
    text = "\n".join(lines) + "\n"
    return text.replace(size.group(0), "SIZE %.10g BY %.10g ;" % (round(width - less_width, 4),
                                                                 round(height - less_height, 4)))


def run_new_outline(lef):
    result = subprocess.run([sys.executable, str(SCRIPT), str(lef), "--reference", str(REFERENCE),
                             "--new-outline"], capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout + result.stderr


def test_new_outline_passes_only_with_its_option(tmp_path):
    lef = tmp_path / "smaller.lef"
    lef.write_text(shrunk(REFERENCE.read_text(), 1.08, 1.62))

    code, output = run_new_outline(lef)
    assert code == 0, output
    assert "SIZE here 100.98 BY 151.47, not compared" in output

    code, output = run_check(lef)
    assert code == 1, output
    assert "outline: SIZE 100.98 BY 151.47, reference 102.06 BY 153.09" in output


def test_new_outline_pin_off_its_edge_fails(tmp_path):
    text = shrunk(REFERENCE.read_text(), 1.08, 1.62)
    old = "PIN rst_n\n    DIRECTION INPUT ;\n    USE SIGNAL ;\n    PORT\n      LAYER M5 ;\n        RECT  74.784 0 74.808 0.084 ;"
    assert old in text, "rst_n is not on the south edge in the reference"
    lef = tmp_path / "inside.lef"
    lef.write_text(text.replace(old, old.replace("74.784 0 74.808 0.084", "74.784 0.5 74.808 0.584")))

    code, output = run_new_outline(lef)
    assert code == 1, output
    assert "pin rst_n: shapes M5 RECT 0.024 0.084 inside, reference M5 RECT 0.024 0.084 south" in output


def test_new_outline_pin_on_another_layer_fails(tmp_path):
    text = shrunk(REFERENCE.read_text(), 1.08, 1.62)
    old = "PIN rst_n\n    DIRECTION INPUT ;\n    USE SIGNAL ;\n    PORT\n      LAYER M5 ;"
    lef = tmp_path / "layer.lef"
    lef.write_text(text.replace(old, old.replace("LAYER M5", "LAYER M7")))

    code, output = run_new_outline(lef)
    assert code == 1, output
    assert "pin rst_n: layers M7, reference M5" in output


def test_moved_pin_passes_only_where_named(tmp_path):
    text = shrunk(REFERENCE.read_text(), 1.08, 1.62)
    old = "PIN rst_n\n    DIRECTION INPUT ;\n    USE SIGNAL ;\n    PORT\n      LAYER M5 ;\n        RECT  74.784 0 74.808 0.084 ;"
    west = "PIN rst_n\n    DIRECTION INPUT ;\n    USE SIGNAL ;\n    PORT\n      LAYER M4 ;\n        RECT  0 149.472 0.084 149.496 ;"
    lef = tmp_path / "west.lef"
    lef.write_text(text.replace(old, west))

    code, output = run_new_outline(lef)
    assert code == 1, output
    assert "pin rst_n: layers M4, reference M5" in output

    result = subprocess.run([sys.executable, str(SCRIPT), str(lef), "--reference", str(REFERENCE),
                             "--new-outline", "--moved", "rst_n"], capture_output=True, text=True, timeout=120)
    assert result.returncode == 0, result.stdout
    assert "rst_n (M4 RECT 0.084 0.024 west, reference M5 RECT 0.024 0.084 south)" in result.stdout
