"""Source texels that the testbench and the model share."""

import numpy as np


def texel(layer, x, y):
    """RGBA8 premultiplied texel (A in bits 31:24, R in 7:0) of ints or int64 arrays."""
    alpha = 255 if layer == 0 else 128 + ((x + 2 * y) & 127)
    red = (3 * x + y + 40 * layer) & 255
    green = (x + 5 * y) & 255
    blue = ((x >> 1) ^ (2 * y) ^ (90 * layer)) & 255
    red = (red * alpha) >> 8
    green = (green * alpha) >> 8
    blue = (blue * alpha) >> 8
    return (alpha << 24) | (blue << 16) | (green << 8) | red


def texel_array(layer, x, y):
    return texel(layer, np.asarray(x, dtype=np.int64), np.asarray(y, dtype=np.int64))
