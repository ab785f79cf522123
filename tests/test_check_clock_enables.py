"""Clock-enable check tests"""

import re
import shutil
import subprocess
import sys
from pathlib import Path

REPO = Path(__file__).resolve().parents[1]
CHECK = REPO / "scripts" / "check_clock_enables.py"


def run_check(rtl, *units):
    command = [sys.executable, str(CHECK), "--rtl", str(rtl)]
    if units:
        command += ["--units", *units]
    result = subprocess.run(command, capture_output=True, text=True)
    print(result.stdout + result.stderr)
    return result.returncode, result.stdout


def test_gated_units_hold_without_enable():
    code, output = run_check(REPO / "rtl")
    assert code == 0
    assert output.count("PASS ") == 5


def test_register_without_enable_fails(tmp_path):
    # Drop the enable of one register group of the class split.
    rtl = tmp_path / "rtl"
    shutil.copytree(REPO / "rtl", rtl)
    path = rtl / "color" / "class_split.sv"
    text = path.read_text()
    changed, count = re.subn(r"\n(\s*)if \(clock_enable\)\n", r"\n\1if (1'b1)\n", text, count=1)
    assert count == 1, "no plain clock_enable condition left to remove"
    path.write_text(changed)
    code, output = run_check(rtl, "class_split")
    assert code != 0
    assert "FAIL class_split" in output
    assert "changes with clock_enable low" in output
