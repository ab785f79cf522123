"""Class split windows and gray value"""

from dataclasses import dataclass
from functools import lru_cache

import numpy as np


@dataclass(frozen=True)
class Window:
    lo: int
    hi: int
    slope_lo: int
    slope_hi: int

    def __post_init__(self):
        for name in ("lo", "hi", "slope_lo", "slope_hi"):
            value = getattr(self, name)
            if not 0 <= value <= 255:
                raise ValueError(f"window {name} = {value} is outside 0 to 255")


@dataclass(frozen=True)
class ClassConfig:
    hue: Window
    sat: Window
    val: Window
    threshold_default: int

    def __post_init__(self):
        if not 0 <= self.threshold_default <= 255:
            raise ValueError(f"default threshold {self.threshold_default} is outside 0 to 255")


RED_DEFAULT = ClassConfig(
    hue=Window(240, 8, 16, 16),
    sat=Window(96, 255, 4, 0),
    val=Window(64, 255, 4, 0),
    threshold_default=64,
)

BLUE_DEFAULT = ClassConfig(
    hue=Window(156, 184, 16, 16),
    sat=Window(96, 255, 4, 0),
    val=Window(64, 255, 4, 0),
    threshold_default=64,
)


def _weight_formula(u, window, circular):
    lo, hi = window.lo, window.hi

    # distances to the plateau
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

    # ramps
    rl = np.where(dl > 0, np.maximum(255 - window.slope_lo * dl, 0), 0)
    rh = np.where(dh > 0, np.maximum(255 - window.slope_hi * dh, 0), 0)

    return np.where((dl == 0) & (dh == 0), 255, np.maximum(rl, rh)).astype(np.uint8)


def hue_centre(window):
    """Centre of the plateau of a hue window, which may wrap across zero"""
    return (window.lo + ((window.hi - window.lo) % 256) // 2) % 256


@lru_cache(maxsize=64)
def weight_table(window, circular):
    table = _weight_formula(np.arange(256, dtype=np.int32), window, bool(circular))
    table.flags.writeable = False
    return table


def weight(u, window, circular):
    u = np.asarray(u)
    if not np.issubdtype(u.dtype, np.integer):
        raise TypeError(f"weight input must be an integer array, got {u.dtype}")
    if u.dtype != np.uint8 and u.size and (u.min() < 0 or u.max() > 255):
        raise ValueError("weight input is outside 0 to 255")
    return weight_table(window, bool(circular))[u]


def gray(h, s, v, cfg):
    wh = weight(h, cfg.hue, True).astype(np.int64)
    ws = weight(s, cfg.sat, False).astype(np.int64)
    wv = weight(v, cfg.val, False).astype(np.int64)
    return (((wh * ws) * wv) >> 16).astype(np.uint8)
