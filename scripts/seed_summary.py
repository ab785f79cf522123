#!/usr/bin/env python3
"""Timing of all place-and-route seeds and the routed delays of clock crossings"""

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
# The USB FIFO clock is named usb_clk once the deskew PLL drives it.
USB_CLOCK = "usb_clk|usb_clkout"
CLOCKS = ["sdram_clk", "core_clk", USB_CLOCK, "cam0_pclk", "cam1_pclk", "cam2_pclk"]

# clock crossings of the interface description, source and sink clock
CROSSINGS = [
    *[(f"cam{c}_pclk", "core_clk") for c in range(3)],
    *[("core_clk", f"cam{c}_pclk") for c in range(3)],
    ("core_clk", "sdram_clk"),
    ("sdram_clk", "core_clk"),
    (USB_CLOCK, "core_clk"),
    ("core_clk", USB_CLOCK),
    (USB_CLOCK, "sdram_clk"),
    ("sdram_clk", USB_CLOCK),
]
ASYNC = "<async>"


def short(name):
    name = name.strip("'").removeprefix("posedge ").removeprefix("negedge ")
    return name.removeprefix("$glbnet$").removesuffix("$TRELLIS_IO_IN")


def same_clock(name, clock):
    return any(name == choice or name.endswith("." + choice) for choice in clock.split("|"))


def crossings(log_text, periods):
    """Yield (source, sink, delay, bound, endpoint) for every cross-domain path in the log."""
    pattern = re.compile(r"Critical path report for cross-domain path '([^']*)' -> '([^']*)':")
    lines = log_text.splitlines()
    for index, line in enumerate(lines):
        match = pattern.search(line)
        if not match:
            continue
        total = None
        endpoint = ""
        for follow in lines[index + 1:index + 400]:
            sink_cell = re.search(r"Sink (\S+)", follow)
            if sink_cell:
                endpoint = sink_cell.group(1)
            found = re.search(r"Info: ([0-9.]+) ns logic, ([0-9.]+) ns routing", follow)
            if found:
                total = float(found.group(1)) + float(found.group(2))
                break
        source, sink = short(match.group(1)), short(match.group(2))
        known = [periods[name] for name in (source, sink) if name in periods]
        yield source, sink, total, min(known) if known else None, endpoint


def listed(source, sink, endpoint):
    """Name the row of the crossing table that covers a path, or None."""
    for listed_source, listed_sink in CROSSINGS:
        if same_clock(source, listed_source) and same_clock(sink, listed_sink):
            return f"{listed_source} to {listed_sink}"
    if source == ASYNC or sink == ASYNC:
        return "pins to each domain"
    # A path into a synchronizer's set or reset pin is a domain reset.
    if endpoint.endswith(".LSR"):
        return "domain resets"
    return None


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("build", help="folder with one seedN folder per seed")
    parser.add_argument("seeds", nargs="+", type=int)
    args = parser.parse_args(argv)

    results = {}
    for seed in args.seeds:
        folder = Path(args.build) / f"seed{seed}"
        report, log = folder / "report.json", folder / "pnr.log"
        print(f"seed_summary: seed {seed}", flush=True)
        if not report.exists() or not log.exists():
            print(f"seed_summary: seed {seed} has no report or log")
            results[seed] = False
            continue
        command = [sys.executable, str(HERE / "timing_summary.py"), str(report), *CLOCKS, "--log", str(log)]
        outcome = subprocess.run(command, capture_output=True, text=True)
        print(outcome.stdout.rstrip())
        passed = outcome.returncode == 0

        # routed delay of every crossing against the faster clock
        fmax = json.loads(report.read_text()).get("fmax", {})
        periods = {short(name): 1000.0 / value["constraint"] for name, value in fmax.items()}
        seen = set()
        for source, sink, delay, bound, endpoint in crossings(log.read_text(), periods):
            if delay is None or bound is None:
                print(f"FAIL crossing {source} -> {sink}: delay or bound not found")
                passed = False
                continue
            row = listed(source, sink, endpoint)
            seen.add(row)
            verdict = "ok" if delay < bound and row else "FAIL"
            print(f"crossing {source:28} -> {sink:28} {delay:6.2f} ns, bound {bound:6.2f} ns "
                  f"{verdict} ({row or 'not in the crossing table'})")
            passed &= verdict == "ok"

        # every listed crossing must have a routed path in the log
        # nextpnr reports the longest path of each clock pair, which bounds the rest.
        for listed_source, listed_sink in CROSSINGS:
            if f"{listed_source} to {listed_sink}" not in seen:
                print(f"FAIL crossing {listed_source} -> {listed_sink} has no routed path in the log")
                passed = False
        results[seed] = passed

    print("seed  result")
    for seed, passed in results.items():
        print(f"{seed:4}  {'met' if passed else 'missed'}")
    first = args.seeds[0]
    others = [seed for seed in args.seeds[1:] if results[seed]]
    if results[first] and others:
        print(f"PASS seed {first} and seed {others[0]} meet every clock")
        return 0
    print(f"FAIL seed {first} {'meets' if results[first] else 'misses'} timing, "
          f"{len(others)} of the other seeds meet it")
    return 1


if __name__ == "__main__":
    sys.exit(main())
