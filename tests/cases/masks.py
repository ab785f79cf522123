"""Pathological labeling masks"""

import numpy as np

COLOURS = {
    "red": (255, 0, 0),
    "blue": (0, 0, 255),
}


def blank(width, height):
    if width < 1 or height < 1:
        raise ValueError(f"bad mask size {width} x {height}")
    return np.zeros((height, width), dtype=bool)


def copy_origins(width, offset, stride, span, copies):
    origins = list(range(offset, width - span + 1, stride))
    if copies is not None:
        origins = origins[:copies]
    if not origins:
        raise ValueError(f"width {width} holds no copy of a {span}-pixel pattern at offset {offset}")
    return origins


def two_region_start(width, height, offset=0, mirror=False, copies=None, stride=8):
    # Upper row 0 1 0 1 and current row 0 0 1 0 at every copy. A (x0 + 1) and
    # B (x0 + 3) stay apart above the last row. On odd copies A starts one row
    # late, so B is older and survives instead of A.
    if height < 3:
        raise ValueError("two_region_start needs at least 3 rows")
    mask = blank(width, height)
    last = height - 1
    for number, x0 in enumerate(copy_origins(width, offset, stride, 4, copies)):
        a_top = number % 2
        mask[a_top:last, x0 + 1] = True
        mask[0:last, x0 + 3] = True
        mask[last, x0 + 2] = True
    return mask[:, ::-1].copy() if mirror else mask


def notch(width, height, offset=0, copies=None, stride=10):
    # U at x0 + 1, V at x0 + 3 and x0 + 5 joined by its top row, then a full
    # run over x0 .. x0 + 7 that meets U, V and V again. On odd copies U
    # starts one row late, so V survives instead of U.
    if height < 3:
        raise ValueError("notch needs at least 3 rows")
    mask = blank(width, height)
    last = height - 1
    for number, x0 in enumerate(copy_origins(width, offset, stride, 8, copies)):
        u_top = number % 2
        mask[u_top:last, x0 + 1] = True
        mask[0, x0 + 3:x0 + 6] = True
        mask[1:last, x0 + 3] = True
        mask[1:last, x0 + 5] = True
        mask[last, x0:x0 + 8] = True
    return mask


def comb(width, height, offset=0):
    # Repeat the four-row comb down the frame
    mask = blank(width, height)
    phase = (np.arange(width) + offset) % 4
    rows = [
        np.ones(width, dtype=bool),
        phase == 2,
        (phase == 0) | (phase == 2),
        phase <= 2,
    ]
    for y in range(height):
        mask[y] = rows[y % 4]
    return mask


def late_contact_geometry(width, height, offset=0, regions=512):
    dots = regions - 1
    per_row = (width - offset + 1) // 2
    dot_rows = -(-dots // per_row)
    top = 2 * dot_rows
    radius = min(20, (height - top - 2) // 2)
    if radius < 5:
        raise ValueError(f"late_contact_disc does not fit in {width} x {height}")
    centre_x = width - radius - 3
    centre_x -= (centre_x - offset) % 2
    if centre_x - radius <= 0:
        raise ValueError(f"late_contact_disc does not fit in {width} x {height}")
    return dots, per_row, top, radius, centre_x


def late_contact_disc(width, height, offset=0, regions=512):
    # Take regions - 1 labels with isolated dots, then draw a disc whose top
    # pixel takes the last label. Its second row starts left of the top pixel,
    # so a labeler that allocated at the run start would overflow.
    dots, per_row, top, radius, centre_x = late_contact_geometry(width, height, offset, regions)
    mask = blank(width, height)
    for index in range(dots):
        mask[2 * (index // per_row), offset + 2 * (index % per_row)] = True

    rows = np.arange(-radius, radius + 1)[:, None]
    cols = np.arange(-radius, radius + 1)[None, :]
    disc = rows * rows + cols * cols <= radius * radius
    mask[top:top + 2 * radius + 1, centre_x - radius:centre_x + radius + 1] |= disc
    return mask


def late_contact_lead(width, height, offset=0, regions=512):
    """Pixels between the start of the disc's second run and its first contact."""
    _, _, top, radius, centre_x = late_contact_geometry(width, height, offset, regions)
    mask = late_contact_disc(width, height, offset, regions)
    start = int(np.argmax(mask[top + 1]))
    return (centre_x - 1) - start


def columns(width, height, offset=0):
    # Draw one-pixel columns at x = offset, offset + 2, ... joined by the last row
    if height < 2:
        raise ValueError("columns needs at least 2 rows")
    mask = blank(width, height)
    mask[:height - 1, offset::2] = True
    mask[height - 1, :] = True
    return mask


def checkerboard(width, height, offset=0):
    rows = np.arange(height)[:, None]
    cols = np.arange(width)[None, :]
    return (rows + cols + offset) % 2 == 0


def successive_merges(width, height, offset=0, copies=None, stride=50):
    # Rows by x within a copy: Z at 0, Y from 4 to 46 with legs at 4 and 46,
    # X from 40 to 44. Row 3 merges X into Y, row 4 merges Y into Z, and the
    # run at 40 in row 4 then reaches Z through two links.
    if height < 5:
        raise ValueError("successive_merges needs at least 5 rows")
    rows = [
        [0] + list(range(4, 47)),
        [0, 4, 46],
        [0, 4, 40, 41, 42, 43, 44, 46],
        [0, 4, 40, 45],
        [1, 2, 3, 40],
    ]
    mask = blank(width, height)
    for x0 in copy_origins(width, offset, stride, 47, copies):
        for y, xs in enumerate(rows):
            mask[y, [x0 + x for x in xs]] = True
    return mask


PATHOLOGICAL = {
    "two_region_start": two_region_start,
    "notch": notch,
    "comb": comb,
    "late_contact_disc": late_contact_disc,
    "columns": columns,
    "checkerboard": checkerboard,
    "successive_merges": successive_merges,
}


def rgb_from_mask(mask, colour="red"):
    if isinstance(colour, str):
        if colour not in COLOURS:
            raise KeyError(f"unknown colour {colour!r}")
        colour = COLOURS[colour]
    mask = np.asarray(mask, dtype=bool)
    if mask.ndim != 2:
        raise ValueError("mask must be two-dimensional")
    frame = np.zeros(mask.shape + (3,), dtype=np.uint8)
    frame[mask] = np.asarray(colour, dtype=np.uint8)
    return frame
