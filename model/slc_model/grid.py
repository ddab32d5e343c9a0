"""Grid points of a slice and the shared reciprocal."""

import numpy as np

POINTS = 121
W_LIMIT = 4096
SCALED_LIMIT = 1 << 27


def clamp(value, low, high):
    return min(max(value, low), high)


def normalise(value, e):
    """value scaled by 2^(15 - e), rounded down."""
    return value >> (e - 15) if e >= 15 else value << (15 - e)


def reciprocal(x, y, w):
    """(u, v, ok) of one point: u and v in Q12.8 source texels."""
    if w <= W_LIMIT:
        return 0, 0, 0
    e = w.bit_length() - 1
    m = normalise(w, e)
    rcp = (1 << 32) // m
    xs = clamp(normalise(x, e), -SCALED_LIMIT, SCALED_LIMIT - 1)
    ys = clamp(normalise(y, e), -SCALED_LIMIT, SCALED_LIMIT - 1)
    u = clamp((xs * rcp) >> 24, -(1 << 19), (1 << 19) - 1)
    v = clamp((ys * rcp) >> 24, -(1 << 19), (1 << 19) - 1)
    return u, v, 1


def grid_rows(slice_index):
    k = slice_index >> 1
    return (16 * k, 16 * k + 16)


def point(h, px, py, config):
    """(X, Y, W) of the display pixel (px, py), s56 in Q.16."""
    d = (px - config.display_cx, py - config.display_cy, config.focal)
    xyw = [h[i][0] * d[0] + h[i][1] * d[1] + h[i][2] * d[2] for i in range(3)]
    assert all(-(1 << 55) <= value < (1 << 55) for value in xyw)
    return xyw


def grid(h, slice_index, config):
    """u, v and ok of one layer as int64 arrays [grid row][i].

    Each row starts from its first point and steps by 16 H[.][0] per point, as the
    hardware does; the sums are exact.
    """
    u = np.zeros((2, POINTS), dtype=np.int64)
    v = np.zeros((2, POINTS), dtype=np.int64)
    ok = np.zeros((2, POINTS), dtype=bool)
    step_x, step_y, step_w = (16 * h[i][0] for i in range(3))
    for row, gy in enumerate(grid_rows(slice_index)):
        x, y, w = point(h, 0, gy, config)
        row_u, row_v, row_ok = [], [], []
        for i in range(POINTS):
            point_u, point_v, point_ok = reciprocal(x, y, w)
            row_u.append(point_u)
            row_v.append(point_v)
            row_ok.append(point_ok)
            x += step_x
            y += step_y
            w += step_w
        assert [x - step_x, y - step_y, w - step_w] == point(h, 16 * (POINTS - 1), gy, config)
        u[row] = row_u
        v[row] = row_v
        ok[row] = row_ok
    return u, v, ok
