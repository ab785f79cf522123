#!/usr/bin/env python3
"""Summarize the clocks of a nextpnr report and fail on a missed or missing clock."""

import argparse
import json
import sys


def short_name(clock):
    """Drop the global-buffer decorations that nextpnr adds to clock nets."""
    name = clock.removeprefix("$glbnet$")
    return name.removesuffix("$TRELLIS_IO_IN")


def match_clock(expected, clocks):
    """Report clocks whose name is the expected one, or ends in it after a hierarchy dot.

    An expected name may list alternatives separated by "|", for a clock that is renamed when
    a PLL is put in front of it.
    """
    names = expected.split("|")
    return [c for c in clocks if any(short_name(c) == name or short_name(c).endswith("." + name)
                                     for name in names)]


def worst_hold(report):
    """Smallest hold slack in the critical paths, if the report has any."""
    slacks = []
    for path in report.get("critical_paths", []):
        for step in path.get("path", []):
            if step.get("type") == "hold" and "slack" in step:
                slacks.append(step["slack"])
        if "hold_slack" in path:
            slacks.append(path["hold_slack"])
    return min(slacks) if slacks else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="nextpnr --report JSON")
    parser.add_argument("clocks", nargs="*", help="clocks that must be in the report")
    parser.add_argument("--any", action="store_true", help="accept any clocks, at least one")
    parser.add_argument("--log", help="nextpnr log, searched for hold and minimum-delay violations")
    args = parser.parse_args()
    if not args.clocks and not args.any:
        parser.error("give the expected clocks or --any")

    print(f"timing_summary: reading {args.report}")
    try:
        with open(args.report, encoding="utf-8") as handle:
            report = json.load(handle)
        fmax = report["fmax"]
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL cannot read the clock figures: {error}")
        return 1

    errors = 0
    print(f"{'clock':48} {'achieved':>10} {'required':>10} {'slack':>9}")
    for clock in sorted(fmax):
        achieved = fmax[clock]["achieved"]
        required = fmax[clock]["constraint"]
        slack = 1000.0 / required - 1000.0 / achieved
        verdict = "PASS" if achieved >= required else "FAIL"
        if verdict == "FAIL":
            errors += 1
        print(f"{clock:48} {achieved:7.2f} MHz {required:6.2f} MHz {slack:6.2f} ns {verdict}")

    # expected clocks
    for expected in args.clocks:
        found = match_clock(expected, fmax)
        if not found:
            print(f"FAIL clock {expected} is not in the report")
            errors += 1
        elif len(found) > 1:
            print(f"FAIL clock {expected} matches {len(found)} report clocks: {', '.join(found)}")
            errors += 1
        else:
            print(f"found {expected} as {found[0]}")
    if args.any and not fmax:
        print("FAIL the report has no clocks")
        errors += 1

    # nextpnr prints hold violations in its log only
    if args.log:
        try:
            with open(args.log, encoding="utf-8") as handle:
                log = handle.read()
        except OSError as error:
            print(f"FAIL cannot read the log: {error}")
            return 1
        if "Routing complete" not in log:
            print("FAIL the log has no completed routing, so hold was not analyzed")
            errors += 1
        violations = [line for line in log.splitlines() if "Hold/min time violation" in line]
        for line in violations[:10]:
            print(f"FAIL {line.strip()}")
        errors += len(violations)
        if not violations and "Routing complete" in log:
            print("hold: nextpnr reported no hold or minimum-delay violation")

    hold = worst_hold(report)
    if hold is None:
        print("worst hold slack: not in the report")
    else:
        print(f"worst hold slack: {hold:.3f} ns")
        if hold < 0:
            print("FAIL negative hold slack")
            errors += 1

    # utilization
    utilization = report.get("utilization", {})
    for cell in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "EHXPLLL",
                 "DCCA", "IOLOGIC", "SIOLOGIC", "TRELLIS_IO"):
        if cell in utilization:
            used, available = utilization[cell]["used"], utilization[cell]["available"]
            print(f"  {cell:14} {used:6} / {available:6} ({100.0 * used / available:5.1f} %)")

    if errors:
        print(f"FAIL {errors} timing errors")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
