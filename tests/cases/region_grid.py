"""Full region table scene"""

import numpy as np

TABLE_SIZE = 512
GRID_COLUMNS = 32
GRID_ROWS = 32
SEED = 707

RED = (255, 0, 0)
BLUE = (0, 0, 255)


def grid_columns(width):
    columns = min(GRID_COLUMNS, width // 4)
    if columns < 2:
        raise ValueError(f"a frame {width} pixels wide holds no region grid")
    return columns


def regions_per_class(width, height):
    return min(TABLE_SIZE, grid_columns(width) * min(GRID_ROWS, height // 3) // 2)


def region_grid_frame(width, height, index=0, per_class=None):
    """Separate red and blue blobs on black, one per grid cell in a checkerboard.

    Every index gives the same frame, so a replay that loops over one slot
    sees the same sequence as a camera sending the frames in order.
    """
    if width < 1 or height < 1 or index < 0:
        raise ValueError(f"bad frame request {width} x {height} index {index}")
    if per_class is None:
        per_class = regions_per_class(width, height)

    # Keep every cell at least 4 x 3, so a blob and its one-pixel margins fit.
    columns = grid_columns(width)
    rows = max(1, -(-2 * per_class // columns))
    cell_width = width // columns
    cell_height = height // rows
    if per_class < 1 or cell_height < 3:
        raise ValueError(f"{per_class} regions per class do not fit a {width} x {height} frame")

    frame = np.zeros((height, width, 3), dtype=np.uint8)
    rng = np.random.default_rng(SEED)
    counts = [0, 0]

    # Leave one pixel free on every side of a blob, so no two blobs touch, diagonals included.
    for cell in range(columns * rows):
        row, column = divmod(cell, columns)
        class_index = (row + column) % 2
        blob_width = int(rng.integers(1, cell_width - 1))
        blob_height = int(rng.integers(1, cell_height - 1))
        x0 = column * cell_width + 1 + int(rng.integers(0, cell_width - 1 - blob_width))
        y0 = row * cell_height + 1 + int(rng.integers(0, cell_height - 1 - blob_height))
        round_blob = bool(rng.integers(0, 2))
        if counts[class_index] == per_class:
            continue
        counts[class_index] += 1

        box = frame[y0:y0 + blob_height, x0:x0 + blob_width]
        colour = RED if class_index == 0 else BLUE
        if round_blob and blob_width >= 3 and blob_height >= 3:
            ys = (np.arange(blob_height) + 0.5) / blob_height * 2.0 - 1.0
            xs = (np.arange(blob_width) + 0.5) / blob_width * 2.0 - 1.0
            inside = xs[None, :] ** 2 + ys[:, None] ** 2 <= 1.0
            box[inside] = colour
        else:
            box[...] = colour

    if counts != [per_class, per_class]:
        raise ValueError(f"the grid placed {counts[0]} red and {counts[1]} blue blobs, {per_class} each wanted")
    return frame
