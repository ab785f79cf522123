#!/usr/bin/env python3
"""Synthetic traffic-sign scenes"""

import argparse
import functools
import os
import sys

import numpy as np

import region_grid

# Sign geometry is given in fractions of the frame (x of the width, y and the
# radius of the height), motion in pixels per frame at 1920 x 1080.
SCENES = {
    "plain_signs": {
        "seed": 101,
        "background": "black",
        "noise": 0.0,
        "signs": [
            {"kind": "ring", "x": 0.22, "y": 0.45, "radius": 0.30,
             "colour": (220, 18, 24), "shade": 0.0, "motion": (3, 0)},
            {"kind": "triangle", "x": 0.52, "y": 0.50, "radius": 0.34,
             "colour": (230, 30, 20), "shade": 0.0, "motion": (-2, 1)},
            {"kind": "disc", "x": 0.80, "y": 0.48, "radius": 0.30,
             "colour": (20, 60, 200), "shade": 0.0, "motion": (2, -1)},
        ],
        "occluders": [],
    },
    "city_day": {
        "seed": 202,
        "background": "sky_road",
        "noise": 3.0,
        "signs": [
            {"kind": "ring", "x": 0.30, "y": 0.40, "radius": 0.16,
             "colour": (205, 25, 35), "shade": 0.25, "motion": (6, 1)},
            {"kind": "disc", "x": 0.68, "y": 0.36, "radius": 0.13,
             "colour": (25, 70, 190), "shade": 0.30, "motion": (-4, 2)},
            {"kind": "triangle", "x": 0.88, "y": 0.55, "radius": 0.11,
             "colour": (210, 35, 30), "shade": 0.20, "motion": (5, 0)},
        ],
        "occluders": [
            {"kind": "bar", "x0": 0.655, "x1": 0.675, "y0": 0.20, "y1": 1.00,
             "colour": (70, 72, 70)},
        ],
    },
    "forest_road": {
        "seed": 303,
        "background": "foliage",
        "noise": 5.0,
        "signs": [
            {"kind": "triangle", "x": 0.25, "y": 0.48, "radius": 0.26,
             "colour": (200, 30, 28), "shade": 0.35, "motion": (4, -2)},
            {"kind": "ring", "x": 0.62, "y": 0.42, "radius": 0.20,
             "colour": (190, 20, 40), "shade": 0.40, "motion": (-3, 1)},
            {"kind": "disc", "x": 0.85, "y": 0.60, "radius": 0.12,
             "colour": (30, 80, 170), "shade": 0.25, "motion": (2, 2)},
        ],
        "occluders": [
            {"kind": "leaves", "x": 0.66, "y": 0.30, "radius": 0.14,
             "count": 9},
            {"kind": "leaves", "x": 0.20, "y": 0.70, "radius": 0.10,
             "count": 6},
        ],
    },
    "dusk": {
        "seed": 404,
        "background": "dusk",
        "noise": 8.0,
        "signs": [
            {"kind": "ring", "x": 0.40, "y": 0.50, "radius": 0.22,
             "colour": (150, 22, 20), "shade": 0.55, "motion": (2, 1)},
            {"kind": "disc", "x": 0.70, "y": 0.45, "radius": 0.18,
             "colour": (18, 45, 130), "shade": 0.50, "motion": (-2, 0)},
        ],
        "occluders": [],
    },
    "cluttered": {
        "seed": 505,
        "background": "brick",
        "noise": 4.0,
        "signs": [
            {"kind": "ring", "x": 0.04, "y": 0.30, "radius": 0.20,
             "colour": (215, 20, 30), "shade": 0.2, "motion": (3, 0)},
            {"kind": "ring", "x": 0.30, "y": 0.25, "radius": 0.09,
             "colour": (200, 30, 25), "shade": 0.2, "motion": (-1, 1)},
            {"kind": "triangle", "x": 0.45, "y": 0.70, "radius": 0.15,
             "colour": (225, 40, 35), "shade": 0.3, "motion": (2, -1)},
            {"kind": "disc", "x": 0.60, "y": 0.30, "radius": 0.12,
             "colour": (20, 60, 185), "shade": 0.3, "motion": (1, 1)},
            {"kind": "disc", "x": 0.78, "y": 0.75, "radius": 0.07,
             "colour": (35, 75, 200), "shade": 0.1, "motion": (-3, 0)},
            {"kind": "triangle", "x": 0.97, "y": 0.45, "radius": 0.25,
             "colour": (205, 25, 25), "shade": 0.25, "motion": (-2, 0)},
        ],
        "occluders": [
            {"kind": "bar", "x0": 0.44, "x1": 0.47, "y0": 0.00, "y1": 1.00,
             "colour": (40, 40, 45)},
            {"kind": "bar", "x0": 0.55, "x1": 0.66, "y0": 0.34, "y1": 0.40,
             "colour": (90, 85, 80)},
        ],
    },
    "blue_sky": {
        "seed": 606,
        "background": "sky",
        "noise": 2.0,
        "signs": [
            {"kind": "disc", "x": 0.35, "y": 0.40, "radius": 0.24,
             "colour": (15, 55, 175), "shade": 0.2, "motion": (3, 1)},
            {"kind": "ring", "x": 0.70, "y": 0.55, "radius": 0.20,
             "colour": (210, 20, 30), "shade": 0.2, "motion": (-3, 0)},
        ],
        "occluders": [],
    },
}


