"""Red region across the hue wrap"""

from dataclasses import replace

import numpy as np

from tsd_model.classes import RED_DEFAULT, Window, gray
from tsd_model.hsv import rgb_to_hsv

LOW_HUE = 250
HIGH_HUE = 6
BLUE = (0, 0, 255)

# gray value of three full weights, (255 * 255 * 255) >> 16
FULL_GRAY = 253

# Red windows of the scenario: the default plateau with a steeper upper ramp, whose
# centre stays 252, and a plateau from 244 to 12, whose centre is 0
STRADDLE_WINDOW = Window(240, 8, 16, 64)
ZERO_CENTRE_WINDOW = Window(244, 12, 64, 16)


def colour_of_hue(hue, windows=(RED_DEFAULT.hue, STRADDLE_WINDOW, ZERO_CENTRE_WINDOW)):
    """Brightest red of exactly this hue whose gray value is the largest under every window"""
    for red in range(255, 127, -1):
        for other in range(red):
            for colour in ((red, other, 0), (red, 0, other)):
                h, s, v = (np.array([item]) for item in rgb_to_hsv(*colour))
                if int(h[0]) != hue:
                    continue
                if all(int(gray(h, s, v, replace(RED_DEFAULT, hue=window))[0]) == FULL_GRAY for window in windows):
                    return colour
    raise ValueError(f"no red of hue {hue} has the full gray value")


def layout(width, height):
    """Boxes (x0, x1, y0, y1, ends excluded) of the straddling block, a bar of the low hue and a blue disc"""
    if width < 32 or height < 8:
        raise ValueError(f"a {width} x {height} frame is too small for the hue scene")
    top, bottom = height // 6, height - height // 6
    left = width // 8
    half = max(2, width // 6)
    straddle = (left, left + 2 * half, top, bottom)
    bar = (straddle[1] + 3, straddle[1] + 6, top, bottom)
    disc = (bar[1] + 3, width - 2, top, bottom)
    return {"straddle": straddle, "bar": bar, "disc": disc}


def straddle_region(width, height):
    """Bounding box (x_min, x_max, y_min, y_max) and pixel counts of each hue of the straddling block"""
    x0, x1, y0, y1 = layout(width, height)["straddle"]
    half = (x1 - x0) // 2 * (y1 - y0)
    return {"box": (x0, x1 - 1, y0, y1 - 1), "low": half, "high": half}


def hue_straddle_frame(width, height, index=0):
    """The same frame at every index, with a red block of hue 250 on its left half and 6 on its right half"""
    if index < 0:
        raise ValueError(f"bad frame index {index}")
    boxes = layout(width, height)
    frame = np.zeros((height, width, 3), dtype=np.uint8)
    low, high = colour_of_hue(LOW_HUE), colour_of_hue(HIGH_HUE)

    # block across the wrap
    x0, x1, y0, y1 = boxes["straddle"]
    middle = (x0 + x1) // 2
    frame[y0:y1, x0:middle] = low
    frame[y0:y1, middle:x1] = high

    # bar of the low hue alone
    x0, x1, y0, y1 = boxes["bar"]
    frame[y0:y1, x0:x1] = low

    # blue disc
    x0, x1, y0, y1 = boxes["disc"]
    ys = (np.arange(y0, y1) + 0.5 - (y0 + y1) / 2) / ((y1 - y0) / 2)
    xs = (np.arange(x0, x1) + 0.5 - (x0 + x1) / 2) / ((x1 - x0) / 2)
    inside = xs[None, :] ** 2 + ys[:, None] ** 2 <= 1.0
    frame[y0:y1, x0:x1][inside] = BLUE
    return frame
