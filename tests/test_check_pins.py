"""Pin checker on the constraints of fpga_top and on broken copies."""

import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
DATABASE = os.environ.get("TRELLIS_DB", "/usr/local/share/trellis/database")
CASES = ROOT / "tests" / "cases" / "pins"
PINOUT = ROOT / "doc" / "pinout.rst"


def run_checker(lpf, doc=None):
    command = [sys.executable, str(ROOT / "scripts" / "check_pins.py"), "--lpf", str(lpf),
               "--top", str(ROOT / "fpga" / "fpga_top.sv"), "--database", DATABASE]
    if doc is not None:
        command += ["--doc", str(doc)]
    print("running", " ".join(command))
    result = subprocess.run(command, capture_output=True, text=True, check=False)
    print(result.stdout)
    return result


def test_constraints_pass():
    result = run_checker(ROOT / "fpga" / "tsd.lpf", PINOUT)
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


def test_usb_clock_off_pll_input_fails():
    result = run_checker(CASES / "usb_clock_not_on_pll.lpf")
    assert result.returncode == 1
    assert "ERROR clock usb_clkout is on J20 (PCLKT2_0), not a PLL input" in result.stdout
    assert result.stdout.count("ERROR") == 1


def test_usb_clock_on_complement_pin_fails():
    result = run_checker(CASES / "usb_clock_on_complement.lpf")
    assert result.returncode == 1
    assert "ERROR clock usb_clkout is on D17 (URC_GPLL0C_IN), not a PLL input" in result.stdout
    assert result.stdout.count("ERROR") == 1


def test_usb_clock_in_low_voltage_bank_fails():
    result = run_checker(CASES / "usb_clock_in_1v8_bank.lpf")
    assert result.returncode == 1
    assert "ERROR clock usb_clkout is on A19 in bank 1 at 1.8 V, not in a 3.3 V bank" in result.stdout
    assert "not a PLL input" not in result.stdout


def test_stale_pinout_document_fails(tmp_path):
    text = PINOUT.read_text()
    row = "   * - ``usb_clkout``\n     - C18\n"
    assert row in text
    stale = tmp_path / "pinout.rst"
    stale.write_text(text.replace(row, "   * - ``usb_clkout``\n     - J20\n"))
    result = run_checker(ROOT / "fpga" / "tsd.lpf", stale)
    assert result.returncode == 1
    assert "ERROR" in result.stdout
    assert f"ERROR {stale} gives Site 'J20' for usb_clkout, expected 'C18'" in result.stdout
