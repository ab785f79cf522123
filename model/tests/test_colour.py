"""Colour conversion and class weights"""

import time

import numpy as np
import pytest

import reference
from spec_tables import class_reset_values
from tsd_model.classes import BLUE_DEFAULT, RED_DEFAULT, ClassConfig, Window, gray, weight
from tsd_model.hsv import rgb_to_hsv

BLOCK = 16


def model_hsv(r, g, b):
    h, s, v = rgb_to_hsv(r.astype(np.uint8), g.astype(np.uint8), b.astype(np.uint8))
    for plane in (h, s, v):
        assert np.asarray(plane).dtype == np.uint8
    return h, s, v


def test_scalar_and_vector_references_agree():
    rng = np.random.default_rng(5)
    samples = rng.integers(0, 256, size=(20000, 3)).tolist()
    samples += [[k, k, k] for k in range(256)]
    samples += [[a, a, c] for a in (0, 1, 128, 255) for c in (0, 1, 254, 255)]
    samples += [[a, c, a] for a in (0, 1, 128, 255) for c in (0, 1, 254, 255)]
    samples += [[c, a, a] for a in (0, 1, 128, 255) for c in (0, 1, 254, 255)]
    array = np.array(samples)
    vector = np.stack(reference.hsv_vector(array[:, 0], array[:, 1], array[:, 2]), axis=1).tolist()
    scalar = [list(reference.hsv_scalar(*rgb)) for rgb in samples]
    assert vector == scalar


def test_hsv_edge_cases():
    # Check black and every gray, where the hue divisor is zero
    levels = np.arange(256)
    h, s, v = model_hsv(levels, levels, levels)
    assert not h.any() and not s.any() and (v == levels).all()

    # Check the primaries and the ties of two channels at the maximum
    cases = [(255, 0, 0), (0, 255, 0), (0, 0, 255), (255, 255, 0), (0, 255, 255), (255, 0, 255),
             (1, 0, 0), (0, 1, 0), (0, 0, 1), (255, 0, 1), (255, 1, 0), (254, 255, 255), (1, 1, 0)]
    array = np.array(cases)
    got = np.stack(model_hsv(array[:, 0], array[:, 1], array[:, 2]), axis=1).tolist()
    assert got == [list(reference.hsv_scalar(*rgb)) for rgb in cases]


def test_hsv_every_rgb_value(report):
    # Compare all 2^24 inputs, sixteen red values at a time
    started = time.monotonic()
    g, b = np.meshgrid(np.arange(256), np.arange(256), indexing="ij")
    g = np.tile(g.ravel(), BLOCK)
    b = np.tile(b.ravel(), BLOCK)
    for first in range(0, 256, BLOCK):
        r = np.repeat(np.arange(first, first + BLOCK), 65536)
        got = model_hsv(r, g, b)
        want = reference.hsv_vector(r, g, b)
        for name, plane, expected in zip("HSV", got, want):
            bad = np.flatnonzero(np.asarray(plane, dtype=np.int64) != expected)
            assert bad.size == 0, (f"{name} of rgb ({r[bad[0]]}, {g[bad[0]]}, {b[bad[0]]}) is "
                                   f"{plane[bad[0]]}, expected {expected[bad[0]]}")
        if first % 64 == 64 - BLOCK:
            report(f"  red 0 .. {first + BLOCK - 1} done, {time.monotonic() - started:.1f} s")


def windows_under_test():
    rng = np.random.default_rng(11)
    edges = [0, 1, 2, 127, 128, 254, 255]
    windows = [(lo, hi, sl, sh) for lo in edges for hi in edges for sl, sh in [(0, 0), (1, 255), (255, 1), (16, 4)]]
    windows += [tuple(int(n) for n in rng.integers(0, 256, 4)) for _ in range(400)]
    return windows


@pytest.mark.parametrize("circular", [True, False])
def test_weight_against_reference(circular):
    u = np.arange(256, dtype=np.uint8)
    windows = windows_under_test()
    for lo, hi, slope_lo, slope_hi in windows:
        got = np.asarray(weight(u, Window(lo, hi, slope_lo, slope_hi), circular), dtype=np.int64)
        want = reference.weight_vector(u, lo, hi, slope_lo, slope_hi, circular)
        bad = np.flatnonzero(got != want)
        assert bad.size == 0, (f"weight({bad[0]}, ({lo}, {hi}, {slope_lo}, {slope_hi}), "
                               f"circular={circular}) = {got[bad[0]]}, expected {want[bad[0]]}")

    # Check the vector reference against the scalar formulas on a sample
    for lo, hi, slope_lo, slope_hi in windows[::9]:
        vector = reference.weight_vector(np.arange(256), lo, hi, slope_lo, slope_hi, circular).tolist()
        assert vector == [reference.weight_scalar(x, lo, hi, slope_lo, slope_hi, circular) for x in range(256)]


def config_of(values):
    hue, sat, val, threshold = values
    return ClassConfig(Window(*hue), Window(*sat), Window(*val), threshold)


@pytest.mark.parametrize("name, cfg", [("red", RED_DEFAULT), ("blue", BLUE_DEFAULT)])
def test_default_classes_match_reset_values(name, cfg):
    assert cfg == config_of(class_reset_values()[name])


@pytest.mark.parametrize("name, cfg", [("red", RED_DEFAULT), ("blue", BLUE_DEFAULT)])
def test_gray_every_hsv_value(name, cfg, report):
    # Compare all 2^24 (H, S, V) triples, sixteen hues at a time
    s, v = np.meshgrid(np.arange(256), np.arange(256), indexing="ij")
    s = np.tile(s.ravel(), BLOCK).astype(np.uint8)
    v = np.tile(v.ravel(), BLOCK).astype(np.uint8)
    largest = 0
    for first in range(0, 256, BLOCK):
        h = np.repeat(np.arange(first, first + BLOCK), 65536).astype(np.uint8)
        got = np.asarray(gray(h, s, v, cfg), dtype=np.int64)
        want = reference.gray_vector(h, s, v, cfg)
        bad = np.flatnonzero(got != want)
        assert bad.size == 0, f"{name} gray of hsv ({h[bad[0]]}, {s[bad[0]]}, {v[bad[0]]}) is {got[bad[0]]}, expected {want[bad[0]]}"
        largest = max(largest, int(got.max()))
    report(f"  {name}: largest gray {largest}")
    assert 0 <= largest <= 253


def test_gray_random_configs():
    rng = np.random.default_rng(31)
    h, s, v = (rng.integers(0, 256, 200000).astype(np.uint8) for _ in range(3))
    for _ in range(40):
        values = [tuple(int(n) for n in rng.integers(0, 256, 4)) for _ in range(3)] + [int(rng.integers(0, 256))]
        cfg = config_of(values)
        got = np.asarray(gray(h, s, v, cfg), dtype=np.int64)
        assert (got == reference.gray_vector(h, s, v, cfg)).all(), f"gray differs for {values}"
