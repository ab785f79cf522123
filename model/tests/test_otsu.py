"""Otsu threshold against an exact search"""

import numpy as np
import pytest

from reference import otsu_reference
from tsd_model.otsu import otsu_threshold

FRAME_PIXELS = 1920 * 1080


def check(hist, previous=17):
    hist = np.asarray(hist, dtype=np.int64)
    assert hist.shape == (256,)
    got = otsu_threshold(hist, previous)
    want = otsu_reference(hist.tolist(), previous)
    assert got == want, f"threshold {got}, expected {want} for bins {np.flatnonzero(hist)[:12]}"
    return got


@pytest.mark.parametrize("previous", [0, 64, 255])
def test_empty_histogram_keeps_previous(previous):
    assert check(np.zeros(256), previous) == previous


@pytest.mark.parametrize("bin_index", [0, 1, 127, 253, 254, 255])
def test_one_bin_keeps_previous(bin_index):
    hist = np.zeros(256)
    hist[bin_index] = FRAME_PIXELS
    assert check(hist, 99) == 99


@pytest.mark.parametrize("low, high", [(0, 1), (0, 255), (10, 20), (253, 255), (254, 255), (0, 253)])
def test_two_bins_take_the_lower_bin(low, high):
    # Every t from low to high - 1 splits alike, so the smallest wins
    hist = np.zeros(256)
    hist[low] = 3
    hist[high] = 1000
    assert check(hist, 99) == low


@pytest.mark.parametrize("value", [1, 7, FRAME_PIXELS // 256])
def test_constant_histogram(value):
    check(np.full(256, value))


def test_random_histograms(report):
    rng = np.random.default_rng(2024)
    for trial in range(300):
        hist = np.zeros(256, dtype=np.int64)
        occupied = rng.integers(2, 257)
        bins = rng.choice(256, size=occupied, replace=False)
        hist[bins] = rng.integers(1, rng.choice([2, 5, 1000, 100000]), size=occupied)
        check(hist, int(rng.integers(0, 256)))
        if trial % 100 == 99:
            report(f"  {trial + 1} random histograms checked")


def test_tied_scores_take_the_smallest_threshold():
    # Mirror-symmetric histograms give equal scores on both sides of the middle
    hist = np.zeros(256, dtype=np.int64)
    hist[[10, 11, 30, 31]] = 5
    assert check(hist) == 11
    hist = np.zeros(256, dtype=np.int64)
    hist[[0, 100, 200]] = 1
    check(hist)


def test_full_frame_histograms(report):
    rng = np.random.default_rng(1080)
    cases = {}

    # Split the frame between the extreme gray values
    hist = np.zeros(256, dtype=np.int64)
    hist[0] = hist[253] = FRAME_PIXELS // 2
    cases["halves at 0 and 253"] = hist
    hist = np.zeros(256, dtype=np.int64)
    hist[0] = FRAME_PIXELS - 1
    hist[255] = 1
    cases["one pixel at 255"] = hist

    # Draw frames from uniform and two-peaked gray distributions
    cases["uniform"] = rng.multinomial(FRAME_PIXELS, np.full(254, 1 / 254))
    peaks = np.exp(-0.5 * ((np.arange(254) - 30) / 12.0) ** 2) + 0.3 * np.exp(-0.5 * ((np.arange(254) - 200) / 8.0) ** 2)
    cases["two peaks"] = rng.multinomial(FRAME_PIXELS, peaks / peaks.sum())
    for name in list(cases):
        hist = np.zeros(256, dtype=np.int64)
        hist[:len(cases[name])] = cases[name]
        cases[name] = hist
    for trial in range(20):
        weights = rng.random(256) ** 8
        cases[f"random {trial}"] = rng.multinomial(FRAME_PIXELS, weights / weights.sum())

    for name, hist in cases.items():
        assert hist.sum() == FRAME_PIXELS
        threshold = check(hist)
        report(f"  {name}: threshold {threshold}")
