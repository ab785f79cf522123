"""Full region table scene against the model"""

import os
import sys

import numpy as np
import pytest

HERE = os.path.dirname(os.path.abspath(__file__))
for extra in (HERE, os.path.join(HERE, "..", "..", "model")):
    if extra not in sys.path:
        sys.path.insert(0, extra)

import region_grid  # noqa: E402
import scenes  # noqa: E402
from tsd_model.pipeline import Channel  # noqa: E402


def label_counts(rgb, frames=2):
    channel = Channel(0)
    outcomes = []
    for _ in range(frames):
        result = channel.process_frame(rgb)
        outcomes.append([(len(label.records), label.overflow, label.dropped_runs)
                         for label in result.label_results])
    return outcomes


def test_full_size_table_is_exactly_full():
    frame = scenes.make_frame("full_table", 1920, 1080, 0)
    assert frame.shape == (1080, 1920, 3) and frame.dtype == np.uint8
    assert (frame == scenes.make_frame("full_table", 1920, 1080, 2)).all()

    # Check the default-threshold frame and the Otsu frame after it.
    outcomes = label_counts(frame)
    print(f"full_table at 1920 x 1080: {outcomes}")
    assert outcomes == [[(512, False, 0), (512, False, 0)]] * 2


def test_one_more_region_overflows():
    frame = region_grid.region_grid_frame(1920, 1080, 0, per_class=513)
    outcomes = label_counts(frame, frames=1)
    print(f"513 regions per class: {outcomes}")
    for count, overflow, dropped in outcomes[0]:
        assert count == 512 and overflow and dropped > 0


def test_short_frames_scale_down():
    frame = scenes.make_frame("full_table", 128, 24, 0)
    assert label_counts(frame, frames=1) == [[(128, False, 0), (128, False, 0)]]


def test_too_small_a_frame_is_refused():
    with pytest.raises(ValueError):
        region_grid.region_grid_frame(6, 2)
    with pytest.raises(ValueError):
        region_grid.region_grid_frame(1920, 1080, 0, per_class=6000)
