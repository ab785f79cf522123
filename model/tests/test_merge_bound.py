"""Merge bound of consecutive rows"""

import itertools
import os
import random
import time

import numpy as np
import pytest

from tsd_model.labeler import label_frame

FULL = os.environ.get("FULL") == "1"


def window_bound(rows, labels):
    return -(-rows // 3) * (labels - 1)


def window_maxima(merges):
    """Largest merge total over any k consecutive rows, for k = 1 .. height"""
    sums = list(itertools.accumulate(merges, initial=0))
    height = len(merges)
    return [max(sums[y + rows] - sums[y] for y in range(height - rows + 1)) for rows in range(1, height + 1)]


def excess(merges, labels, bound=window_bound):
    """Windows whose merges pass the bound, as (k, total, bound)"""
    return [(rows, total, bound(rows, labels))
            for rows, total in enumerate(window_maxima(merges), start=1)
            if total > bound(rows, labels)]


def comb(width, height, labels):
    # Draw teeth in row 0 and every third row after it, a join one row lower
    # and a quiet row, all hanging from a spine at x = 0
    teeth = labels - 1
    if 2 * teeth + 1 > width:
        raise ValueError(f"{teeth} teeth do not fit {width} columns")
    mask = np.zeros((height, width), dtype=bool)
    mask[:, 0] = True
    for y in range(height):
        if y % 3 == 0:
            mask[y, 2:2 * teeth + 1:2] = True
        elif y % 3 == 1:
            mask[y, 1:2 * teeth:2] = True
    return mask


class Search:
    """Every mask that the model labels, with the largest totals seen"""

    def __init__(self, labels, bound=window_bound):
        self.labels = labels
        self.bound = bound
        self.tried = 0
        self.best = {}
        self.problems = []

    def merges(self, mask):
        result = label_frame(mask, labels=self.labels)
        self.tried += 1
        merges = result.merges_per_row
        maxima = window_maxima(merges)
        if max(result.labels_in_use_per_row) > self.labels:
            self.problems.append((mask.copy(), "labels in use", result.labels_in_use_per_row))
        for rows, total in enumerate(maxima, start=1):
            bound = self.bound(rows, self.labels)
            if total > bound:
                self.problems.append((mask.copy(), f"{total} merges in {rows} rows, bound {bound}", merges))
            if total > self.best.get(rows, (-1, None, None))[0]:
                self.best[rows] = (total, mask.copy(), result.dropped_runs)
        return maxima

    def climb(self, chooser, width, height, rows, steps, density):
        # Flip single pixels and keep every change that does not lower the
        # k-row total, so the walk can cross plateaus
        mask = np.array([[chooser.random() < density for _ in range(width)] for _ in range(height)])
        score = self.merges(mask)[rows - 1]
        for _ in range(steps):
            y, x = chooser.randrange(height), chooser.randrange(width)
            mask[y, x] = not mask[y, x]
            trial = self.merges(mask)[rows - 1]
            if trial >= score:
                score = trial
            else:
                mask[y, x] = not mask[y, x]
        return score


def exhaustive(search, width, height):
    for bits in itertools.product((False, True), repeat=width * height):
        search.merges(np.array(bits, dtype=bool).reshape(height, width))


def summary(search):
    found = ", ".join(f"k={rows}: {total}/{window_bound(rows, search.labels)}"
                      for rows, (total, _, _) in sorted(search.best.items()))
    return f"{search.labels} labels, {search.tried} masks, largest/bound {found}"


EXHAUSTIVE = [(2, 3, 5)]
if FULL:
    EXHAUSTIVE += [(2, 4, 4), (3, 4, 4), (2, 3, 6)]


@pytest.mark.parametrize("labels, width, height", EXHAUSTIVE)
def test_every_small_mask_keeps_the_bound(report, labels, width, height):
    started = time.monotonic()
    search = Search(labels)
    exhaustive(search, width, height)
    report(f"  exhaustive {width}x{height}: {summary(search)} in {time.monotonic() - started:.1f} s")
    assert search.tried == 1 << (width * height)
    assert not search.problems, search.problems[:3]

    # where a comb fits, some mask must reach the bound in every window after row 0
    if width >= 2 * labels - 1:
        reached = [search.best[rows][0] for rows in range(1, height)]
        assert reached == [window_bound(rows, labels) for rows in range(1, height)]


SEARCHES = [
    # labels, width, height, climbs per k, steps
    (4, 8, 7, 3, 300),
    (5, 10, 7, 2, 300),
    (6, 12, 8, 2, 250),
]
if FULL:
    SEARCHES = [(labels, width, height, 12, 2000) for labels, width, height, _, _ in SEARCHES]
    SEARCHES += [(8, 12, 8, 12, 2000), (7, 12, 6, 12, 2000)]


@pytest.mark.parametrize("labels, width, height, climbs, steps", SEARCHES)
def test_searched_masks_keep_the_bound(report, labels, width, height, climbs, steps):
    started = time.monotonic()
    chooser = random.Random(labels * 1000 + width * 10 + height)
    search = Search(labels)
    for rows in range(1, height):
        for _ in range(climbs):
            search.climb(chooser, width, height, rows, steps, chooser.choice((0.3, 0.5, 0.7)))
    report(f"  {width}x{height}: {summary(search)} in {time.monotonic() - started:.1f} s")
    assert not search.problems, search.problems[:3]


@pytest.mark.parametrize("labels, width, height", [(2, 3, 8), (4, 7, 8), (6, 11, 9), (8, 15, 7)])
def test_comb_reaches_the_bound_in_every_window(report, labels, width, height):
    result = label_frame(comb(width, height, labels), labels=labels)
    maxima = window_maxima(result.merges_per_row)
    report(f"  comb {width}x{height}, {labels} labels: merges {result.merges_per_row}")
    assert result.dropped_runs == 0 and not result.overflow
    assert max(result.labels_in_use_per_row) == labels

    # Row 0 never merges, so only windows that leave it out can reach the bound
    assert maxima[:height - 1] == [window_bound(rows, labels) for rows in range(1, height)]


def test_a_bound_one_lower_is_broken_by_the_comb():
    def lower(rows, labels):
        return window_bound(rows, labels) - 1

    merges = label_frame(comb(7, 8, 4), labels=4).merges_per_row
    assert not excess(merges, 4)
    assert [rows for rows, _, _ in excess(merges, 4, lower)] == list(range(1, 9))


def test_labels_in_use_count_allocations_and_waiting_losers():
    # Three columns joined by the last row, with two labels the third is dropped twice
    mask = np.zeros((3, 5), dtype=bool)
    mask[0:2, 0:5:2] = True
    mask[2, :] = True
    result = label_frame(mask, labels=2)
    assert result.labels_in_use_per_row == [2, 2, 2]
    assert result.dropped_runs == 2
    assert result.merges_per_row == [0, 0, 1]