def value_noise(rng, height, width, cells_y, cells_x):
    grid = rng.random((cells_y + 2, cells_x + 2), dtype=np.float32)
    ys = np.linspace(0, cells_y, height, dtype=np.float32)
    xs = np.linspace(0, cells_x, width, dtype=np.float32)
    y0 = ys.astype(np.int64)
    x0 = xs.astype(np.int64)
    fy = (ys - y0)[:, None]
    fx = (xs - x0)[None, :]
    top = grid[np.ix_(y0, x0)] * (1 - fx) + grid[np.ix_(y0, x0 + 1)] * fx
    bottom = grid[np.ix_(y0 + 1, x0)] * (1 - fx) + grid[np.ix_(y0 + 1, x0 + 1)] * fx
    return top * (1 - fy) + bottom * fy


def fractal_noise(rng, height, width, base_cells, octaves):
    total = np.zeros((height, width), dtype=np.float32)
    amplitude = 1.0
    norm = 0.0
    for octave in range(octaves):
        cells_y = max(1, int(base_cells * height / max(width, height)) << octave)
        cells_x = max(1, base_cells << octave)
        total += amplitude * value_noise(rng, height, width, cells_y, cells_x)
        norm += amplitude
        amplitude *= 0.5
    return total / norm


def vertical_ramp(height, width, top, bottom):
    t = np.linspace(0.0, 1.0, height, dtype=np.float32)[:, None, None]
    top = np.asarray(top, dtype=np.float32)
    bottom = np.asarray(bottom, dtype=np.float32)
    return np.broadcast_to(top * (1 - t) + bottom * t, (height, width, 3)).copy()


