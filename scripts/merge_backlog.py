#!/usr/bin/env python3
"""Line bridge fill under row merges"""

import argparse
import math
import random
import sys
from dataclasses import dataclass, replace
from fractions import Fraction

import numpy as np

LABELS = 512


@dataclass(frozen=True)
class Timing:
    pixel_mhz: Fraction = Fraction("74.25")
    line: int = 2200
    width: int = 1920
    core_mhz: Fraction = Fraction(50)
    row_cost: int = 23
    depth: int = 512
    # A written word reaches the front end's head register through three
    # synchronizer flops, the pointer decode, the show-ahead register and the
    # head register, so it can be taken at the sixth core edge after the write.
    visible: int = 6
    # The write side compares against a read pointer that is three flops and
    # a decode register old. Words are counted until they leave the head
    # register, which overstates the fill by up to two words.
    full_lag: int = 4

    @property
    def blanking(self):
        return self.line - self.width


@dataclass
class Fill:
    peak: int
    peak_seen: int
    peak_row: int
    wait: int
    waiting_rows: int
    carried_rows: int
    overflow: bool


def periods(timing):
    """Pixel and core periods as integers of one common time unit"""
    pixel = 1 / Fraction(timing.pixel_mhz)
    core = 1 / Fraction(timing.core_mhz)
    unit = math.lcm(pixel.denominator, core.denominator)
    scale = Fraction(unit, 1)
    return int(pixel * scale), int(core * scale)


def legal(merges, labels=LABELS):
    """True when no three consecutive rows merge more than labels - 1 times"""
    if len(merges) and merges[0] != 0:
        return False
    padded = [0, 0] + list(merges)
    return all(sum(padded[y:y + 3]) <= labels - 1 for y in range(len(padded) - 2))


