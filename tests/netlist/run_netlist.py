#!/usr/bin/env python3
"""Netlist smoke test"""

import argparse
import dataclasses
import hashlib
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

REPO = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(REPO / "tests" / "top"))

import test_top  # noqa: E402

SCENARIO = "basic"

# The netlist simulates about 5 us of the scenario's 7.2 ms per second, so allow twice that.
TIMEOUT_S = 2400.0
MODELLED_CELLS = {"LUT4", "PFUMX", "L6MUX21", "CCU2C", "TRELLIS_FF", "TRELLIS_DPR16X4", "DP16KD", "MULT18X18D"}


def say(text):
    print(f"netlist: {text}", flush=True)


def fpga_sources(rtl):
    # Same order and wrappers as fpga/fpga.mk, with the behavioral clock divider in place of the PLL.
    package = rtl / "tsd_pkg.sv"
    shared = [rtl / "lib" / name for name in ("async_fifo.sv", "reset_sync.sv", "sync_bits.sv", "clock_divider.sv")]
    wrappers = sorted(path for path in (REPO / "fpga" / "lib").glob("*.sv") if path.name != "clock_divider.sv")
    units = sorted((path for path in rtl.rglob("*.sv") if path != package and path.parent.name != "lib"),
                   key=lambda path: (not path.name.endswith("_pkg.sv"), path))
    return [package] + shared + wrappers + units


def synthesize(rtl, folder):
    for tool in ("yosys", "yosys-config", "verilator"):
        if shutil.which(tool) is None:
            raise RuntimeError(f"{tool} is not on the path")
    share = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True, check=True).stdout.strip()
    sources = fpga_sources(rtl)
    if not (rtl / "tsd_top.sv").is_file():
        raise RuntimeError(f"no tsd_top.sv in {rtl}")

    # Reuse a netlist made from the same sources by the same yosys.
    digest = hashlib.sha256(subprocess.run(["yosys", "-V"], capture_output=True, text=True).stdout.encode())
    for path in sources:
        digest.update(path.name.encode())
        digest.update(path.read_bytes())
    stamp = folder / "netlist.sha256"
    netlist = folder / "tsd_top_ecp5.v"
    log = folder / "synth.log"
    if netlist.is_file() and stamp.is_file() and stamp.read_text() == digest.hexdigest():
        say(f"synthesis: {netlist} is up to date")
        return netlist, log
    for path in (netlist, stamp):
        path.unlink(missing_ok=True)

    # synthesize as the FPGA flow does
    script = (f"read_slang -I {rtl} -v {share}/ecp5/cells_bb.v {' '.join(str(path) for path in sources)} "
              f"--top tsd_top; synth_ecp5 -nowidelut -top tsd_top; tee -o {folder / 'utilization.txt'} stat; "
              f"write_verilog -noattr {netlist}")
    say(f"synthesis: yosys synth_ecp5 on {len(sources)} files from {rtl}, log in {log}")
    started = time.monotonic()
    done = subprocess.run(["yosys", "-q", "-l", str(log), "-p", script], capture_output=True, text=True)
    if done.returncode != 0 or not netlist.is_file():
        errors = [line for line in log.read_text(errors="replace").splitlines() if "ERROR" in line]
        raise RuntimeError("yosys failed:\n" + "\n".join(errors[-10:] or done.stderr.splitlines()[-10:]))
    stamp.write_text(digest.hexdigest())
    say(f"synthesis: done in {time.monotonic() - started:.0f} s")
    return netlist, log


def check_netlist(netlist, log):
    failures = []

    # check the wrappers against the RAM they ask for
    done = subprocess.run([sys.executable, str(REPO / "fpga" / "check_memories.py"), str(log)],
                          capture_output=True, text=True)
    summary = [line for line in done.stdout.splitlines() if line.startswith(("check_memories:", "FAIL"))]
    for line in summary:
        say(f"memories: {line}")
    if done.returncode != 0:
        failures.append("check_memories.py rejects the memory mapping")
    match = re.search(r"(\d+) in block RAM", done.stdout)
    block_memories = int(match.group(1)) if match else 0

    # count the cells in the written netlist
    cells = {}
    for cell in re.findall(r"^\s*(\\?\$?[A-Za-z_][\w$]*)\s+(?:#\(|\\?\S+\s*\()", netlist.read_text(), re.MULTILINE):
        cells[cell] = cells.get(cell, 0) + 1
    cells.pop("module", None)
    say("cells: " + ", ".join(f"{count} {name}" for name, count in sorted(cells.items())))
    if block_memories == 0:
        failures.append("no memory was mapped to block RAM")
    if cells.get("DP16KD", 0) < block_memories:
        failures.append(f"{cells.get('DP16KD', 0)} DP16KD cells in the netlist for {block_memories} "
                        f"block memories")
    unknown = sorted(set(cells) - MODELLED_CELLS)
    if unknown:
        failures.append(f"cells without a simulation model: {', '.join(unknown)}")
    return failures


def main(argv=None):
    parser = argparse.ArgumentParser(description="Synthesize tsd_top for the ECP5 and run a scenario on the netlist.")
    parser.add_argument("--rtl", type=Path, default=REPO / "rtl", help="RTL folder, rtl by default")
    parser.add_argument("--build", type=Path, default=REPO / "build" / "netlist", help="work folder")
    parser.add_argument("--scenario", default=SCENARIO, help=f"top-level scenario, {SCENARIO} by default")
    args = parser.parse_args(argv)

    rtl = args.rtl.resolve()
    folder = args.build.resolve()
    folder.mkdir(parents=True, exist_ok=True)
    if args.scenario not in test_top.SCENARIOS or args.scenario == "xcheck":
        parser.error(f"scenario {args.scenario} does not run in Verilator")
    started = time.monotonic()

    # synthesize and check the netlist
    try:
        netlist, log = synthesize(rtl, folder)
    except RuntimeError as error:
        say(f"FAIL synthesis: {error}")
        return 1
    failures = check_netlist(netlist, log)
    for failure in failures:
        say(f"FAIL {failure}")
    if failures:
        return 1

    # Run the scenario through the top-level runner, with its builds and runs in this folder.
    test_top.BUILD = folder / "top"
    scenario = test_top.SCENARIOS[args.scenario]
    test_top.SCENARIOS[args.scenario] = dataclasses.replace(scenario, timeout_s=max(scenario.timeout_s, TIMEOUT_S))
    say(f"simulation: {args.scenario} on {netlist.name} in Verilator")
    try:
        code = test_top.main(["--netlist", str(netlist), args.scenario])
    except (RuntimeError, TimeoutError) as error:
        say(f"FAIL simulation: {error}")
        code = 1
    minutes = (time.monotonic() - started) / 60.0
    if code != 0:
        say(f"FAILED after {minutes:.1f} min")
        return 1
    say(f"passed in {minutes:.1f} min")
    return 0


if __name__ == "__main__":
    sys.exit(main())
