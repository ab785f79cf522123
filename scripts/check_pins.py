#!/usr/bin/env python3
"""Check the pin constraints of fpga_top against the bank plan and the Trellis database."""

import argparse
import json
import re
import sys
from pathlib import Path

DEVICE = "LFE5U-85F"
PACKAGE = "CABGA381"
TOTAL_PINS = 164

BANK_VOLTAGE = {0: "1.8", 1: "1.8", 6: "1.8", 7: "1.8", 2: "3.3", 3: "3.3", 8: "3.3"}

IO_TYPE_VOLTAGE = {
    "LVCMOS33": "3.3", "LVTTL33": "3.3", "LVCMOS25": "2.5",
    "LVCMOS18": "1.8", "LVCMOS15": "1.5", "LVCMOS12": "1.2",
}

# clock ports, their frequency in MHz, the pin kind they need and the bank voltage, if fixed
CLOCKS = {
    "ref_clk": (25.0, "pll", None),
    "cam0_pclk": (75.0, "pclk", "1.8"),
    "cam1_pclk": (75.0, "pclk", "1.8"),
    "cam2_pclk": (75.0, "pclk", "1.8"),
    "usb_clkout": (60.0, "pll", "3.3"),
}

DIRECTIONS = {"input": "in", "output": "out", "inout": "in, out"}

# columns of a pin table in the pinout document
PIN_COLUMNS = ["Signal", "Site", "Bank", "VCCIO", "I/O type", "Direction", "Pin function"]

# pins a quad SPI configuration flash can use
FLASH_FUNCTIONS = {"CSSPIN", "SN", "CSN", "MOSI", "MISO", "IO0", "IO1", "IO2", "IO3"}

# SDRAM address and command pins split over banks 2 and 8
SDRAM_COMMAND_SPLIT = {2: 19, 8: 5}


def planned_banks(port):
    """Banks a port may use."""
    if port.startswith("cam0_"):
        return {7}
    if port.startswith("cam1_"):
        return {6}
    if port.startswith("cam2_"):
        return {1}
    if port.startswith("usb_"):
        return {2}
    if port.startswith("sdram_dq[") or port == "sdram_clk_pad":
        return {3}
    if port.startswith("sdram_"):
        return set(SDRAM_COMMAND_SPLIT)
    return {0}


def top_ports(source):
    """Expand the ANSI port list of the top module into single bits and their directions."""
    text = re.sub(r"//[^\n]*", "", Path(source).read_text())
    header = re.search(r"module\s+fpga_top\b.*?\)\s*\((.*?)\);", text, re.DOTALL)
    if header is None:
        raise ValueError(f"no port list of fpga_top in {source}")
    ports = {}
    for declaration in header.group(1).split(","):
        match = re.match(r"\s*(input|output|inout)\s+(?:logic|wire)?\s*(\[(\d+):(\d+)\])?\s*(\w+)\s*$",
                         declaration)
        if match is None:
            raise ValueError(f"cannot read port declaration '{declaration.strip()}'")
        name, direction = match.group(5), DIRECTIONS[match.group(1)]
        if match.group(2):
            high, low = int(match.group(3)), int(match.group(4))
            for i in range(min(high, low), max(high, low) + 1):
                ports[f"{name}[{i}]"] = direction
        else:
            ports[name] = direction
    return ports


def read_lpf(path):
    """Return the LOCATE, IOBUF, FREQUENCY PORT and BANK statements."""
    text = re.sub(r"#[^\n]*", "", Path(path).read_text())
    statements = [" ".join(s.split()) for s in text.split(";") if s.strip()]
    locate, iobuf, frequency, banks = [], [], [], []
    for statement in statements:
        if match := re.fullmatch(r'LOCATE COMP "([^"]+)" SITE "([^"]+)"', statement):
            locate.append(match.groups())
        elif match := re.fullmatch(r'IOBUF PORT "([^"]+)"((?: \w+=\S+)+)', statement):
            settings = dict(item.split("=") for item in match.group(2).split())
            iobuf.append((match.group(1), settings))
        elif match := re.fullmatch(r'FREQUENCY PORT "([^"]+)" ([\d.]+) MHZ', statement, re.IGNORECASE):
            frequency.append((match.group(1), float(match.group(2))))
        elif match := re.fullmatch(r"BANK (\d+) VCCIO ([\d.]+) V", statement):
            banks.append((int(match.group(1)), match.group(2)))
        elif statement.startswith("FREQUENCY NET"):
            continue
        else:
            raise ValueError(f"unexpected LPF statement '{statement}'")
    return locate, iobuf, frequency, banks


