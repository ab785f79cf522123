#!/usr/bin/env python3
"""Check in a routed nextpnr netlist that the registered pins of fpga_top use I/O cell registers."""

import json
import re
import sys

UNREGISTERED = re.compile(r"(ref_clk|rst_n|trigger_in|trigger_out|frame_done|cam_reset\[\d\]|cam\d_pclk|usb_clkout)$")
FORWARDED_CLOCK = "sdram_clk_pad"


def expected_clocks(port):
    if port == FORWARDED_CLOCK:
        return ("sdram_clk_out",)
    if match := re.match(r"(cam\d)_", port):
        return (match.group(1) + "_pclk",)
    if port.startswith("sdram_"):
        return ("sdram_clk",)
    # The USB pins take the pin clock, or its copy from the deskew PLL where there is one.
    return ("usb_clkout", "usb_clk")


def clock_matches(net, clocks):
    name = net.removeprefix("$glbnet$").removesuffix("$TRELLIS_IO_IN")
    return name in clocks


def main():
    if len(sys.argv) != 2:
        print("usage: check_io_registers.py ROUTED_JSON")
        return 2
    print(f"check_io_registers: reading {sys.argv[1]}")
    try:
        netlist = json.load(open(sys.argv[1], encoding="utf-8"))
        module = next(iter(netlist["modules"].values()))
    except (OSError, ValueError, StopIteration) as error:
        print(f"FAIL cannot read the netlist: {error}")
        return 1
    cells = module["cells"]

    # port and net names by bit
    port_of_bit = {}
    direction = {}
    for name, port in module["ports"].items():
        for index, bit in enumerate(port["bits"]):
            bit_name = name if len(port["bits"]) == 1 else f"{name}[{index}]"
            port_of_bit[bit] = bit_name
            direction[bit_name] = port["direction"]
    net_of_bit = {}
    for name, net in sorted(module["netnames"].items(), key=lambda item: not item[0].startswith("$glbnet$")):
        for bit in net["bits"]:
            net_of_bit.setdefault(bit, name)

    io_logic = {name[:-4]: cell for name, cell in cells.items()
                if cell["type"] in ("IOLOGIC", "SIOLOGIC") and name.endswith("$IOL")}

    errors = 0
    counts = {"input": 0, "output": 0, "inout": 0, "ddr": 0, "plain": 0}
    for name, cell in sorted(cells.items()):
        if cell["type"] != "TRELLIS_IO":
            continue
        port = port_of_bit.get(cell["connections"]["B"][0])
        if port is None:
            print(f"  ERROR I/O cell {name} is not on a top-level port")
            errors += 1
            continue
        logic = io_logic.get(name)
        if UNREGISTERED.match(port):
            counts["plain"] += 1
            if logic is not None:
                print(f"  note {port} has I/O logic although it is not registered")
            continue
        if logic is None:
            print(f"  ERROR {port} has no I/O register")
            errors += 1
            continue

        # registers the port needs
        parameters = logic["parameters"]
        if port == FORWARDED_CLOCK:
            needed = {"MODE": "IDDRX1_ODDRX1"}
            counts["ddr"] += 1
        else:
            needed = {}
            if direction[port] in ("input", "inout"):
                needed["FF.INREGMODE"] = "FF"
            if direction[port] in ("output", "inout"):
                needed["OUTREG.OUTREGMODE"] = "FF"
            if direction[port] == "inout":
                needed["TSREG.OUTREGMODE"] = "FF"
            counts[direction[port]] += 1
        for key, value in needed.items():
            if parameters.get(key) != value:
                print(f"  ERROR {port}: {key} is {parameters.get(key)}, needs {value}")
                errors += 1

        clock_bits = logic["connections"].get("CLK", [])
        clock_net = net_of_bit.get(clock_bits[0], "none") if clock_bits else "none"
        if not clock_matches(clock_net, expected_clocks(port)):
            print(f"  ERROR {port} is clocked by {clock_net}, needs {' or '.join(expected_clocks(port))}")
            errors += 1

    print(f"check_io_registers: {counts['input']} inputs, {counts['output']} outputs and "
          f"{counts['inout']} bidirectional pins registered in I/O cells, {counts['ddr']} output "
          f"DDR cell, {counts['plain']} pins without registers")
    if errors:
        print(f"FAIL {errors} errors")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
