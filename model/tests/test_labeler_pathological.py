"""Pathological masks at full width"""

from collections import Counter

import numpy as np
import pytest

import masks
import reference
from label_checks import result_problems
from tsd_model.labeler import label_frame

WIDTH = 1920


def assert_matches_flood_fill(mask):
    result = label_frame(mask)
    problems = result_problems(result, mask, merges=True)
    assert not problems, problems
    return result


def assert_overflow(mask, dropped, dropped_runs, regions, merges):
    """Check an overflowing frame against the runs dropped by hand."""
    assert dropped.sum() <= mask.sum() and not (dropped & ~mask).any()
    result = label_frame(mask)

    assert result.overflow
    assert result.dropped_runs == dropped_runs
    assert len(result.records) == regions
    assert Counter(reference.model_regions(result)) == Counter(reference.flood_fill_regions(mask & ~dropped))
    expected_merges = [merges.get(y, 0) for y in range(mask.shape[0])]
    assert list(result.merges_per_row) == expected_merges
    return result


@pytest.mark.parametrize("mirror", [False, True])
@pytest.mark.parametrize("offset", [0, 1, 2, 3])
@pytest.mark.parametrize("height", [3, 8])
def test_two_region_start(height, offset, mirror):
    mask = masks.two_region_start(WIDTH, height, offset, mirror)
    copies = len(range(offset, WIDTH - 3, 8))
    result = assert_matches_flood_fill(mask)

    assert len(result.records) == copies
    assert result.merges_per_row[height - 1] == copies


@pytest.mark.parametrize("offset", [0, 1])
@pytest.mark.parametrize("height", [3, 6])
def test_notch(height, offset):
    mask = masks.notch(WIDTH, height, offset)
    copies = len(range(offset, WIDTH - 7, 10))
    result = assert_matches_flood_fill(mask)

    assert len(result.records) == copies
    assert result.merges_per_row[height - 1] == copies


@pytest.mark.parametrize("offset", [0, 1, 2, 3])
@pytest.mark.parametrize("height", [4, 8, 16])
def test_comb(height, offset):
    # Row 2 of each period opens 480 labels, row 3 merges them all into the
    # comb, and they are free again before the next period, so 481 labels at
    # most are in use and nothing overflows.
    mask = masks.comb(WIDTH, height, offset)
    assert_matches_flood_fill(mask)


@pytest.mark.parametrize("offset", [0, 1])
def test_late_contact_disc_takes_the_last_label(offset):
    mask = masks.late_contact_disc(WIDTH, 48, offset)
    assert masks.late_contact_lead(WIDTH, 48, offset) >= 3
    result = assert_matches_flood_fill(mask)

    # Dots take labels 0 .. 510, the disc top takes 511
    assert len(result.records) == 512
    label, disc = result.records[-1]
    assert label == 511 and disc.count > 1
    assert [label for label, _ in result.records] == list(range(512))


@pytest.mark.parametrize("offset", [0, 1])
def test_late_contact_disc_beyond_the_table_is_dropped(offset):
    # With 512 dots the disc top finds no label. Every later disc row touches
    # only the dropped row above it, so it is dropped as well.
    mask = masks.late_contact_disc(WIDTH, 48, offset, regions=513)
    _, _, top, radius, _ = masks.late_contact_geometry(WIDTH, 48, offset, regions=513)
    dropped = np.zeros_like(mask)
    dropped[top:] = mask[top:]

    assert_overflow(mask, dropped, dropped_runs=2 * radius + 1, regions=512, merges={})


@pytest.mark.parametrize("offset", [0, 1])
@pytest.mark.parametrize("height", [8, 16])
def test_columns_overflow(height, offset):
    # Every column row has 960 runs. The first 512 columns keep labels 0 .. 511
    # and the other 448 runs are dropped in each of the height - 1 column rows.
    # The full last row meets the 512 labeled columns and merges 511 of them
    # into label 0.
    mask = masks.columns(WIDTH, height, offset)
    dropped = np.zeros_like(mask)
    dropped[:height - 1, offset + 2 * 512::2] = True

    result = assert_overflow(mask, dropped, dropped_runs=448 * (height - 1), regions=1,
                             merges={height - 1: 511})
    assert result.records[0][0] == 0


# Checkerboard at offset 0 (offset 1 in brackets):
#   row 0: 960 runs, labels 0 .. 511 up to x = 1022 (1023), 448 dropped
#   row 1: 511 merges into label 0, runs from x = 1025 (1026) meet only
#          dropped runs and find the free list empty: 448 (447) dropped
#   row 2: runs from x = 1026 (1027) dropped the same way: 447 (447)
#   end of row 2: labels 1 .. 511 are freed
#   row 3: runs from x = 1027 (1028) take labels 1 .. 447 (446)
#   row 4: 447 (446) merges into label 0, one region from here on
CHECKERBOARD = {
    0: {"dropped_runs": 1343, "regions_at_4_rows": 448, "row_4_merges": 447},
    1: {"dropped_runs": 1342, "regions_at_4_rows": 447, "row_4_merges": 446},
}


@pytest.mark.parametrize("offset", [0, 1])
@pytest.mark.parametrize("height", [4, 16])
def test_checkerboard_overflow(height, offset):
    mask = masks.checkerboard(WIDTH, height, offset)
    dropped = np.zeros_like(mask)
    for y in range(3):
        dropped[y, 1024 + y + offset:] = mask[y, 1024 + y + offset:]
    expected = CHECKERBOARD[offset]
    assert dropped.sum() == expected["dropped_runs"]

    merges = {1: 511}
    if height > 4:
        merges[4] = expected["row_4_merges"]
    regions = expected["regions_at_4_rows"] if height == 4 else 1
    result = assert_overflow(mask, dropped, expected["dropped_runs"], regions, merges)
    assert result.records[0][0] == 0


@pytest.mark.parametrize("offset", [0, 1])
@pytest.mark.parametrize("height", [5, 8])
def test_successive_merges(height, offset):
    mask = masks.successive_merges(WIDTH, height, offset)
    copies = len(range(offset, WIDTH - 46, 50))
    result = assert_matches_flood_fill(mask)

    assert len(result.records) == copies
    assert result.merges_per_row[3] == copies and result.merges_per_row[4] == copies
