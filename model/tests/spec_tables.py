"""Tables read from the documents"""

import os
import re

REPO_DIR = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SPECIFICATION = os.path.join(REPO_DIR, "doc", "specification.rst")
INTERFACE = os.path.join(REPO_DIR, "doc", "interface.rst")


def list_table(path, title):
    """Rows of the RST list-table with the given title, header row first."""
    with open(path, encoding="utf-8") as handle:
        lines = handle.read().splitlines()
    starts = [n for n, line in enumerate(lines) if line.strip() == f".. list-table:: {title}"]
    if len(starts) != 1:
        raise LookupError(f"{path}: found {len(starts)} tables titled {title!r}")

    rows = []
    for line in lines[starts[0] + 1:]:
        stripped = line.strip()
        if stripped.startswith(":") or (not stripped and not rows):
            continue
        if not line.startswith("   ") and stripped:
            break
        if stripped.startswith("* - "):
            rows.append([stripped[4:]])
        elif stripped.startswith("- "):
            rows[-1].append(stripped[2:])
        elif stripped == "-":
            rows[-1].append("")
        elif stripped == "*":
            rows.append([])
        elif stripped and rows:
            rows[-1][-1] += " " + stripped
        elif not stripped and rows:
            break
    if not rows:
        raise LookupError(f"{path}: table {title!r} is empty")
    return rows


def plain(cell):
    return cell.replace("``", "").strip()


def number(cell):
    return int(plain(cell).replace(",", ""))


def field_name(cell):
    """First literal of a field cell, or the plain text of a cell without one (zero)."""
    literal = re.search(r"``([^`]+)``", cell)
    return literal.group(1) if literal else plain(cell)


def record_layout():
    """(field, low bit, width, largest value or None) from the region record table.

    Reserved bit groups are named zero.
    """
    rows = list_table(SPECIFICATION, "Region record, bit 0 first")
    layout = []
    for bits, name, largest, width in rows[1:]:
        high, low = (int(part) for part in bits.split(":"))
        width = number(width)
        if high - low + 1 != width:
            raise ValueError(f"record field {name}: bits {bits} do not match width {width}")
        layout.append((field_name(name), low, width, number(largest) if plain(largest) else None))
    return layout


def record_fields():
    """Record layout without the reserved groups."""
    return [entry for entry in record_layout() if entry[0] != "zero"]


def signed_fields():
    """Fields that the region record table marks as two's complement."""
    rows = list_table(SPECIFICATION, "Region record, bit 0 first")
    return {field_name(name) for _, name, _, _ in rows[1:] if "two's complement" in name}


def class_reset_values():
    """Class name -> (hue, sat, val windows as 4-tuples, default threshold)."""
    rows = list_table(INTERFACE, "Reset values of the class windows (lo, hi, slope_lo, slope_hi)")
    values = {}
    for name, hue, sat, val, threshold in rows[1:]:
        windows = [tuple(int(part) for part in re.split(r",\s*", cell.strip())) for cell in (hue, sat, val)]
        values[plain(name)] = (*windows, int(threshold))
    return values
