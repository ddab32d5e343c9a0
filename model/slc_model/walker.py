"""Row start of the partition walker: row range, base and count clamps, releases."""

from dataclasses import dataclass

import numpy as np

MAX_TOP_ROWS = 7


def row_range(v, ok, fy, height):
    """qmin, qmax and whether any point counts, for each strip.

    v and ok are [strip][j][grid row] of one layer; the result is indexed by strip.
    """
    both = ok[:, :, 0] & ok[:, :, 1]
    vint = v[:, :, 0] * (16 - fy) + v[:, :, 1] * fy
    low = np.where(both, vint, np.iinfo(np.int64).max).min(axis=1)
    high = np.where(both, vint, np.iinfo(np.int64).min).max(axis=1)
    has_rows = both.any(axis=1)
    qmin = np.clip(low >> 12, 0, height - 2)
    qmax = np.clip(high >> 12, 0, height - 2)
    return qmin, qmax, has_rows


@dataclass
class RowStart:
    qmin: int
    qmax: int
    needed: int
    clamped: bool


def start_row(wanted, ring):
    """Apply the base and count clamps, then release every row below qmin."""
    qmin, qmax = wanted
    needed = qmax + 2 - qmin
    clamped = False
    if qmin < ring.base:
        qmin = ring.base
        qmax = max(qmax, qmin)
        clamped = True
    if qmax + 1 - qmin > MAX_TOP_ROWS:
        qmax = qmin + MAX_TOP_ROWS - 1
        clamped = True
    while ring.base < qmin:
        ring.release()
    return RowStart(qmin, qmax, needed, clamped)
