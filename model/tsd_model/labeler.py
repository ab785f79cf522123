"""Single-pass run labeler and region records"""

from collections import deque
from dataclasses import dataclass, field

import numpy as np

NUM_LABELS = 512

FLAG_VALID = 0
FLAG_CLASS = 1
FLAG_CHANNEL = 2

# record fields, bit 0 first
RECORD_LAYOUT = (
    ("count", 21),
    ("sum_x", 31),
    ("sum_y", 31),
    ("sum_xx", 42),
    ("sum_yy", 40),
    ("sum_xy", 40),
    ("x_min", 11),
    ("x_max", 11),
    ("y_min", 11),
    ("y_max", 11),
    ("flags", 7),
    ("sum_s", 29),
    ("reserved_s", 3),
    ("sum_dh", 29),
    ("reserved_dh", 3),
)

RECORD_BITS = sum(width for _, width in RECORD_LAYOUT)
RECORD_WORDS = RECORD_BITS // 32
SIGNED_FIELDS = ("sum_dh",)


class TranslationError(RuntimeError):
    pass


@dataclass
class Record:
    count: int = 0
    sum_x: int = 0
    sum_y: int = 0
    sum_xx: int = 0
    sum_yy: int = 0
    sum_xy: int = 0
    x_min: int = 0
    x_max: int = 0
    y_min: int = 0
    y_max: int = 0
    flags: int = 1 << FLAG_VALID
    sum_s: int = 0
    sum_dh: int = 0


@dataclass
class LabelResult:
    records: list = field(default_factory=list)
    overflow: bool = False
    dropped_runs: int = 0
    merges_per_row: list = field(default_factory=list)
    labels_in_use_per_row: list = field(default_factory=list)


def record_flags(class_index=0, channel=0):
    return (1 << FLAG_VALID) | ((class_index & 1) << FLAG_CLASS) | ((channel & 3) << FLAG_CHANNEL)


def record_to_int(rec):
    value = 0
    position = 0
    for name, width in RECORD_LAYOUT:
        item = int(getattr(rec, name, 0))
        if name in SIGNED_FIELDS:
            if not -(1 << (width - 1)) <= item < (1 << (width - 1)):
                raise ValueError(f"record {name} = {item} does not fit in {width} signed bits")
            item &= (1 << width) - 1
        elif not 0 <= item < (1 << width):
            raise ValueError(f"record {name} = {item} does not fit in {width} bits")
        value |= item << position
        position += width
    return value


def record_from_int(value):
    if not 0 <= value < (1 << RECORD_BITS):
        raise ValueError(f"record value is outside {RECORD_BITS} bits")
    items = {}
    position = 0
    for name, width in RECORD_LAYOUT:
        item = (value >> position) & ((1 << width) - 1)
        position += width
        if name.startswith("reserved"):
            if item:
                raise ValueError(f"record {name} = {item} is not zero")
            continue
        if name in SIGNED_FIELDS and item >> (width - 1):
            item -= 1 << width
        items[name] = item
    return Record(**items)


def record_words(rec):
    value = record_to_int(rec)
    return [(value >> (32 * i)) & 0xFFFFFFFF for i in range(RECORD_WORDS)]


def _runs(mask):
    height, width = mask.shape
    padded = np.zeros((height, width + 2), dtype=np.int8)
    padded[:, 1:-1] = mask
    step = np.diff(padded, axis=1)
    row, start = np.nonzero(step == 1)
    _, stop = np.nonzero(step == -1)
    return row.astype(np.int64), start.astype(np.int64), stop.astype(np.int64) - 1


def _contact_ranges(row, start, end, width):
    # Key every run by row and column so that one search over the whole frame
    # finds the upper runs that touch it. The offset of 2 keeps s - 1 >= 0.
    stride = width + 4
    key_start = row * stride + start + 2
    key_end = row * stride + end + 2
    first = np.searchsorted(key_end, (row - 1) * stride + start + 1, side="left")
    last = np.searchsorted(key_start, (row - 1) * stride + end + 3, side="right")
    return first, np.maximum(last, first)


def _run_moments(row, start, end):
    def square_sum(k):
        return k * (k + 1) * (2 * k + 1) // 6

    count = end - start + 1
    sum_x = (start + end) * count // 2
    sum_xx = square_sum(end) - square_sum(start - 1)
    return count, sum_x, row * count, sum_xx, row * row * count, row * sum_x


def _pixel_values(values, shape, name, low, high):
    if values is None:
        return np.zeros(shape, dtype=np.int64)
    array = np.asarray(values)
    if array.shape != shape:
        raise ValueError(f"{name} has shape {array.shape}, the mask {shape}")
    if not np.issubdtype(array.dtype, np.integer):
        raise TypeError(f"{name} must be an integer array, got {array.dtype}")
    if array.size and (array.min() < low or array.max() > high):
        raise ValueError(f"{name} is outside {low} to {high}")
    return array.astype(np.int64)


def hue_offsets(h, centre):
    """Signed offset of each hue from the window centre, -128 to 127"""
    d = (np.asarray(h).astype(np.int64) - int(centre)) % 256
    return np.where(d > 127, d - 256, d)


