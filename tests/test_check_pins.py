"""Pin checker on the constraints of fpga_top and on two broken copies."""

import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
DATABASE = os.environ.get("TRELLIS_DB", "/usr/local/share/trellis/database")
CASES = ROOT / "tests" / "cases" / "pins"


def run_checker(lpf):
    command = [sys.executable, str(ROOT / "scripts" / "check_pins.py"), "--lpf", str(lpf),
               "--top", str(ROOT / "fpga" / "fpga_top.sv"), "--database", DATABASE]
    print("running", " ".join(command))
    result = subprocess.run(command, capture_output=True, text=True, check=False)
    print(result.stdout)
    return result


def test_constraints_pass():
    result = run_checker(ROOT / "fpga" / "tsd.lpf")
    assert result.returncode == 0
    assert result.stdout.rstrip().endswith("PASS")
    assert "ERROR" not in result.stdout


def test_wrong_bank_voltage_fails():
    result = run_checker(CASES / "wrong_bank_voltage.lpf")
    assert result.returncode == 1
    assert "ERROR bank 7 VCCIO is 3.3 V, planned 1.8 V" in result.stdout
    assert "ERROR cam0_d[0] is LVCMOS33 (3.3 V) in bank 7 at 1.8 V" in result.stdout


def test_clock_off_primary_clock_pin_fails():
    result = run_checker(CASES / "clock_not_on_pclk.lpf")
    assert result.returncode == 1
    assert "ERROR clock cam1_pclk is on J5 (no clock function), not a PCLKT pin" in result.stdout
    assert result.stdout.count("ERROR") == 1
