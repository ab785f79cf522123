"""RGB to HSV conversion"""

import numpy as np


def _channel(values, name):
    array = np.asarray(values)
    if array.dtype == np.uint8:
        return array.astype(np.int32)
    if not np.issubdtype(array.dtype, np.integer):
        raise TypeError(f"{name} must be an integer array, got {array.dtype}")
    if array.size and (array.min() < 0 or array.max() > 255):
        raise ValueError(f"{name} is outside 0 to 255")
    return array.astype(np.int32)


def rgb_to_hsv(r, g, b):
    r, g, b = np.broadcast_arrays(_channel(r, "r"), _channel(g, "g"), _channel(b, "b"))

    v = np.maximum(np.maximum(r, g), b)
    m = np.minimum(np.minimum(r, g), b)
    d = v - m

    # saturation
    s = np.where(v == 0, 0, (255 * d + v // 2) // np.maximum(v, 1))

    # hue sector, first matching case wins
    q_red = g - b
    q_red = np.where(q_red < 0, q_red + 6 * d, q_red)
    q = np.where(r == v, q_red, np.where(g == v, 2 * d + b - r, 4 * d + r - g))
    h = np.where(d == 0, 0, (256 * q + 3 * d) // np.maximum(6 * d, 1)) % 256

    return h.astype(np.uint8), s.astype(np.uint8), v.astype(np.uint8)