def read_sites(database):
    """Bank and function of every site of the package."""
    iodb = json.loads((Path(database) / "ECP5" / DEVICE / "iodb.json").read_text())
    metadata = {(m["row"], m["col"], m["pio"]): m for m in iodb["pio_metadata"]}
    sites = {}
    for site, location in iodb["packages"][PACKAGE].items():
        entry = metadata[(location["row"], location["col"], location["pio"])]
        sites[site] = (entry["bank"], entry.get("function", ""))
    return sites


def read_doc_tables(path):
    """Rows of every list-table of an RST document, each a list of cell texts, header first."""
    tables = []
    rows = None
    for line in Path(path).read_text().splitlines():
        if line.lstrip().startswith(".. list-table::"):
            rows = []
            tables.append(rows)
        elif rows is None:
            continue
        elif match := re.fullmatch(r"\s*\* -\s?(.*)", line):
            rows.append([match.group(1).strip()])
        elif match := re.fullmatch(r"\s*-\s?(.*)", line):
            if rows:
                rows[-1].append(match.group(1).strip())
        elif line.strip() and rows and not line.lstrip().startswith(":"):
            rows[-1][-1] = f"{rows[-1][-1]} {line.strip()}".strip()
        elif not line.strip() and rows:
            rows = None
    return [table for table in tables if table]


