"""Busy scenes against the label limit"""

import os
import sys
import time

import numpy as np
import pytest

HERE = os.path.dirname(os.path.abspath(__file__))
for extra in (HERE, os.path.join(HERE, "..", "..", "model")):
    if extra not in sys.path:
        sys.path.insert(0, extra)

import masks  # noqa: E402
import region_grid  # noqa: E402
import scenes  # noqa: E402
from tsd_model.classes import BLUE_DEFAULT, RED_DEFAULT, gray  # noqa: E402
from tsd_model.hsv import rgb_to_hsv  # noqa: E402
from tsd_model.labeler import NUM_LABELS, label_frame  # noqa: E402
from tsd_model.pipeline import Channel  # noqa: E402

# A reduced frame has the same grid of cells, so the same regions as a full one.
REDUCED = (960, 540)
LOW, HIGH = 250, 450


@pytest.mark.parametrize("name", sorted(scenes.BUSY_SEEDS))
def test_reduced_frames_stay_below_the_label_limit(name):
    planned = scenes.busy_counts(name, *REDUCED)
    channel = Channel(0, replay=True)
    started = time.monotonic()
    for index in range(3):
        result = channel.process_frame(scenes.make_frame(name, *REDUCED, index))
        for class_index, (mask, labels) in enumerate(zip(result.masks, result.label_results)):
            peak = scenes.label_peak(mask, labels.merges_per_row)
            merges = sum(labels.merges_per_row)
            print(f"{name} frame {index} class {class_index}: {len(labels.records)} regions, "
                  f"{merges} merges, at most {peak} labels in use")
            assert not labels.overflow and labels.dropped_runs == 0
            assert peak < NUM_LABELS
            assert len(labels.records) == planned[class_index]
            assert LOW <= len(labels.records) <= HIGH
            assert merges >= 100
    assert time.monotonic() - started < 20.0


@pytest.mark.parametrize("class_index", [0, 1])
def test_every_paint_has_the_full_gray_value(class_index):
    ranges = (scenes.BUSY_RED, scenes.BUSY_BLUE)[class_index]
    red, green, blue = np.meshgrid(*(np.arange(low, high + 1) for low, high in ranges), indexing="ij")
    h, s, v = rgb_to_hsv(red.ravel(), green.ravel(), blue.ravel())
    config = (RED_DEFAULT, BLUE_DEFAULT)[class_index]
    values = gray(h, s, v, config)
    print(f"class {class_index}: {values.size} paints, hues {h.min()} to {h.max()}, gray {values.min()} to {values.max()}")
    assert (values == 253).all()

    # The wall has no saturation, so it is background in both classes.
    wall = np.arange(256)
    for other in (RED_DEFAULT, BLUE_DEFAULT):
        assert not gray(*rgb_to_hsv(wall, wall, wall), other).any()


def test_scenes_differ_and_repeat():
    frames = {name: scenes.make_frame(name, *REDUCED, 0) for name in scenes.BUSY_SEEDS}
    names = sorted(frames)
    assert all((frames[a] != frames[b]).any() for a in names for b in names if a < b)
    again = scenes.make_frame(names[0], *REDUCED, 0)
    later = scenes.make_frame(names[0], *REDUCED, 1)
    assert (frames[names[0]] == again).all() and (frames[names[0]] != later).any()
    assert len({scenes.busy_counts(name, *REDUCED) for name in names}) == len(names)


def test_label_peak_by_hand():
    # 512 blobs and no merge take every label, and one more overflows.
    grid = region_grid.region_grid_frame(1920, 1080, 0)[..., 0] > 0
    labels = label_frame(grid)
    assert scenes.label_peak(grid, labels.merges_per_row) == NUM_LABELS and not labels.overflow

    # B loses to A in row 1 and is still in use in row 2, beside A and the new C and D.
    rows = ["#.#.........", "###.....#...", "........#.#."]
    late = np.array([[pixel == "#" for pixel in row] for row in rows])
    assert scenes.label_peak(late, label_frame(late).merges_per_row) == 4
    comb = masks.comb(1920, 8)
    assert scenes.label_peak(comb, label_frame(comb).merges_per_row) == 481


def test_too_small_a_frame_is_refused():
    with pytest.raises(ValueError):
        scenes.make_frame("busy_0", 320, 240, 0)
    with pytest.raises(KeyError):
        scenes.busy_layout("busy_9", 1920, 1080)
    assert np.array_equal(scenes.busy_counts("busy_1", 1920, 1080), scenes.busy_counts("busy_1", *REDUCED))
