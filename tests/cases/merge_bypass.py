"""Frames for the labeler's merge bypasses"""

import numpy as np

import masks

RED = (255, 0, 0)
BLUE = (0, 0, 255)

# Middle rows of the tiles: two arms of one region to the right of a third run
ARMS = ("#.#.#...", ".#.#.#..", "..#.#.#.", ".#.##.#.", "##.#.#..", ".#..#.#.")
TILE_WIDTH = 8
TILE_GAP = 2
BAND_HEIGHT = 4


def second_arm_tiles():
    """Three-row tiles: a top row joining the arms, the arms, and every bottom row of 8 pixels.

    In half of them the third run also reaches the top row, so its region is the older one.
    """
    tiles = []
    for row in ARMS:
        middle = np.array([pixel == "#" for pixel in row])
        edges = np.flatnonzero(np.diff(np.r_[0, middle.astype(int), 0]))
        bridge = np.zeros(TILE_WIDTH, dtype=bool)
        bridge[edges[2]:edges[5]] = True
        for older in (False, True):
            top = bridge.copy()
            if older:
                top[:edges[1]] = middle[:edges[1]]
            for code in range(256):
                bottom = ((code >> np.arange(TILE_WIDTH)) & 1).astype(bool)
                tiles.append(np.vstack([top, middle, bottom]))
    return tiles


TILES = second_arm_tiles()


def tiles_per_frame(width, height):
    return ((width - 1) // (TILE_WIDTH + TILE_GAP)) * (height // BAND_HEIGHT)


def merge_bypass_mask(width, height, index=0):
    """Bands of tiles with a blank row below each, the frames taking the tiles in turn.

    Odd frames start every tile one column later, so each tile meets both pair alignments.
    """
    mask = masks.blank(width, height)
    across = (width - 1) // (TILE_WIDTH + TILE_GAP)
    count = tiles_per_frame(width, height)
    if count == 0:
        raise ValueError(f"a {width} x {height} frame holds no tile")
    first = (index // 2) * count
    offset = index % 2
    for number in range(count):
        tile = TILES[(first + number) % len(TILES)]
        band, column = divmod(number, across)
        top = band * BAND_HEIGHT
        left = offset + column * (TILE_WIDTH + TILE_GAP)
        mask[top:top + tile.shape[0], left:left + TILE_WIDTH] = tile
    return mask


def make_frame(name, width, height, index=0):
    """Frames named merge_bypass_red and merge_bypass_blue, None for any other name"""
    colours = {"merge_bypass_red": RED, "merge_bypass_blue": BLUE}
    if name not in colours:
        return None
    return masks.rgb_from_mask(merge_bypass_mask(width, height, index), colours[name])