def window_bound(rows, labels=LABELS):
    return -(-rows // 3) * (labels - 1)


def bridge_fill(merges, timing=Timing()):
    """Exact bridge fill for one frame whose row y makes merges[y] merges"""
    pixel, core = periods(timing)
    pairs = timing.width // 2
    column = np.arange(pairs, dtype=np.int64)

    writes = []
    takes = []
    start = 0
    wait = 0
    waiting_rows = 0
    carried_rows = 0
    for y, count in enumerate(merges):
        # A pair is written at the clock of its second pixel
        write = (y * timing.line + 2 * column + 1) * pixel
        earliest = write // core + timing.visible
        take = np.maximum(start + column, earliest)

        late = take - earliest
        wait = max(wait, int(late.max()))
        waiting_rows += int(late[0] > 0)
        carried_rows += int(late[-1] > 0)

        writes.append(write)
        takes.append(take * core)
        start = int(take[-1]) + 1 + int(count) + timing.row_cost

    # count the words in the bridge at every write, this one included
    writes = np.concatenate(writes)
    takes = np.concatenate(takes)
    written = np.arange(1, writes.size + 1)
    fill = written - np.searchsorted(takes, writes, side="right")
    seen = written - np.searchsorted(takes, writes - timing.full_lag * pixel, side="right")
    peak_at = int(np.argmax(seen))
    return Fill(
        peak=int(fill.max()),
        peak_seen=int(seen[peak_at]),
        peak_row=peak_at // pairs,
        wait=wait,
        waiting_rows=waiting_rows,
        carried_rows=carried_rows,
        overflow=bool(seen.max() > timing.depth),
    )


def comb_sequence(height, labels=LABELS):
    """Quiet, teeth and join rows, the join row merging labels - 1 times"""
    return [labels - 1 if y % 3 == 2 else 0 for y in range(height)]


def row_room(merges, y, labels=LABELS):
    """Largest count row y can take with the other rows unchanged"""
    if y == 0:
        return 0
    room = labels - 1
    for first in range(y - 2, y + 1):
        window = [merges[i] for i in range(max(first, 0), min(first + 3, len(merges))) if i != y]
        room = min(room, labels - 1 - sum(window))
    return max(room, 0)


def score(fill):
    return (fill.peak_seen, fill.wait)


def search_worst(timing, rows=12, restarts=8, steps=600, labels=LABELS, seed=1):
    """Hill-climb over legal sequences for the largest fill the write side sees"""
    chooser = random.Random(seed)
    best_sequence, best = None, None
    for _ in range(restarts):
        sequence = [0] * rows
        for y in range(1, rows):
            sequence[y] = chooser.randint(0, row_room(sequence, y, labels))
        current = bridge_fill(sequence, timing)
        for _ in range(steps):
            trial = list(sequence)
            y = chooser.randrange(1, rows)
            move = chooser.random()
            if move < 0.3 and y + 1 < rows:
                shift = chooser.randint(-trial[y], trial[y + 1])
                trial[y] += shift
                trial[y + 1] -= shift
            elif move < 0.6:
                trial[y] = 0
                trial[y] = chooser.randint(0, row_room(trial, y, labels))
            elif move < 0.8:
                trial[y] = 0
                trial[y] = row_room(trial, y, labels)
            else:
                for near in range(max(y - 2, 1), min(y + 3, rows)):
                    trial[near] = 0
                trial[y] = row_room(trial, y, labels)
            if not legal(trial, labels):
                continue
            result = bridge_fill(trial, timing)
            if score(result) >= score(current):
                sequence, current = trial, result
        if best is None or score(current) > score(best):
            best_sequence, best = sequence, current
    return best_sequence, best


def smallest_blanking(sequence, timing, accept, largest=2000):
    """Smallest horizontal blanking in pixel clocks at which accept(fill) holds"""
    low, high = 0, largest
    if not accept(bridge_fill(sequence, replace(timing, line=timing.width + high))):
        raise RuntimeError(f"no blanking up to {largest} pixel clocks is accepted")
    if accept(bridge_fill(sequence, replace(timing, line=timing.width))):
        return 0
    while high - low > 1:
        middle = (low + high) // 2
        if accept(bridge_fill(sequence, replace(timing, line=timing.width + middle))):
            high = middle
        else:
            low = middle
    return high


def describe(name, fill, timing):
    state = "overflows" if fill.overflow else "fits"
    return (f"{name}: peak {fill.peak} words ({fill.peak_seen} seen by the writer) in row {fill.peak_row}, "
            f"longest wait {fill.wait} cycles, {fill.waiting_rows} rows wait, "
            f"{fill.carried_rows} rows carry backlog, {state} in {timing.depth} words")


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--height", type=int, default=1080)
    parser.add_argument("--labels", type=int, default=LABELS)
    parser.add_argument("--restarts", type=int, default=8)
    options = parser.parse_args(argv)

    worst = comb_sequence(options.height, options.labels)
    failed = False
    for mhz in ("74.25", "75"):
        timing = Timing(pixel_mhz=Fraction(mhz))
        pixel, core = periods(timing)
        print(f"{mhz} MHz, line {timing.line}, blanking {timing.blanking}: "
              f"pixel {pixel} and core {core} time units")

        # check the comb sequence over the whole frame
        comb = bridge_fill(worst, timing)
        print("  " + describe("comb sequence", comb, timing))
        failed |= comb.overflow

        # search for a worse legal sequence
        found, fill = search_worst(timing, restarts=options.restarts, labels=options.labels)
        print("  " + describe("searched worst", fill, timing))
        print(f"    merges {found}")
        if fill.peak_seen > comb.peak_seen:
            print("    the search beat the comb sequence")
            failed = True
        failed |= fill.overflow

        # repeat the old assumption of heavy rows back to back
        heavy = bridge_fill([0] + [options.labels - 1] * (options.height - 1), timing)
        print("  " + describe(f"{options.labels - 1} merges in every row (illegal)", heavy, timing))

    # find the smallest blanking at 75 MHz
    timing = Timing(pixel_mhz=Fraction(75))
    limits = [
        ("no overflow", lambda fill: not fill.overflow),
        ("no backlog carried past a row", lambda fill: fill.carried_rows == 0),
        ("no word waits for the labeler", lambda fill: fill.wait == 0),
    ]
    for name, accept in limits:
        blanking = smallest_blanking(worst, timing, accept)
        check = replace(timing, line=timing.width + blanking)
        print(f"75 MHz, {name}: {blanking} pixel clocks of blanking")
        print("  " + describe("comb sequence", bridge_fill(worst, check), check))

        # the search must not find a legal sequence that breaks the limit
        found, fill = search_worst(check, restarts=options.restarts, labels=options.labels)
        print("  " + describe("searched worst", fill, check))
        print(f"    merges {found}")
        if not accept(fill):
            print("    the searched sequence breaks the limit")
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
