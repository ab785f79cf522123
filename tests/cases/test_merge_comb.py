"""Merge comb checks"""

import os
import sys
import time
from fractions import Fraction

import numpy as np
import pytest

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.join(HERE, "..", "..")
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, os.path.join(ROOT, "scripts"))

import merge_backlog  # noqa: E402
import merge_comb  # noqa: E402
from tsd_model.labeler import NUM_LABELS, label_frame  # noqa: E402
from tsd_model.pipeline import Channel  # noqa: E402

CEA_74 = merge_backlog.Timing(pixel_mhz=Fraction("74.25"))
CEA_75 = merge_backlog.Timing(pixel_mhz=Fraction(75))


def label_both(width, height):
    red, blue = merge_comb.comb_masks(width, height)
    return [label_frame(red, 0), label_frame(blue, 1)]


@pytest.fixture(scope="module")
def full_frame():
    started = time.monotonic()
    results = label_both(1920, 1080)
    print(f"labeled both 1920 x 1080 combs in {time.monotonic() - started:.1f} s")
    return results


def test_comb_fits_the_width_with_one_label_to_spare():
    assert merge_comb.comb_teeth(1920) == NUM_LABELS - 1
    assert merge_comb.comb_span(NUM_LABELS - 1) <= 1920
    assert merge_comb.comb_teeth(16) == 7


@pytest.mark.parametrize("width, height", [(16, 9), (64, 20), (1920, 7)])
def test_classes_never_share_a_pixel(width, height):
    red, blue = merge_comb.comb_masks(width, height)
    assert not (red & blue).any()
    assert red.any() and blue.any()


def test_full_frame_makes_the_bound_in_every_join_row(full_frame):
    expected = merge_comb.comb_merges(1920, 1080)
    for number, result in enumerate(full_frame):
        merges = result.merges_per_row
        in_use = result.labels_in_use_per_row
        print(f"class {number}: {sum(merges)} merges, {max(in_use)} labels at most, "
              f"{result.dropped_runs} dropped runs, {len(result.records)} regions")
        assert merges == expected
        assert max(merges) == NUM_LABELS - 1
        assert in_use[0] == 1 and in_use[1:] == [NUM_LABELS] * 1079
        assert result.dropped_runs == 0 and not result.overflow
        assert len(result.records) == 1


def test_full_frame_meets_the_window_bound_exactly(full_frame):
    merges = full_frame[0].merges_per_row
    assert merge_backlog.legal(merges)
    for rows in range(1, 10):
        largest = max(sum(merges[y:y + rows]) for y in range(len(merges) - rows + 1))
        assert largest == merge_backlog.window_bound(rows)


def test_a_missing_tooth_splits_the_join():
    red, _ = merge_comb.comb_masks(64, 9)
    assert red[4, 10] and not red[4, 9]
    red[4, 10] = False
    result = label_frame(red)
    assert result.merges_per_row[5] == merge_comb.comb_teeth(64) - 2
    assert len(result.records) == 2


def test_a_new_run_beside_the_comb_is_dropped():
    red, _ = merge_comb.comb_masks(1920, 7)
    assert not red[2:4, 1499:1502].any()
    red[3, 1500] = True
    result = label_frame(red)
    assert result.dropped_runs == 1 and result.overflow


def test_comb_frame_gives_its_masks_after_hsv_and_class_split():
    red, blue = merge_comb.comb_masks(1920, 12)
    channel = Channel(0)
    for index in range(2):
        frame = merge_comb.comb_frame(1920, 12, index)
        assert frame.shape == (12, 1920, 3) and frame.dtype == np.uint8
        outcome = channel.process_frame(frame)
        assert (outcome.masks[0] == red).all()
        assert (outcome.masks[1] == blue).all()
    assert outcome.block.red_count == 1 and outcome.block.blue_count == 1
    assert not outcome.block.red_overflow and not outcome.block.blue_overflow


def test_make_frame_knows_only_its_name():
    assert merge_comb.make_frame("merge_comb", 64, 9) is not None
    assert merge_comb.make_frame("merge_rows_4", 64, 9) is None


@pytest.mark.parametrize("timing, peak", [(CEA_74, 263), (CEA_75, 267)])
def test_bridge_holds_the_comb_at_cea_timing(full_frame, timing, peak):
    # The front end waits for both labelers, so the slower class sets the row time.
    merges = np.maximum(full_frame[0].merges_per_row, full_frame[1].merges_per_row).tolist()
    fill = merge_backlog.bridge_fill(merges, timing)
    print(merge_backlog.describe(f"{timing.pixel_mhz} MHz", fill, timing))
    assert not fill.overflow
    assert fill.peak_seen == peak


@pytest.mark.parametrize("timing", [CEA_74, CEA_75])
def test_bridge_overflows_on_heavy_rows_back_to_back(timing):
    merges = [0] + [NUM_LABELS - 1] * 40
    assert not merge_backlog.legal(merges)
    fill = merge_backlog.bridge_fill(merges, timing)
    print(merge_backlog.describe("back to back", fill, timing))
    assert fill.overflow


def test_search_finds_no_legal_sequence_worse_than_the_comb():
    comb = merge_backlog.bridge_fill(merge_backlog.comb_sequence(1080), CEA_75)
    found, fill = merge_backlog.search_worst(CEA_75, restarts=2, steps=300)
    print(f"searched {found}: {fill.peak_seen} words seen, comb {comb.peak_seen}")
    assert merge_backlog.legal(found)
    assert fill.peak_seen <= comb.peak_seen
