"""Densest legal merge combs"""

import numpy as np

import masks

RED = (255, 0, 0)
BLUE = (0, 0, 255)
LABELS = 512
PERIOD = 3


def comb_teeth(width, labels=LABELS):
    """Teeth per class: one label fewer than the table, or what the width holds"""
    return min(labels - 1, (width - 2) // 2)


def comb_span(teeth):
    return 2 * teeth + 2


def comb_masks(width, height, labels=LABELS):
    """Red and blue masks whose rows cycle through quiet, teeth and join.

    The teeth of one class sit in the gaps of the other, so the two combs
    share 2 * teeth + 2 columns. Red has its spine at x = 0 and teeth at even
    x, blue has its spine at the right end and teeth at odd x. In the join
    row each class fills the other's tooth columns, and every pixel touches
    two of its own teeth diagonally, so each class merges all its teeth into
    its spine. The spines start in row 0 and are the oldest regions, so they
    survive every merge and hold the only label that a comb keeps. The quiet
    row lets the losers of the join row return to the free list before the
    next teeth take labels.
    """
    teeth = comb_teeth(width, labels)
    if teeth < 1 or height < 1:
        raise ValueError(f"no comb fits a {width} x {height} frame")
    span = comb_span(teeth)
    red = masks.blank(width, height)
    blue = masks.blank(width, height)
    spine_blue = span - 1
    for y in range(height):
        phase = y % PERIOD
        red[y, 0] = True
        blue[y, spine_blue] = True
        if phase == 1:
            red[y, 2:span - 1:2] = True
            blue[y, 1:span - 2:2] = True
        elif phase == 2:
            red[y, 1:span - 2:2] = True
            blue[y, 2:span - 1:2] = True
    return red, blue


def comb_merges(width, height, labels=LABELS):
    """Merges that each class makes in each row"""
    teeth = comb_teeth(width, labels)
    return [teeth if y % PERIOD == 2 else 0 for y in range(height)]


def comb_frame(width, height, index=0):
    """Pure red and blue combs on black, the same frame for every index"""
    red, blue = comb_masks(width, height)
    frame = masks.rgb_from_mask(red, RED)
    frame[blue] = np.asarray(BLUE, dtype=np.uint8)
    return frame


def make_frame(name, width, height, index=0):
    """The frame named merge_comb, None for any other name"""
    if name == "merge_comb":
        return comb_frame(width, height, index)
    return None
