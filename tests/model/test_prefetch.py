"""Window origins of fetched rows: the step limit between a pair's rows and its bounds."""

from slc_model import Config, Layer
from slc_model.frame import Frame
from slc_model.prefetch import ORIGIN_STEP, Fetch, StripLayer
from slc_model.sample import window_clamp

import numpy as np


def pair_rows(origins, width=2048, first=None):
    """x0 of the rows a pair fetches, one row at each origin in turn after a frame start."""
    geometry = Layer(width=width, height=64)
    pair = StripLayer(0, 0, 64)
    if first is not None:
        pair.x0 = first
        pair.start_frame(np.zeros(1, dtype=np.int64), np.zeros(1, dtype=bool))
        pair.free = 1
        pair.serve(0, geometry, None)
    else:
        pair.start_frame(np.zeros(1, dtype=np.int64), np.zeros(1, dtype=bool))
        pair.free = 0
    for x0 in origins:
        pair.x0 = x0
        pair.release()
        pair.serve(0, geometry, None)
    return [fetch.x0 for fetch in sorted(pair.fetches.values(), key=lambda f: f.row)]


def test_consecutive_rows_step_at_most_248_texels():
    assert ORIGIN_STEP == 248
    assert pair_rows([200, 200, 200, 200], first=1000) == [1000, 752, 504, 256, 200]
    assert pair_rows([1600, 1600, 1600], first=800) == [800, 1048, 1296, 1544]
    # within the limit the origin is taken as it is
    assert pair_rows([1200, 960, 1208], first=1000) == [1000, 1200, 960, 1208]


def test_the_first_row_of_a_frame_takes_no_step_limit():
    geometry = Layer(width=2048, height=64)
    pair = StripLayer(0, 0, 64)
    pair.x0 = 1600
    pair.start_frame(np.zeros(1, dtype=np.int64), np.zeros(1, dtype=bool))
    pair.free = 1
    pair.serve(0, geometry, None)
    pair.x0 = 0
    pair.start_frame(np.zeros(1, dtype=np.int64), np.zeros(1, dtype=bool))
    pair.free = 2
    pair.serve(1, geometry, None)
    assert [pair.fetches[0].x0, pair.fetches[1].x0] == [0, 0]
    assert pair.fetches[0].previous is None


def test_the_width_limit_comes_before_the_step_limit():
    # W = 1024 puts every origin at 768 or less
    assert pair_rows([2000, 0, 0], width=1024, first=2000) == [768, 768, 520, 272]


def test_a_quad_window_always_holds_two_texels():
    rows = pair_rows([0, 1792, 0, 1792, 1792], first=1792)
    steps = np.abs(np.diff(rows))
    assert steps.max() == ORIGIN_STEP
    x0a = np.array(rows[:-1])
    x0b = np.array(rows[1:])
    for u in (0, 256 * 1000, 256 * 2047):
        x, wx, _, _ = window_clamp(np.full(x0a.shape, u), 2048, x0a, x0b)
        assert (x >= np.maximum(x0a, x0b)).all() and (x + 1 <= np.minimum(x0a, x0b) + 255).all()
        assert ((0 <= wx) & (wx <= 256)).all()


def frame_with_origins(origins):
    """A frame whose strip 0, layer 0 took the given origin at each slice's grid."""
    frame = Frame(Config())
    frame.origin_history = [[[x0, 0] for _ in range(8)] for x0 in origins]
    return frame


def test_the_bounds_of_an_origin_follow_its_predecessor():
    frame = frame_with_origins([1000, 200, 0])
    first = Fetch(0, 0, 10, 1000, 0, 0)
    second = Fetch(0, 0, 11, 752, 1, 0, first)
    frame.slice_index = 0
    first.first_use = 0
    frame.bound_origin(first)
    assert (first.x0_low, first.x0_high) == (1000, 1000)
    # requested in slice 1 or 2, so at 200 or 0 before the limit, and 752 after it either way
    frame.slice_index = 2
    second.first_use = 2
    frame.bound_origin(second)
    assert (second.x0_low, second.x0_high) == (752, 752)


def test_a_row_never_used_bounds_its_successor_from_its_own_range():
    frame = frame_with_origins([500, 1000, 0, 0])
    first = Fetch(0, 0, 10, 500, 0, 0)
    skipped = Fetch(0, 0, 11, 748, 0, 0, first)
    third = Fetch(0, 0, 12, 500, 2, 0, skipped)
    # the first row may have taken 500 or 1000 by its use in slice 1
    frame.slice_index = 1
    first.first_use = 1
    frame.bound_origin(first)
    assert (first.x0_low, first.x0_high) == (500, 1000)
    # the second row was released unused; it was requested before the third's use in slice 3
    frame.slice_index = 3
    third.first_use = 3
    frame.bound_origin(third)
    assert (skipped.x0_low, skipped.x0_high) == (252, 1000)
    assert (third.x0_low, third.x0_high) == (4, 752)


def test_observed_origins_are_exact():
    frame = frame_with_origins([1000, 200, 0])
    frame.observed_origins = True
    fetch = Fetch(0, 0, 10, 200, 1, 0)
    frame.slice_index = 2
    fetch.first_use = 2
    frame.bound_origin(fetch)
    assert (fetch.x0_low, fetch.x0_high) == (200, 200)
