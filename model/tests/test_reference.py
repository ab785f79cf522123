"""Reference checks on hand-worked cases"""

import numpy as np

import reference


def test_flood_fill_joins_diagonals():
    mask = np.array([
        [1, 0, 0, 1],
        [0, 1, 0, 0],
        [0, 0, 0, 1],
    ], dtype=bool)
    assert reference.flood_fill_regions(mask) == [
        (2, 1, 1, 1, 1, 1, 0, 1, 0, 1),
        (1, 3, 0, 9, 0, 0, 3, 3, 0, 0),
        (1, 3, 2, 9, 4, 6, 3, 3, 2, 2),
    ]


def test_merge_count_derivation():
    # Row 1 joins the two runs of row 0, row 2 opens a new region at x = 3
    mask = np.array([
        [1, 0, 1, 0],
        [0, 1, 0, 0],
        [1, 0, 0, 1],
    ], dtype=bool)
    assert reference.new_runs_per_row(mask) == [2, 0, 1]
    assert reference.components_per_prefix(mask) == [2, 1, 2]
    assert reference.expected_merges_per_row(mask) == [0, 1, 0]


def test_otsu_reference_by_hand():
    # Bins 0, 1 and 9 with one pixel each: t = 1 separates 0.5 from 9
    hist = [0] * 256
    hist[0] = hist[1] = hist[9] = 1
    assert reference.otsu_reference(hist, 50) == 1
    assert reference.otsu_reference([0] * 256, 50) == 50


def test_hsv_reference_by_hand():
    assert reference.hsv_scalar(255, 0, 0) == (0, 255, 255)
    assert reference.hsv_scalar(0, 255, 0) == (85, 255, 255)
    assert reference.hsv_scalar(0, 0, 255) == (171, 255, 255)
    assert reference.hsv_scalar(255, 0, 1) == (0, 255, 255)
    assert reference.hsv_scalar(100, 100, 100) == (0, 0, 100)
    assert reference.hsv_scalar(0, 0, 0) == (0, 0, 0)


def test_weight_reference_by_hand():
    # Red hue window 240 .. 8 with slopes 16
    assert reference.weight_scalar(0, 240, 8, 16, 16, True) == 255
    assert reference.weight_scalar(10, 240, 8, 16, 16, True) == 255 - 32
    assert reference.weight_scalar(236, 240, 8, 16, 16, True) == 255 - 64
    assert reference.weight_scalar(128, 240, 8, 16, 16, True) == 0
    assert reference.weight_scalar(50, 96, 255, 4, 0, False) == 255 - 4 * 46
    assert reference.weight_scalar(100, 200, 100, 1, 2, False) == 155


def test_colour_sums_by_hand():
    mask = np.array([
        [1, 0, 0, 1],
        [0, 1, 0, 0],
        [0, 0, 0, 1],
    ], dtype=bool)
    saturation = np.array([
        [10, 99, 99, 40],
        [99, 20, 99, 99],
        [99, 99, 99, 255],
    ])
    offset = np.array([
        [-128, 5, 5, 127],
        [5, -3, 5, 5],
        [5, 5, 5, -1],
    ])
    assert [sums[1:] for sums in reference.flood_fill_colour_sums(mask, saturation, offset)] == [
        (30, -131), (40, 127), (255, -1)]


def test_hue_centre_and_offset_by_hand():
    assert reference.plateau_centre(240, 8) == 252
    assert reference.plateau_centre(156, 184) == 170
    assert reference.plateau_centre(150, 185) == 167
    assert reference.plateau_centre(10, 10) == 10
    assert reference.plateau_centre(9, 8) == 136
    assert reference.hue_offset_bytes([250, 6, 124, 123, 252], 252).tolist() == [-2, 10, -128, 127, 0]
