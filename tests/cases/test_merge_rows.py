"""Row budget and drain frame checks"""

import os
import sys

import pytest

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import merge_rows  # noqa: E402
from tsd_model.labeler import label_frame  # noqa: E402
from tsd_model.pipeline import Channel  # noqa: E402


def merge_counts(mask):
    return label_frame(mask).merges_per_row


@pytest.mark.parametrize("width, height, merges", [(128, 24, 20), (128, 600, 20), (160, 40, 25), (320, 30, 52)])
def test_every_row_has_the_merges_asked_for(width, height, merges):
    mask = merge_rows.merge_rows_mask(width, height, merges)
    result = label_frame(mask)
    assert result.merges_per_row[0] == 0
    assert result.merges_per_row[1:] == [merges] * (height - 1)
    assert not result.overflow


def test_merge_count_check_sees_a_missing_merge():
    mask = merge_rows.merge_rows_mask(128, 24, 20)
    # Row 3 holds the dots of the first structure, its last dot at x = 40.
    assert mask[3, 40] and not mask[3, 39]
    mask[3, 40] = False
    assert merge_counts(mask)[4] == 19


def test_merge_rows_frame_gives_its_mask_after_hsv_and_class_split():
    mask = merge_rows.merge_rows_mask(128, 24, 20)
    channel = Channel(0)
    for _ in range(2):
        outcome = channel.process_frame(merge_rows.merge_rows_frame(128, 24, 20))
        assert (outcome.masks[0] == mask).all()
        assert not outcome.masks[1].any()


def test_too_many_merges_for_the_width_are_refused():
    with pytest.raises(ValueError):
        merge_rows.merge_rows_mask(128, 24, 21)


def test_dot_grid_fills_both_tables():
    red, blue = merge_rows.dot_grid(128, 32)
    channel = Channel(1)
    for _ in range(2):
        outcome = channel.process_frame(merge_rows.dot_grid_frame(128, 32))
        assert (outcome.masks[0] == red).all() and (outcome.masks[1] == blue).all()
        assert outcome.block.red_count == 512 and outcome.block.blue_count == 512
        assert not outcome.block.red_overflow and not outcome.block.blue_overflow
