#!/usr/bin/env python3
"""Check from a yosys log that every SRAM wrapper landed in the intended RAM."""

import re
import sys

BLOCK_CELLS = {"$__DP16KD_", "$__PDPW16KD_"}
LUT_CELLS = {"$__TRELLIS_DPR16X4_"}


def main():
    if len(sys.argv) != 2:
        print("usage: check_memories.py SYNTH_LOG")
        return 2
    log_name = sys.argv[1]
    print(f"check_memories: reading {log_name}")
    try:
        text = open(log_name, encoding="utf-8", errors="replace").read()
    except OSError as error:
        print(f"FAIL cannot read the log: {error}")
        return 1

    if "Executing MEMORY_LIBMAP pass" not in text:
        print("FAIL the log has no memory mapping pass, so synthesis did not get that far")
        return 1

    mapped = re.findall(r"^mapping memory (\S+) via (\S+)$", text, re.MULTILINE)
    to_flops = re.findall(r"^Mapping memory \\?(\S+) in module \\?(\S+):$", text, re.MULTILINE)
    errors = 0

    # mapped to RAM cells
    for name, cell in mapped:
        if ".g_block." in name:
            kind = "block" if cell in BLOCK_CELLS else "WRONG"
        elif ".g_distributed." in name:
            kind = "lut" if cell in LUT_CELLS else "WRONG"
        else:
            kind = "outside the wrappers"
        print(f"  {name}: {cell} ({kind})")
        if kind == "WRONG":
            errors += 1

    # mapped to flip-flops, which is right only for register arrays outside the wrappers
    for name, module in to_flops:
        if ".g_block." in name or ".g_distributed." in name:
            print(f"  {module}.{name}: flip-flops (WRONG)")
            errors += 1
        else:
            print(f"  {module}.{name}: flip-flops (register array outside the wrappers)")

    blocks = sum(1 for _, cell in mapped if cell in BLOCK_CELLS)
    luts = sum(1 for _, cell in mapped if cell in LUT_CELLS)
    print(f"check_memories: {len(mapped) + len(to_flops)} memories, {blocks} in block RAM, "
          f"{luts} in LUT RAM, {len(to_flops)} in flip-flops")
    if errors:
        print(f"FAIL {errors} memories are not in the RAM their wrapper asks for")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