def label_frame(mask, class_index=0, channel=0, hue_offset=None, saturation=None, labels=NUM_LABELS):
    mask = np.asarray(mask, dtype=bool)
    if mask.ndim != 2 or mask.shape[1] < 1:
        raise ValueError(f"mask must be 2-D with width >= 1, got shape {mask.shape}")
    height, width = mask.shape
    offsets = _pixel_values(hue_offset, mask.shape, "hue offset", -128, 127)
    saturations = _pixel_values(saturation, mask.shape, "saturation", 0, 255)

    row, start, end = _runs(mask)
    first, last = _contact_ranges(row, start, end, width)
    row_offsets = np.searchsorted(row, np.arange(height + 1)).tolist()
    start_list = start.tolist()
    first_list = first.tolist()
    last_list = last.tolist()
    raster_stride = width + 1

    # label state
    link = list(range(labels))
    origin = [0] * labels
    in_use = [False] * labels
    free = deque(range(labels))
    losers_previous = []

    # Incarnations tell a reused label apart from its earlier owner, so that
    # the records can be gathered after the loop and stale links are caught.
    incarnation = [-1] * labels
    parent = []
    run_label = [-1] * len(start_list)
    run_incarnation = [-1] * len(start_list)

    def find(item):
        root = item
        while parent[root] != root:
            root = parent[root]
        while parent[item] != root:
            parent[item], item = root, parent[item]
        return root

    dropped = 0
    merges_per_row = []
    in_use_per_row = []

    for y in range(height):
        losers = []
        merges = 0

        for i in range(row_offsets[y], row_offsets[y + 1]):
            survivor = -1

            # contacts in order of start
            for j in range(first_list[i], last_list[i]):
                label = run_label[j]
                if label < 0:
                    continue

                # translate with two table reads and check against the chain
                root = link[link[label]]
                if link[root] != root:
                    chain = root
                    while link[chain] != chain:
                        chain = link[chain]
                    raise TranslationError(
                        f"row {y}, run at x={start_list[i]}: label {label} reads as {root} "
                        f"in two steps but its root is {chain}"
                    )
                if incarnation[root] != find(run_incarnation[j]):
                    raise TranslationError(
                        f"row {y}, run at x={start_list[i]}: label {label} resolves to "
                        f"a reused label {root}"
                    )

                if survivor < 0:
                    survivor = root
                elif root != survivor:
                    merges += 1
                    if origin[root] < origin[survivor]:
                        loser, survivor = survivor, root
                    else:
                        loser = root
                    link[loser] = survivor
                    losers.append(loser)
                    parent[incarnation[loser]] = incarnation[survivor]

            # new label at the run end
            if survivor < 0:
                if not free:
                    dropped += 1
                    continue
                survivor = free.popleft()
                link[survivor] = survivor
                origin[survivor] = y * raster_stride + start_list[i]
                in_use[survivor] = True
                incarnation[survivor] = len(parent)
                parent.append(len(parent))

            run_label[i] = survivor
            run_incarnation[i] = incarnation[survivor]

        # flatten this row's links, last loser first
        for loser in reversed(losers):
            target = link[loser]
            chain = target
            while link[chain] != chain:
                chain = link[chain]
            if link[target] != chain:
                raise TranslationError(
                    f"row {y}: flattening loser {loser} reads {link[target]} but its root is {chain}"
                )
            link[loser] = chain

        # free the losers of the previous row
        in_use_per_row.append(labels - len(free))
        for loser in losers_previous:
            in_use[loser] = False
        free.extend(losers_previous)
        losers_previous = losers
        merges_per_row.append(merges)

    colors = _run_color_sums(row, start, end, saturations, offsets)
    records = _gather(row, start, end, colors, run_incarnation, parent, find, class_index, channel)
    live = {incarnation[label]: label for label in range(labels) if in_use[label] and link[label] == label}
    if set(live) != set(records):
        raise TranslationError("live roots and gathered regions differ")
    labelled = sorted((live[key], rec) for key, rec in records.items())
    return LabelResult(labelled, dropped > 0, dropped, merges_per_row, in_use_per_row)


def _run_color_sums(row, start, end, saturations, offsets):
    # prefix sums along each row, one leading zero per row
    sums = []
    for values in (saturations, offsets):
        prefix = np.zeros((values.shape[0], values.shape[1] + 1), dtype=np.int64)
        np.cumsum(values, axis=1, out=prefix[:, 1:])
        sums.append(prefix[row, end + 1] - prefix[row, start])
    return sums


def _gather(row, start, end, colors, run_incarnation, parent, find, class_index, channel):
    owners = np.array(run_incarnation, dtype=np.int64)
    kept = owners >= 0
    if not kept.any():
        return {}
    roots = np.array([find(item) for item in range(len(parent))], dtype=np.int64)[owners[kept]]
    row, start, end = row[kept], start[kept], end[kept]
    colors = [item[kept] for item in colors]

    # sum the runs of each region
    order = np.argsort(roots, kind="stable")
    roots = roots[order]
    row, start, end = row[order], start[order], end[order]
    colors = [item[order] for item in colors]
    heads = np.flatnonzero(np.r_[True, roots[1:] != roots[:-1]])
    sums = [np.add.reduceat(item, heads).tolist() for item in _run_moments(row, start, end)]
    sum_s, sum_dh = (np.add.reduceat(item, heads).tolist() for item in colors)
    x_min = np.minimum.reduceat(start, heads).tolist()
    x_max = np.maximum.reduceat(end, heads).tolist()
    y_min = np.minimum.reduceat(row, heads).tolist()
    y_max = np.maximum.reduceat(row, heads).tolist()

    flags = record_flags(class_index, channel)
    records = {}
    for k, key in enumerate(roots[heads].tolist()):
        records[key] = Record(
            *(item[k] for item in sums), x_min[k], x_max[k], y_min[k], y_max[k], flags,
            sum_s[k], sum_dh[k]
        )
    return records
