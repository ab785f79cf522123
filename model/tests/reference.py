"""Reference arithmetic for the model tests"""

from collections import Counter
from fractions import Fraction

import numpy as np

MOMENT_FIELDS = ("count", "sum_x", "sum_y", "sum_xx", "sum_yy", "sum_xy",
                 "x_min", "x_max", "y_min", "y_max")


# Labeling

def flood_fill_regions(mask):
    """8-connected regions of a mask as moment tuples, in raster order of their first pixel."""
    mask = np.asarray(mask, dtype=bool)
    height, width = mask.shape
    seen = bytearray(height * width)
    flat = mask.ravel().tolist()
    regions = []
    for start in np.flatnonzero(mask).tolist():
        if seen[start]:
            continue
        seen[start] = 1
        stack = [start]
        count = sx = sy = sxx = syy = sxy = 0
        x_min = y_min = 1 << 30
        x_max = y_max = -1
        while stack:
            p = stack.pop()
            y, x = divmod(p, width)
            count += 1
            sx += x
            sy += y
            sxx += x * x
            syy += y * y
            sxy += x * y
            x_min = min(x_min, x)
            x_max = max(x_max, x)
            y_min = min(y_min, y)
            y_max = max(y_max, y)
            for ny in (y - 1, y, y + 1):
                if ny < 0 or ny >= height:
                    continue
                for nx in (x - 1, x, x + 1):
                    if nx < 0 or nx >= width:
                        continue
                    q = ny * width + nx
                    if flat[q] and not seen[q]:
                        seen[q] = 1
                        stack.append(q)
        regions.append((count, sx, sy, sxx, syy, sxy, x_min, x_max, y_min, y_max))
    return regions


def region_pixels(mask):
    """8-connected regions of a mask as lists of (y, x), in raster order of their first pixel."""
    mask = np.asarray(mask, dtype=bool)
    height, width = mask.shape
    seen = bytearray(height * width)
    flat = mask.ravel().tolist()
    for start in np.flatnonzero(mask).tolist():
        if seen[start]:
            continue
        seen[start] = 1
        stack = [start]
        pixels = []
        while stack:
            p = stack.pop()
            y, x = divmod(p, width)
            pixels.append((y, x))
            for ny in (y - 1, y, y + 1):
                if ny < 0 or ny >= height:
                    continue
                for nx in (x - 1, x, x + 1):
                    if nx < 0 or nx >= width:
                        continue
                    q = ny * width + nx
                    if flat[q] and not seen[q]:
                        seen[q] = 1
                        stack.append(q)
        yield pixels


def flood_fill_colour_sums(mask, saturation, hue_offset):
    """(moments, sum of S, sum of dH) of every 8-connected region, summed pixel by pixel."""
    saturation = np.asarray(saturation).tolist()
    hue_offset = np.asarray(hue_offset).tolist()
    regions = []
    for pixels in region_pixels(mask):
        regions.append((moments_of_pixels(pixels),
                        sum(saturation[y][x] for y, x in pixels),
                        sum(hue_offset[y][x] for y, x in pixels)))
    return regions


def record_colour_sums(result):
    return [(record_moments(record), record.sum_s, record.sum_dh) for _, record in result.records]


def record_moments(record):
    return tuple(getattr(record, name) for name in MOMENT_FIELDS)


def model_regions(result):
    return [record_moments(record) for _, record in result.records]


def region_difference(result, mask):
    got = Counter(model_regions(result))
    want = Counter(flood_fill_regions(mask))
    return {"missing": list((want - got).elements())[:4],
            "unexpected": list((got - want).elements())[:4]}


def row_runs(row):
    runs = []
    x = 0
    width = len(row)
    while x < width:
        if row[x]:
            start = x
            while x + 1 < width and row[x + 1]:
                x += 1
            runs.append((start, x))
        x += 1
    return runs


def new_runs_per_row(mask):
    """Runs that touch no run of the row above, row by row."""
    mask = np.asarray(mask, dtype=bool)
    counts = []
    above = []
    for row in mask.tolist():
        runs = row_runs(row)
        counts.append(sum(1 for s, e in runs
                          if not any(s2 <= e + 1 and e2 >= s - 1 for s2, e2 in above)))
        above = runs
    return counts


def components_per_prefix(mask):
    """Number of 8-connected regions of rows 0 .. y, for every y, by pixel union-find."""
    mask = np.asarray(mask, dtype=bool)
    height, width = mask.shape
    parent = {}

    def find(p):
        root = p
        while parent[root] != root:
            root = parent[root]
        while parent[p] != root:
            parent[p], p = root, parent[p]
        return root

    components = 0
    counts = []
    previous = [False] * width
    for y, row in enumerate(mask.tolist()):
        for x in range(width):
            if not row[x]:
                continue
            p = (y, x)
            parent[p] = p
            components += 1
            neighbours = [(y, x - 1)] if x > 0 and row[x - 1] else []
            neighbours += [(y - 1, nx) for nx in (x - 1, x, x + 1) if 0 <= nx < width and previous[nx]]
            for q in neighbours:
                a, b = find(p), find(q)
                if a != b:
                    parent[a] = b
                    components -= 1
        counts.append(components)
        previous = row
    return counts