def make_background(kind, rng, height, width):
    if kind == "black":
        return np.full((height, width, 3), 8.0, dtype=np.float32)

    if kind == "sky":
        sky = vertical_ramp(height, width, (70, 130, 225), (170, 200, 235))
        clouds = fractal_noise(rng, height, width, 6, 3)[..., None]
        return sky + np.clip(clouds - 0.55, 0, 1) * 180.0

    if kind == "sky_road":
        frame = vertical_ramp(height, width, (120, 170, 230), (200, 215, 230))
        horizon = int(round(height * 0.62))
        road = fractal_noise(rng, height - horizon, width, 40, 2)[..., None]
        frame[horizon:] = 95.0 + road * 40.0 + np.array([0, 0, 4], np.float32)
        buildings = fractal_noise(rng, 1, width, 12, 1)[0]
        skyline = (horizon - buildings * height * 0.35).astype(np.int64)
        rows = np.arange(height)[:, None]
        inside = (rows >= skyline[None, :]) & (rows < horizon)
        frame[inside] = np.array([128, 124, 118], np.float32)
        return frame

    if kind == "foliage":
        leaves = fractal_noise(rng, height, width, 24, 4)
        shade = fractal_noise(rng, height, width, 5, 2)
        light = 0.35 + 0.9 * leaves * shade
        base = np.array([55, 120, 40], np.float32)
        tint = (leaves - 0.5)[..., None] * np.array([50, 30, -10], np.float32)
        return base * light[..., None] + tint

    if kind == "dusk":
        sky = vertical_ramp(height, width, (60, 50, 90), (150, 80, 50))
        haze = fractal_noise(rng, height, width, 8, 3)[..., None]
        return sky * (0.7 + 0.5 * haze)

    if kind == "brick":
        rows = np.arange(height)[:, None]
        cols = np.arange(width)[None, :]
        course = max(2, height // 24)
        brick = max(4, course * 3)
        offset = (rows // course % 2) * (brick // 2)
        mortar = ((rows % course) == 0) | (((cols + offset) % brick) == 0)
        grain = fractal_noise(rng, height, width, 60, 2)
        frame = np.empty((height, width, 3), np.float32)
        frame[...] = np.array([150, 70, 55], np.float32) * (0.6 + 0.6 * grain)[..., None]
        frame[mortar] = np.array([170, 165, 155], np.float32)
        return frame

    raise ValueError(f"unknown background {kind!r}")


def sign_centre(sign, width, height, index):
    step_x, step_y = sign["motion"]
    move_x = np.sign(step_x) * max(1, round(abs(step_x) * width / 1920)) if step_x else 0
    move_y = np.sign(step_y) * max(1, round(abs(step_y) * height / 1080)) if step_y else 0
    return sign["x"] * width + move_x * index, sign["y"] * height + move_y * index


def shaded_colour(colour, shade, u, v):
    # Darken across the sign and drift the hue a little with it
    light = 1.0 - shade * np.clip(0.5 + 0.5 * (u + v) / 1.414, 0, 1)
    drift = np.stack([np.ones_like(u), 1.0 + 0.4 * shade * u, 1.0 - 0.3 * shade * v], axis=-1)
    return np.asarray(colour, np.float32) * drift * light[..., None]


def draw_sign(frame, sign, width, height, index):
    cx, cy = sign_centre(sign, width, height, index)
    radius = max(3.0, sign["radius"] * height)

    # Clip the sign box to the frame
    x0 = max(0, int(np.floor(cx - radius)) - 1)
    x1 = min(width, int(np.ceil(cx + radius)) + 2)
    y0 = max(0, int(np.floor(cy - radius)) - 1)
    y1 = min(height, int(np.ceil(cy + radius)) + 2)
    if x0 >= x1 or y0 >= y1:
        return
    ys = (np.arange(y0, y1, dtype=np.float32)[:, None] + 0.5 - cy) / radius
    xs = (np.arange(x0, x1, dtype=np.float32)[None, :] + 0.5 - cx) / radius
    u, v = np.broadcast_arrays(xs, ys)
    box = frame[y0:y1, x0:x1]
    face = np.array([235, 235, 228], np.float32) * (1.0 - 0.5 * sign["shade"])
    paint = shaded_colour(sign["colour"], sign["shade"], u, v)
    distance = np.hypot(u, v)

    if sign["kind"] == "ring":
        outer = distance <= 1.0
        inner = distance < 0.74
        box[outer] = paint[outer]
        box[inner] = face
        digits = inner & (np.abs(v) < 0.35) & (
            ((np.abs(u + 0.22) < 0.13) & (np.abs(u + 0.22) > 0.05))
            | ((np.abs(u - 0.22) < 0.13) & (np.abs(u - 0.22) > 0.05)))
        box[digits] = 25.0
    elif sign["kind"] == "triangle":
        outer = triangle_inside(u, v, 1.0)
        inner = triangle_inside(u, v, 0.58)
        box[outer] = paint[outer]
        box[inner] = face
        mark = inner & (np.abs(u) < 0.06) & (v > -0.25) & (v < 0.25)
        box[mark] = 25.0
    elif sign["kind"] == "disc":
        outer = distance <= 1.0
        box[outer] = paint[outer]
        shaft = (np.abs(u) < 0.12) & (v > -0.15) & (v < 0.6)
        head = (v <= -0.15) & (v > -0.6) & (np.abs(u) < (v + 0.6) * 1.0)
        arrow = outer & (shaft | head)
        box[arrow] = face
    else:
        raise ValueError(f"unknown sign kind {sign['kind']!r}")


def triangle_inside(u, v, scale):
    # Test the three half-planes of an upward triangle with circumradius scale
    edge = 0.5 * scale
    slope = 1.7320508
    return (v <= edge) & (slope * u - v <= scale) & (-slope * u - v <= scale)


def draw_occluder(frame, occluder, rng, width, height):
    if occluder["kind"] == "bar":
        x0 = int(round(occluder["x0"] * width))
        x1 = max(x0 + 1, int(round(occluder["x1"] * width)))
        y0 = int(round(occluder["y0"] * height))
        y1 = max(y0 + 1, int(round(occluder["y1"] * height)))
        frame[y0:y1, x0:x1] = np.asarray(occluder["colour"], np.float32)
        return

    if occluder["kind"] == "leaves":
        rows = np.arange(height, dtype=np.float32)[:, None]
        cols = np.arange(width, dtype=np.float32)[None, :]
        spread = occluder["radius"] * height
        for leaf in range(occluder["count"]):
            lx = occluder["x"] * width + rng.normal(0, spread)
            ly = occluder["y"] * height + rng.normal(0, spread)
            size = max(1.5, spread * rng.uniform(0.25, 0.55))
            green = np.array([40, 95 + 40 * rng.random(), 30], np.float32)
            x0, x1 = max(0, int(lx - 1.6 * size)), min(width, int(lx + 1.6 * size) + 2)
            y0, y1 = max(0, int(ly - size)), min(height, int(ly + size) + 2)
            if x0 >= x1 or y0 >= y1:
                continue
            blob = ((cols[:, x0:x1] - lx) / 1.6) ** 2 + (rows[y0:y1] - ly) ** 2 <= size * size
            frame[y0:y1, x0:x1][blob] = green
        return

    raise ValueError(f"unknown occluder {occluder['kind']!r}")


# Busy scenes hold a few hundred small red and blue shapes on a grey wall. Most
# shapes start as several runs that join further down, so every frame has
# merges and a block of hundreds of records per class. The grid has the same
# cells at every frame size, so a reduced frame holds as many regions as a full
# one.
BUSY_SEEDS = {"busy_0": 811, "busy_1": 823, "busy_2": 839}
BUSY_COLUMNS = 48
BUSY_ROWS = 30
BUSY_PER_CLASS = (290, 410)
BUSY_KINDS = ("ring", "u_shape", "comb", "cross", "hash", "disc")
BUSY_KIND_SHARES = (0.2, 0.2, 0.2, 0.15, 0.15, 0.1)
BUSY_SMALLEST_CELL = 10

# Every paint lies on the plateau of the default windows of its class, and the
# wall has no saturation, so its gray value is 0 in both classes.
BUSY_RED = ((185, 235), (8, 30), (8, 30))
BUSY_BLUE = ((10, 35), (30, 60), (165, 225))
BUSY_PAINT_NOISE = 3.0
BUSY_WALL_NOISE = 2.0


def busy_shape(kind, width, height, rng):
    """Mask of one shape, a single 8-connected region filling its box"""
    ys = (np.arange(height) + 0.5)[:, None]
    xs = (np.arange(width) + 0.5)[None, :]
    thick = max(1, int(round(0.18 * min(width, height))))
    mask = np.zeros((height, width), dtype=bool)
    if kind in ("ring", "disc"):
        distance = np.hypot((xs - width / 2) / (width / 2), (ys - height / 2) / (height / 2))
        mask |= distance <= 1.0
        if kind == "ring":
            mask &= distance >= 1.0 - 2.0 * thick / min(width, height)
    elif kind == "u_shape":
        mask[:, :thick] = True
        mask[:, -thick:] = True
        mask[-thick:, :] = True
    elif kind == "comb":
        # Teeth start in different rows, so the oldest tooth survives, not the leftmost.
        teeth = min(int(rng.integers(2, 6)), (width + thick) // (2 * thick))
        for x in np.linspace(0, width - thick, max(2, teeth)).round().astype(int):
            top = int(rng.integers(0, max(1, height // 2)))
            mask[top:, x:x + thick] = True
        mask[-thick:, :] = True
    elif kind == "cross":
        slack = 0.75 * thick / min(width, height)
        u, v = xs / width, ys / height
        mask |= np.abs(u - v) <= slack
        mask |= np.abs(u + v - 1.0) <= slack
    elif kind == "hash":
        for position in (width // 3, 2 * width // 3):
            left = min(max(0, position - thick // 2), width - thick)
            mask[:, left:left + thick] = True
        for position in (height // 3, 2 * height // 3):
            mask[position:position + thick, :] = True
    else:
        raise ValueError(f"unknown busy shape {kind!r}")
    return mask


def busy_layout(name, width, height):
    """Shapes of a busy scene: class, kind, box, step per frame, paint and their own seed"""
    if name not in BUSY_SEEDS:
        raise KeyError(f"unknown busy scene {name!r}")
    cell_width, cell_height = width // BUSY_COLUMNS, height // BUSY_ROWS
    if min(cell_width, cell_height) < BUSY_SMALLEST_CELL:
        raise ValueError(f"a {width} x {height} frame has cells below {BUSY_SMALLEST_CELL} pixels")
    rng = np.random.default_rng(BUSY_SEEDS[name])
    counts = [int(rng.integers(BUSY_PER_CLASS[0], BUSY_PER_CLASS[1] + 1)) for _ in range(2)]
    cells = rng.permutation(BUSY_COLUMNS * BUSY_ROWS)
    owners = [0] * counts[0] + [1] * counts[1]

    # Keep a free pixel around every shape at every position of its motion.
    step_x, step_y = max(1, cell_width // 20), max(1, cell_height // 20)
    margin_x, margin_y = 1 + 2 * step_x, 1 + 2 * step_y
    room_x, room_y = cell_width - 2 * margin_x, cell_height - 2 * margin_y
    shapes = []
    for cell, class_index in zip(cells, owners):
        row, column = divmod(int(cell), BUSY_COLUMNS)
        kind = BUSY_KINDS[int(rng.choice(len(BUSY_KINDS), p=BUSY_KIND_SHARES))]
        box_width = int(rng.integers((room_x + 1) // 2, room_x + 1))
        box_height = int(rng.integers((room_y + 1) // 2, room_y + 1))
        x0 = column * cell_width + margin_x + int(rng.integers(0, room_x - box_width + 1))
        y0 = row * cell_height + margin_y + int(rng.integers(0, room_y - box_height + 1))
        moves = (int(rng.integers(-1, 2)) * step_x, int(rng.integers(-1, 2)) * step_y)
        ranges = BUSY_RED if class_index == 0 else BUSY_BLUE
        paint = tuple(int(rng.integers(low, high + 1)) for low, high in ranges)
        shapes.append({"class": class_index, "kind": kind, "box": (x0, y0, box_width, box_height),
                       "moves": moves, "paint": paint, "seed": int(rng.integers(1 << 30))})
    return shapes


def busy_counts(name, width, height):
    """Red and blue regions that a busy frame must give"""
    shapes = busy_layout(name, width, height)
    return tuple(sum(1 for shape in shapes if shape["class"] == index) for index in range(2))


def busy_frame(name, width, height, index=0):
    if index < 0:
        raise ValueError(f"bad frame index {index}")
    shapes = busy_layout(name, width, height)
    seed = BUSY_SEEDS[name]

    # grey wall, the same in every channel
    wall_rng = np.random.default_rng([seed, 1])
    wall = 70.0 + 60.0 * fractal_noise(wall_rng, height, width, 10, 3)

    # Shapes swing back and forth over two steps.
    swing = (0, 1, 2, 1)[index % 4]
    paint = np.zeros((height, width, 3), dtype=np.float32)
    painted = np.zeros((height, width), dtype=bool)
    for shape in shapes:
        x0, y0, box_width, box_height = shape["box"]
        x0 += shape["moves"][0] * swing
        y0 += shape["moves"][1] * swing
        mask = busy_shape(shape["kind"], box_width, box_height, np.random.default_rng(shape["seed"]))
        paint[y0:y0 + box_height, x0:x0 + box_width][mask] = shape["paint"]
        painted[y0:y0 + box_height, x0:x0 + box_width] |= mask

    # sensor noise, grey on the wall
    noise_rng = np.random.default_rng([seed, 2, index])
    colour_noise = noise_rng.normal(0.0, BUSY_PAINT_NOISE, (height, width, 3)).astype(np.float32)
    grey_noise = noise_rng.normal(0.0, BUSY_WALL_NOISE, (height, width)).astype(np.float32)
    frame = np.where(painted[..., None], paint + colour_noise, (wall + grey_noise)[..., None])
    return np.clip(np.rint(frame), 0, 255).astype(np.uint8)


def label_peak(mask, merges_per_row):
    """Most labels in use at once while a mask is labeled without a dropped run

    A run without upper contact takes a label, and the losers of row y are
    freed at the end of row y + 1.
    """
    mask = np.asarray(mask, dtype=bool)
    height, width = mask.shape
    above = np.zeros_like(mask)
    above[1:] = mask[:-1]
    near = above.copy()
    near[:, 1:] |= above[:, :-1]
    near[:, :-1] |= above[:, 1:]
    padded = np.zeros((height, width + 2), dtype=bool)
    padded[:, 1:-1] = mask
    starts = padded[:, 1:-1] & ~padded[:, :-2]
    ends = padded[:, 1:-1] & ~padded[:, 2:]
    touched = np.zeros((height, width + 1), dtype=np.int64)
    np.cumsum(near, axis=1, out=touched[:, 1:])
    rows, first = np.nonzero(starts)
    _, last = np.nonzero(ends)
    new_runs = np.bincount(rows[touched[rows, last + 1] == touched[rows, first]], minlength=height)
    freed = np.concatenate([[0, 0], np.cumsum(merges_per_row)[:-2]])
    return int((np.cumsum(new_runs) - freed[:height]).max()) if height else 0


# scenes drawn by their own generator
GENERATED = {
    "full_table": region_grid.region_grid_frame,
    **{name: functools.partial(busy_frame, name) for name in BUSY_SEEDS},
}


def make_frame(name, width, height, index=0):
    if name in GENERATED:
        return GENERATED[name](width, height, index)
    if name not in SCENES:
        raise KeyError(f"unknown scene {name!r}, choose from {', '.join(sorted(SCENES))}")
    if width < 1 or height < 1 or index < 0:
        raise ValueError(f"bad frame request {width} x {height} index {index}")
    scene = SCENES[name]

    # Build the static background from the scene seed
    background_rng = np.random.default_rng(scene["seed"])
    frame = make_background(scene["background"], background_rng, height, width)

    # Place the signs for this index, then cover them
    for sign in scene["signs"]:
        draw_sign(frame, sign, width, height, index)
    occluder_rng = np.random.default_rng([scene["seed"], 1])
    for occluder in scene["occluders"]:
        draw_occluder(frame, occluder, occluder_rng, width, height)

    # Add sensor noise that changes from frame to frame
    if scene["noise"] > 0:
        noise_rng = np.random.default_rng([scene["seed"], 2, index])
        frame = frame + noise_rng.normal(0.0, scene["noise"], frame.shape).astype(np.float32)

    return np.clip(np.rint(frame), 0, 255).astype(np.uint8)


def frame_file_name(name, width, height, index):
    return f"{name}_{width}x{height}_{index}.rgb"


def write_sequence(name, width, height, count, out_dir, report=print):
    os.makedirs(out_dir, exist_ok=True)
    paths = []
    for index in range(count):
        frame = make_frame(name, width, height, index)
        path = os.path.join(out_dir, frame_file_name(name, width, height, index))
        with open(path, "wb") as handle:
            handle.write(frame.tobytes())
        paths.append(path)
        if report:
            report(f"wrote {path} ({index + 1}/{count})")
    return paths


def read_frame(path, width, height):
    data = np.fromfile(path, dtype=np.uint8)
    if data.size != width * height * 3:
        raise ValueError(f"{path}: {data.size} bytes, expected {width * height * 3}")
    return data.reshape(height, width, 3)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write a synthetic scene sequence as raw RGB frames.")
    parser.add_argument("--scene", required=True, help="one of: " + ", ".join(sorted(SCENES) + sorted(GENERATED)))
    parser.add_argument("--width", type=int, default=1920)
    parser.add_argument("--height", type=int, default=1080)
    parser.add_argument("--count", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args(argv)

    if args.scene not in SCENES and args.scene not in GENERATED:
        parser.error(f"unknown scene {args.scene!r}, choose from {', '.join(sorted(SCENES) + sorted(GENERATED))}")
    if args.width < 1 or args.height < 1 or args.count < 1:
        parser.error("width, height and count must be positive")
    write_sequence(args.scene, args.width, args.height, args.count, args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