def check(args):
    errors = []

    def fail(message):
        errors.append(message)
        print(f"  ERROR {message}")

    print(f"check_pins: {args.lpf} against {args.top} and the {DEVICE} {PACKAGE} database")
    ports = top_ports(args.top)
    locate, iobuf, frequency, banks = read_lpf(args.lpf)
    sites = read_sites(args.database)
    print(f"  {len(ports)} port bits in fpga_top, {len(locate)} LOCATE, {len(iobuf)} IOBUF, "
          f"{len(frequency)} FREQUENCY PORT, {len(banks)} BANK statements")

    # one site per port
    print("checking one site per port")
    site_of = {}
    for port, site in locate:
        if port not in ports:
            fail(f"{port} is located but is not a port of fpga_top")
        elif port in site_of:
            fail(f"{port} is located twice ({site_of[port]} and {site})")
        else:
            site_of[port] = site
    for port in ports:
        if port not in site_of:
            fail(f"{port} has no site")

    # sites in the package, each used once
    print("checking sites against the package")
    owner = {}
    for port, site in site_of.items():
        if site not in sites:
            fail(f"{port} is on {site}, which is not a pin of {PACKAGE}")
        elif site in owner:
            fail(f"{site} is used by {owner[site]} and {port}")
        else:
            owner[site] = port

    # bank plan
    print("checking the bank plan")
    used = {}
    for port, site in site_of.items():
        if site not in sites:
            continue
        bank = sites[site][0]
        used.setdefault(bank, []).append(port)
        if bank not in planned_banks(port):
            fail(f"{port} is on {site} in bank {bank}, planned bank {sorted(planned_banks(port))}")
    for bank, count in SDRAM_COMMAND_SPLIT.items():
        found = sum(1 for port in used.get(bank, [])
                    if port.startswith("sdram_") and not port.startswith("sdram_dq[")
                    and port != "sdram_clk_pad")
        if found != count:
            fail(f"bank {bank} has {found} SDRAM address and command pins, planned {count}")
    for port in used.get(8, []):
        tokens = set(sites[site_of[port]][1].split("/"))
        if tokens & FLASH_FUNCTIONS:
            fail(f"{port} is on {site_of[port]} ({sites[site_of[port]][1]}), which the configuration "
                 f"flash uses")

    # voltages
    print("checking bank voltages and IO types")
    declared = {}
    for bank, volts in banks:
        if bank in declared:
            fail(f"bank {bank} VCCIO is declared twice")
        declared[bank] = volts
        if BANK_VOLTAGE.get(bank) != volts:
            fail(f"bank {bank} VCCIO is {volts} V, planned {BANK_VOLTAGE.get(bank)} V")
    for bank in used:
        if bank not in declared:
            fail(f"bank {bank} is used but has no BANK VCCIO statement")
    io_type = {}
    for port, settings in iobuf:
        if port not in ports:
            fail(f"IOBUF for {port}, which is not a port of fpga_top")
        elif port in io_type:
            fail(f"{port} has two IOBUF statements")
        elif "IO_TYPE" not in settings:
            fail(f"{port} has no IO_TYPE")
        else:
            io_type[port] = settings["IO_TYPE"]
    for port, site in site_of.items():
        if port not in io_type:
            fail(f"{port} has no IO_TYPE")
            continue
        volts = IO_TYPE_VOLTAGE.get(io_type[port])
        if volts is None:
            fail(f"{port} has the unknown IO_TYPE {io_type[port]}")
        elif site in sites and BANK_VOLTAGE.get(sites[site][0]) != volts:
            fail(f"{port} is {io_type[port]} ({volts} V) in bank {sites[site][0]} at "
                 f"{BANK_VOLTAGE.get(sites[site][0])} V")

    # clock pins and frequencies
    print("checking clock pins and frequencies")
    constrained = dict(frequency)
    for port in constrained:
        if port not in CLOCKS:
            fail(f"FREQUENCY PORT for {port}, which is not a clock input")
    for port, (mhz, kind, volts) in CLOCKS.items():
        if port not in ports:
            fail(f"clock {port} is not a port of fpga_top")
            continue
        if constrained.get(port) != mhz:
            fail(f"clock {port} is constrained to {constrained.get(port)} MHz, planned {mhz} MHz")
        site = site_of.get(port)
        if site is None or site not in sites:
            continue
        bank, function = sites[site]
        if kind == "pclk" and not function.startswith("PCLKT"):
            fail(f"clock {port} is on {site} ({function or 'no clock function'}), not a PCLKT pin")
        if kind == "pll" and not re.fullmatch(r"[UL][LR]C_GPLL\dT_IN", function):
            fail(f"clock {port} is on {site} ({function or 'no clock function'}), not a PLL input")
        if volts and BANK_VOLTAGE.get(bank) != volts:
            fail(f"clock {port} is on {site} in bank {bank} at {BANK_VOLTAGE.get(bank)} V, "
                 f"not in a {volts} V bank")

    # total
    print("checking the pin count")
    if len(site_of) != TOTAL_PINS:
        fail(f"{len(site_of)} pins are located, planned {TOTAL_PINS}")

    # document
    if args.doc:
        print(f"checking {args.doc} against the constraints and the database")
        listed = {}
        for table in read_doc_tables(args.doc):
            header = table[0]
            if header[0] not in ("Signal", "Clock"):
                continue
            for row in table[1:]:
                match = re.fullmatch(r"``([\w\[\]]+)``", row[0])
                if match is None:
                    continue
                port = match.group(1)
                if header == PIN_COLUMNS:
                    if port in listed:
                        fail(f"{args.doc} lists {port} in two pin table rows")
                    listed[port] = row
                    if port not in ports:
                        fail(f"{args.doc} lists {port}, which is not a port of fpga_top")
                        continue
                elif port not in ports:
                    continue
                if len(row) != len(header):
                    fail(f"{args.doc} has {len(row)} cells in the row of {port}, expected {len(header)}")
                    continue
                site = site_of.get(port)
                bank, function = sites.get(site, (None, ""))
                expected = {"Site": site, "Bank": str(bank), "VCCIO": f"{BANK_VOLTAGE.get(bank)} V",
                            "I/O type": io_type.get(port), "Direction": ports[port], "Pin function": function}
                for column, found in zip(header, row):
                    if column in expected and found != expected[column]:
                        fail(f"{args.doc} gives {column} '{found}' for {port}, expected '{expected[column]}'")
        for port in ports:
            if port not in listed:
                fail(f"{args.doc} has no pin table row for {port}")

    for bank in sorted(used):
        print(f"  bank {bank} at {BANK_VOLTAGE.get(bank)} V: {len(used[bank])} pins")
    return errors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lpf", required=True)
    parser.add_argument("--top", required=True, help="source of fpga_top")
    parser.add_argument("--database", required=True, help="Trellis database folder")
    parser.add_argument("--doc", help="pinout document to compare")
    args = parser.parse_args()
    try:
        errors = check(args)
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL {error}")
        return 1
    if errors:
        print(f"FAIL {len(errors)} errors")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
