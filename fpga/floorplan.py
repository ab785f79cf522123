# Floorplan of fpga_top for nextpnr --pre-place

import re
import sys

# regions in grid columns and rows, x0 <= x < x1 and y0 <= y < y1
# The fill starts at the given edge and goes column by column, so every unit
# gets a compact run of columns across the block RAM and multiplier rows.
REGIONS = {
    "host":      (70, 0, 127, 50, "right"),
    "memory":    (70, 50, 127, 95, "right"),
    "channel 0": (0, 0, 70, 50, "left"),
    "channel 1": (0, 50, 78, 95, "left"),
    "channel 2": (70, 0, 127, 75, "right"),
    "trace":     (62, 62, 127, 95, "left"),
}

# units in the order they are placed, first matching pattern wins
# A class pipeline owns 28 block RAM sites, which the 320-bit region record
# fills. Sites that a unit leaves unused stay reserved after its region table.
UNITS = [
    # unit                 region       cell pattern                                     RAM sites
    ("host",               "host",      r"^u_tsd\.(u_host|u_registers)\.",               0),
    ("memory",             "memory",    r"^u_tsd\.u_memory\.",                           0),
    ("channel 0 bridge",   "channel 0", r"^u_tsd\.g_channel\[0\]\.u_channel\.u_bridge\.",  0),
    ("channel 0 class 0",  "channel 0", r"^u_tsd\.g_channel\[0\]\..*\.g_class\[0\]\.",     28),
    ("channel 0 class 1",  "channel 0", r"^u_tsd\.g_channel\[0\]\..*\.g_class\[1\]\.",     28),
    ("channel 0 other",    "channel 0", r"^u_tsd\.g_channel\[0\]\.",                       0),
    ("channel 1 bridge",   "channel 1", r"^u_tsd\.g_channel\[1\]\.u_channel\.u_bridge\.",  0),
    ("channel 1 class 0",  "channel 1", r"^u_tsd\.g_channel\[1\]\..*\.g_class\[0\]\.",     28),
    ("channel 1 class 1",  "channel 1", r"^u_tsd\.g_channel\[1\]\..*\.g_class\[1\]\.",     28),
    ("channel 1 other",    "channel 1", r"^u_tsd\.g_channel\[1\]\.",                       0),
    ("channel 2 bridge",   "channel 2", r"^u_tsd\.g_channel\[2\]\.u_channel\.u_bridge\.",  0),
    ("channel 2 class 0",  "channel 2", r"^u_tsd\.g_channel\[2\]\..*\.g_class\[0\]\.",     28),
    ("channel 2 class 1",  "channel 2", r"^u_tsd\.g_channel\[2\]\..*\.g_class\[1\]\.",     28),
    ("channel 2 other",    "channel 2", r"^u_tsd\.g_channel\[2\]\.",                       0),
    ("trace",              "trace",     r"^u_tsd\.u_trace\.",                            0),
]

PLACED_TYPES = ("DP16KD", "MULT18X18D")


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def cell_order(name):
    # Put the region table last, so any spare sites follow it.
    return ("u_table." in name, natural_key(name))


def fail(message):
    print(f"floorplan: ERROR {message}", flush=True)
    sys.exit(1)


def device_sites(context):
    sites = {kind: [] for kind in PLACED_TYPES}
    for bel in context.getBels():
        kind = context.getBelType(bel)
        if kind in sites:
            location = context.getBelLocation(bel)
            sites[kind].append((location.x, location.y, location.z, bel))
    return sites


def region_sites(sites, region):
    x0, y0, x1, y1, edge = REGIONS[region]
    inside = [site for site in sites if x0 <= site[0] < x1 and y0 <= site[1] < y1]
    inside.sort(key=lambda site: (site[0] if edge == "left" else -site[0], site[1], site[2]))
    return [site[3] for site in inside]


def place(context):
    print("floorplan: assigning block RAMs and multipliers by unit", flush=True)

    # sort cells into units
    members = {unit[0]: {kind: [] for kind in PLACED_TYPES} for unit in UNITS}
    unassigned = []
    for name, cell in context.cells:
        if cell.type not in PLACED_TYPES:
            continue
        unit = next((u for u in UNITS if re.search(u[2], name)), None)
        if unit is None:
            unassigned.append(f"{cell.type} {name}")
            continue
        members[unit[0]][cell.type].append(name)
    if unassigned:
        for line in unassigned[:20]:
            print(f"floorplan: no unit for {line}")
        fail(f"{len(unassigned)} block RAMs or multipliers match no unit")

    # bind each unit's cells to the free sites of its region
    device = device_sites(context)
    sites_by_kind = {}
    used = set()
    summary = []
    for unit, region, _, ram_sites in UNITS:
        if region not in REGIONS:
            fail(f"unit {unit} names the unknown region {region}")
        for kind in PLACED_TYPES:
            cells = sorted(members[unit][kind], key=cell_order)
            if not cells:
                continue
            budget = ram_sites if kind == "DP16KD" else 0
            if budget and len(cells) > budget:
                fail(f"unit {unit} has {len(cells)} block RAMs, more than its {budget} sites")
            spare = max(budget - len(cells), 0)
            key = (kind, region)
            if key not in sites_by_kind:
                sites_by_kind[key] = region_sites(device[kind], region)
            free = [bel for bel in sites_by_kind[key] if bel not in used]
            if len(free) < len(cells) + spare:
                fail(f"region {region} has {len(free)} free {kind} sites, unit {unit} needs "
                     f"{len(cells)} and {spare} spare")
            taken = []
            candidates = iter(free)
            for name in cells:
                cell = context.cells[name]
                for bel in candidates:
                    context.bindBel(bel, cell, STRENGTH_USER)
                    if context.isBelLocationValid(bel, False):
                        taken.append(bel)
                        break
                    context.unbindBel(bel)
                else:
                    fail(f"no legal {kind} site left in region {region} for {name}")
            # reserve the spare sites right after the last cell
            rest = [bel for bel in free if bel not in taken]
            reserved = rest[:spare]
            used.update(taken)
            used.update(reserved)
            locations = [context.getBelLocation(bel) for bel in taken + reserved]
            xs = [location.x for location in locations]
            ys = sorted({location.y for location in locations})
            summary.append((unit, kind, len(taken), len(reserved), min(xs), max(xs), ys))

    # report the plan
    print(f"floorplan: {'unit':20} {'type':11} {'cells':>5} {'spare':>5}  columns  rows")
    for unit, kind, count, spare, low, high, rows in summary:
        print(f"floorplan: {unit:20} {kind:11} {count:5} {spare:5}  {low:3}-{high:<3}  "
              f"{','.join(str(row) for row in rows)}")
    for kind in PLACED_TYPES:
        total = len(device[kind])
        taken = sum(unit[2] for unit in summary if unit[1] == kind)
        spare = sum(unit[3] for unit in summary if unit[1] == kind)
        print(f"floorplan: {kind} {taken} placed, {spare} spare, {total - taken - spare} free of {total}")

    # list the free sites by row
    for kind in PLACED_TYPES:
        free = [(x, y) for x, y, _, bel in device[kind] if bel not in used]
        for row in sorted({y for _, y in free}):
            columns = sorted(x for x, y in free if y == row)
            print(f"floorplan: {kind} free in row {row}: columns {','.join(str(x) for x in columns)}")
    print("floorplan: done", flush=True)


place(ctx)