def expected_merges_per_row(mask):
    """Merges each row must make when nothing overflows: C(y - 1) + N(y) - C(y)."""
    new_runs = new_runs_per_row(mask)
    components = components_per_prefix(mask)
    merges = []
    before = 0
    for added, after in zip(new_runs, components):
        merges.append(before + added - after)
        before = after
    return merges


def total_runs(mask):
    return sum(len(row_runs(row)) for row in np.asarray(mask, dtype=bool).tolist())


def moments_of_pixels(pixels):
    pixels = list(pixels)
    xs = [x for _, x in pixels]
    ys = [y for y, _ in pixels]
    return (len(pixels), sum(xs), sum(ys), sum(x * x for x in xs), sum(y * y for y in ys),
            sum(x * y for y, x in pixels), min(xs), max(xs), min(ys), max(ys))


# Otsu threshold

def otsu_reference(hist, previous):
    """Largest between-class variance, smallest t on ties, previous without a valid split."""
    hist = [int(value) for value in hist]
    total = sum(hist)
    weighted = sum(i * value for i, value in enumerate(hist))
    best = None
    best_t = previous
    w0 = m0 = 0
    for t in range(255):
        w0 += hist[t]
        m0 += t * hist[t]
        w1 = total - w0
        if w0 == 0 or w1 == 0:
            continue
        mean0 = Fraction(m0, w0)
        mean1 = Fraction(weighted - m0, w1)
        variance = Fraction(w0, total) * Fraction(w1, total) * (mean0 - mean1) ** 2
        if best is None or variance > best:
            best = variance
            best_t = t
    return best_t


# Colour conversion

def hsv_scalar(r, g, b):
    v = max(r, g, b)
    d = v - min(r, g, b)
    s = 0 if v == 0 else (255 * d + v // 2) // v
    if d == 0:
        return 0, s, v
    if r == v:
        q = g - b
        if q < 0:
            q += 6 * d
    elif g == v:
        q = 2 * d + b - r
    else:
        q = 4 * d + r - g
    return ((256 * q + 3 * d) // (6 * d)) % 256, s, v


def hsv_vector(r, g, b):
    r = np.asarray(r, dtype=np.int64)
    g = np.asarray(g, dtype=np.int64)
    b = np.asarray(b, dtype=np.int64)
    v = np.maximum(np.maximum(r, g), b)
    d = v - np.minimum(np.minimum(r, g), b)
    s = np.where(v == 0, 0, (255 * d + v // 2) // np.maximum(v, 1))
    red_q = np.where(g - b < 0, g - b + 6 * d, g - b)
    q = np.where(r == v, red_q, np.where(g == v, 2 * d + b - r, 4 * d + r - g))
    h = np.where(d == 0, 0, ((256 * q + 3 * d) // np.maximum(6 * d, 1)) % 256)
    return h, s, v


# Hue centre and offset

def plateau_centre(lo, hi):
    """Middle hue of the plateau, found by walking it from lo to hi."""
    plateau = [lo]
    while plateau[-1] != hi:
        plateau.append((plateau[-1] + 1) % 256)
    return plateau[(len(plateau) - 1) // 2]


def hue_offset_bytes(h, centre):
    """H - c in 8 bits, read as a two's-complement byte."""
    return ((np.asarray(h, dtype=np.int64) - centre) & 0xFF).astype(np.uint8).view(np.int8).astype(np.int64)


# Class weights

def weight_scalar(u, lo, hi, slope_lo, slope_hi, circular):
    if circular:
        inside = lo <= u <= hi if lo <= hi else (u >= lo or u <= hi)
        dl = dh = 0
        if not inside:
            dl = (lo - u) % 256
            dh = (u - hi) % 256
    else:
        dl = max(lo - u, 0)
        dh = max(u - hi, 0)
    if dl == 0 and dh == 0:
        return 255
    rl = max(255 - slope_lo * dl, 0) if dl > 0 else 0
    rh = max(255 - slope_hi * dh, 0) if dh > 0 else 0
    return max(rl, rh)


def weight_vector(u, lo, hi, slope_lo, slope_hi, circular):
    u = np.asarray(u, dtype=np.int64)
    if circular:
        if lo <= hi:
            inside = (u >= lo) & (u <= hi)
        else:
            inside = (u >= lo) | (u <= hi)
        dl = np.where(inside, 0, (lo - u) % 256)
        dh = np.where(inside, 0, (u - hi) % 256)
    else:
        dl = np.maximum(lo - u, 0)
        dh = np.maximum(u - hi, 0)
    rl = np.where(dl > 0, np.maximum(255 - slope_lo * dl, 0), 0)
    rh = np.where(dh > 0, np.maximum(255 - slope_hi * dh, 0), 0)
    return np.where((dl == 0) & (dh == 0), 255, np.maximum(rl, rh))


def window_tuple(window):
    return window.lo, window.hi, window.slope_lo, window.slope_hi


def gray_vector(h, s, v, cfg):
    wh = weight_vector(h, *window_tuple(cfg.hue), circular=True)
    ws = weight_vector(s, *window_tuple(cfg.sat), circular=False)
    wv = weight_vector(v, *window_tuple(cfg.val), circular=False)
    return ((wh * ws) * wv) >> 16


def gray_of_rgb(frame, cfg):
    frame = np.asarray(frame)
    h, s, v = hsv_vector(frame[..., 0], frame[..., 1], frame[..., 2])
    return gray_vector(h, s, v, cfg)
