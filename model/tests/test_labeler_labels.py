"""Label numbers predicted from the labeling rules"""

import numpy as np

import reference
from masks import successive_merges
from tsd_model.labeler import label_frame


def mask_from_rows(rows):
    return np.array([[char == "#" for char in row] for row in rows], dtype=bool)


def assert_labels(result, expected):
    """Compare label -> moments with label -> pixel list given by hand."""
    got = {label: reference.record_moments(record) for label, record in result.records}
    want = {label: reference.moments_of_pixels(pixels) for label, pixels in expected.items()}
    assert sorted(got) == sorted(want), f"labels {sorted(got)}, expected {sorted(want)}"
    for label in want:
        assert got[label] == want[label], f"label {label}: {got[label]}, expected {want[label]}"


def test_labels_follow_run_order():
    mask = mask_from_rows([
        "..#....#..#.",
        "#.......#...",
        "...##.......",
    ])
    result = label_frame(mask)

    assert not result.overflow
    assert_labels(result, {
        0: [(0, 2)],
        1: [(0, 7), (1, 8)],
        2: [(0, 10)],
        3: [(1, 0)],
        4: [(2, 3), (2, 4)],
    })


def test_run_with_late_contact_takes_no_label():
    # The run at 0..4 meets label 0 only at its end, so the run at 7 gets 1
    mask = mask_from_rows([
        "....#...",
        "#####..#",
    ])
    result = label_frame(mask)

    assert_labels(result, {
        0: [(0, 4)] + [(1, x) for x in range(5)],
        1: [(1, 7)],
    })


def test_survivor_starts_first_in_raster_order():
    # Label 1 is met first, but label 0 starts in an earlier row
    mask = mask_from_rows([
        "......#...",
        "..#...#...",
        "..#####...",
    ])
    result = label_frame(mask)

    assert_labels(result, {0: [(0, 6), (1, 2), (1, 6)] + [(2, x) for x in range(2, 7)]})
    assert list(result.merges_per_row) == [0, 0, 1]


def test_equal_rows_keep_the_left_start():
    mask = mask_from_rows([
        "#...#...",
        "#####...",
    ])
    result = label_frame(mask)

    assert_labels(result, {0: [(0, 0), (0, 4)] + [(1, x) for x in range(5)]})


def reuse_mask():
    # Rows by hand:
    #   0: 10 -> 0, 14 -> 1, 506 dots from x = 20 -> 2 .. 507
    #   1: 0 -> 508, 4 -> 509, 10 and 14 keep 0 and 1; free list 510, 511
    #   2: 0..4 merges 509 into 508, 9..15 merges 1 into 0 (loss order 509, 1),
    #      30 -> 510, 32 -> 511, 34 is dropped because the losers are not free yet
    #   3: 40 is dropped, the losers of row 2 are freed only at the end of row 3
    #   4: 44 -> 509 and 48 -> 1 in loss order, 52 is dropped
    #   5: 44..48 merges 1 into 509, which starts first although its label is larger
    mask = np.zeros((7, 1100), dtype=bool)
    mask[0, [10, 14]] = True
    mask[0, 20:20 + 2 * 506:2] = True
    mask[1, [0, 4, 10, 14]] = True
    mask[2, 0:5] = True
    mask[2, 9:16] = True
    mask[2, [30, 32, 34]] = True
    mask[3, 40] = True
    mask[4, [44, 48, 52]] = True
    mask[5, 44:49] = True
    return mask


def test_freed_labels_return_in_loss_order_one_row_late():
    result = label_frame(reuse_mask())

    expected = {
        0: [(0, 10), (0, 14), (1, 10), (1, 14)] + [(2, x) for x in range(9, 16)],
        508: [(1, 0), (1, 4)] + [(2, x) for x in range(5)],
        509: [(4, 44), (4, 48)] + [(5, x) for x in range(44, 49)],
        510: [(2, 30)],
        511: [(2, 32)],
    }
    for label in range(2, 508):
        expected[label] = [(0, 20 + 2 * (label - 2))]
    assert_labels(result, expected)
    assert result.overflow
    assert result.dropped_runs == 3
    assert list(result.merges_per_row) == [0, 0, 2, 0, 0, 1, 0]


def test_records_come_in_ascending_label_order():
    result = label_frame(reuse_mask())
    labels = [label for label, _ in result.records]

    assert labels == [0] + list(range(2, 512))


def test_successive_merges_keep_the_first_label_of_each_copy():
    # Each copy allocates Z and Y in row 0 and X in row 2; only Z survives
    mask = successive_merges(1920, 6)
    copies = len(range(0, 1920 - 47 + 1, 50))
    result = label_frame(mask)

    assert not result.overflow
    assert [label for label, _ in result.records] == [2 * copy for copy in range(copies)]
    assert list(result.merges_per_row) == [0, 0, 0, copies, copies, 0]
    for copy, (_, record) in enumerate(result.records):
        assert record.count == 63 and record.x_min == 50 * copy


def test_contacts_are_taken_left_to_right():
    # Rows by hand:
    #   0: C at 20 -> 0, 509 dots from x = 40 -> 1 .. 509
    #   1: B at 10 -> 510, 2: A at 2 -> 511, so the free list is empty
    #   3: 1..21 meets A, B, C in this order. B is older than A, so A loses,
    #      then C is older than B, so B loses: loss order 511, 510
    #   5: dots at 60 and 64 take 511 and 510
    mask = np.zeros((6, 1100), dtype=bool)
    mask[0, 20] = True
    mask[0, 40:40 + 2 * 509:2] = True
    mask[1, [10, 20]] = True
    mask[2, [2, 10, 20]] = True
    mask[3, 1:22] = True
    mask[5, [60, 64]] = True
    result = label_frame(mask)

    expected = {
        0: [(0, 20), (1, 10), (1, 20), (2, 2), (2, 10), (2, 20)] + [(3, x) for x in range(1, 22)],
        511: [(5, 60)],
        510: [(5, 64)],
    }
    for label in range(1, 510):
        expected[label] = [(0, 40 + 2 * (label - 1))]
    assert_labels(result, expected)
    assert not result.overflow
    assert list(result.merges_per_row) == [0, 0, 0, 2, 0, 0]
