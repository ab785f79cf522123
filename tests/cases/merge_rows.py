"""Frames for the row budget and the bank drain"""

import numpy as np

import masks

RED = (255, 0, 0)
BLUE = (0, 0, 255)
STRUCTURES = 3


def structure_span(merges):
    return 2 * merges + 1


def merge_rows_mask(width, height, merges):
    """Every row from row 1 on has exactly `merges` merges.

    Three structures stand side by side, each cycling through a row of
    `merges` dots, a run across all of them and an empty row. Their phases
    differ by one row, so each row holds the joining run of one structure.
    A column at the left edge of each structure joins every run, so the
    survivors never take new labels and a tall frame does not overflow.
    """
    span = structure_span(merges)
    if merges < 1 or STRUCTURES * (span + 1) > width + 1 or height < 2:
        raise ValueError(f"{merges} merges per row do not fit a {width} x {height} frame")
    mask = masks.blank(width, height)
    for structure in range(STRUCTURES):
        left = structure * (span + 1)
        for y in range(height):
            phase = (y + structure) % 3
            mask[y, left] = True
            if phase == 0:
                mask[y, left + 2:left + span:2] = True
            elif phase == 1:
                mask[y, left:left + span] = True
    return mask


def dot_grid(width, height):
    """Red and blue single-pixel regions on a two-pixel grid, checkered by colour.

    Returns the red and blue masks. No two dots touch, so each is one region.
    """
    red = masks.blank(width, height)
    blue = masks.blank(width, height)
    ys, xs = np.mgrid[0:height:2, 0:width:2]
    checker = ((xs // 2 + ys // 2) % 2) == 0
    red[ys[checker], xs[checker]] = True
    blue[ys[~checker], xs[~checker]] = True
    return red, blue


def dot_grid_frame(width, height, index=0):
    red, blue = dot_grid(width, height)
    frame = masks.rgb_from_mask(red, RED)
    frame[blue] = BLUE
    return frame


def merge_rows_frame(width, height, merges):
    return masks.rgb_from_mask(merge_rows_mask(width, height, merges), RED)


def make_frame(name, width, height, index=0):
    """Frames named merge_rows_<M> and dot_grid, None for any other name"""
    if name.startswith("merge_rows_"):
        return merge_rows_frame(width, height, int(name[len("merge_rows_"):]))
    if name == "dot_grid":
        return dot_grid_frame(width, height, index)
    return None
