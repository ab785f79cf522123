#!/usr/bin/env python3
"""Clock-enable check of the gated units"""

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile

UNITS = {
    "channel_front_end": ["channel/channel_front_end.sv"],
    "hsv_converter": ["color/restoring_divider.sv", "color/pair_tag_delay.sv", "color/hsv_converter.sv"],
    "class_split": ["color/pair_tag_delay.sv", "color/class_split.sv"],
    "histogram_otsu": ["color/otsu_engine.sv", "color/histogram_otsu.sv"],
    "region_labeler": ["labeler/region_accumulator.sv", "labeler/region_table.sv", "labeler/region_labeler.sv"],
}
FOLD = "opt_clean; opt_expr -mux_bool; opt_merge; opt_muxtree; opt_reduce; opt_expr -mux_bool; opt_clean;"
FLOPS = {"$dff", "$adff", "$aldff", "$dffe", "$adffe", "$aldffe", "$sdff", "$sdffe", "$sdffce",
         "$dffsr", "$dffsre"}


# The prototype passes a gated clock straight through, so every register and memory
# write behind a gate must hold by itself while clock_enable is low. Each unit is
# elaborated twice, with the port tied high and tied low, constants are folded without
# removing any flop, and every state cell that can still change is listed.
def elaborate(rtl, lib, unit, files, tie, workdir):
    """Return the cells of the unit with its clock_enable port replaced by a constant."""
    sources = [os.path.join(rtl, "tsd_pkg.sv"), os.path.join(lib, "sram_1r1w.sv")] + [os.path.join(rtl, f) for f in files]
    # Turn the unit's clock_enable port into a constant inside a copy of its source.
    top_source = sources[-1]
    text = open(top_source).read()
    header = re.search(r"module\s+" + unit + r"\b.*?\n\);\n", text, re.S)
    port = re.compile(r"\n\s*input\s+logic\s+clock_enable,")
    if not header or len(port.findall(header.group(0))) != 1:
        raise RuntimeError(f"no single clock_enable input in the header of {unit} in {top_source}")
    tied = port.sub("", header.group(0)) + f"\n  logic clock_enable;\n  assign clock_enable = 1'b{tie};\n"
    copy = os.path.join(workdir, f"{unit}_{tie}.sv")
    with open(copy, "w") as out:
        out.write(text[:header.start()] + tied + text[header.end():])
    sources[-1] = copy
    # Fold constants only, so that no flop is removed and no frozen state spreads.
    netlist = os.path.join(workdir, f"{unit}_{tie}.json")
    script = (f"read_slang -D SYNTHESIS {' '.join(sources)} --top {unit}; hierarchy -top {unit}; proc; flatten; setattr -set keep 1 t:$*dff* t:$memrd* t:$*latch*; "
              f"{FOLD} {FOLD} {FOLD} write_json {netlist}")
    log = os.path.join(workdir, f"{unit}_{tie}.log")
    with open(log, "w") as out:
        done = subprocess.run(["yosys", "-p", script], stdout=out, stderr=subprocess.STDOUT, timeout=1200)
    if done.returncode != 0:
        raise RuntimeError(f"yosys failed on {unit}: " + open(log).read()[-2000:])
    return json.load(open(netlist))["modules"][unit]["cells"]


def moving(cells):
    """List the state cells that can still change: flops whose D is not Q, enabled memory writes, latches."""
    found = []
    flop_bits = 0
    for name, cell in cells.items():
        kind = cell["type"]
        pins = cell["connections"]
        if kind in FLOPS:
            flop_bits += len(pins["Q"])
            if pins["D"] != pins["Q"] and pins.get("EN", ["0"]) != ["0"] * len(pins.get("EN", [])):
                found.append((kind, name))
        elif kind.startswith("$memwr"):
            if any(bit != "0" for bit in pins["EN"]):
                found.append((kind, name))
        elif "latch" in kind or kind.startswith("$sr") or kind.startswith("$mem_"):
            found.append((kind, name))
    return found, flop_bits


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--lib", default=None, help="folder of sram_1r1w.sv, rtl/lib by default")
    parser.add_argument("--units", nargs="*", default=list(UNITS))
    args = parser.parse_args()
    lib = args.lib or os.path.join(args.rtl, "lib")
    failures = 0
    with tempfile.TemporaryDirectory() as workdir:
        for unit in args.units:
            print(f"check_clock_enables: elaborating {unit}", flush=True)
            running, open_bits = moving(elaborate(args.rtl, lib, unit, UNITS[unit], 1, workdir))
            held, held_bits = moving(elaborate(args.rtl, lib, unit, UNITS[unit], 0, workdir))
            ok = not held and running and held_bits == open_bits
            failures += not ok
            print(f"{'PASS' if ok else 'FAIL'} {unit}: {len(running)} state cells ({open_bits} flop bits) can change "
                  f"with clock_enable high, {len(held)} ({held_bits} flop bits kept) with it low")
            for kind, name in held[:20]:
                print(f"    changes with clock_enable low: {kind} {name}")
    print(f"check_clock_enables: {failures} unit(s) failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
