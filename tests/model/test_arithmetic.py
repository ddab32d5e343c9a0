"""Worked values of the specification's arithmetic."""

import numpy as np

from slc_model import Config, Pose, run
from slc_model import sample
from slc_model.grid import grid, reciprocal
from slc_model.registers import RESET_TRANSFORM
from slc_model.source import texel
from slc_model.transform import rotation, warp
from slc_model.walker import start_row


def test_texel_formula():
    assert texel(0, 0, 0) == 0xFF000000
    # layer 1 at (10, 3): a = 144, r0 = 73, g0 = 25, b0 = 5 ^ 6 ^ 90 = 89
    assert texel(1, 10, 3) == (144 << 24) | ((89 * 144 >> 8) << 16) \
        | ((25 * 144 >> 8) << 8) | (73 * 144 >> 8)


def test_identity_pose_gives_identity_rotation_and_warp():
    r = rotation(Pose())
    assert r == ((16384, 0, 0), (0, 16384, 0), (0, 0, 16384))
    h = warp(RESET_TRANSFORM, r)
    assert h == ((1024 << 16, 0, 960 << 16), (0, 1024 << 16, 960 << 16), (0, 0, 1 << 16))


def test_reset_transforms_map_pixels_to_texels():
    config = Config()
    h = warp(RESET_TRANSFORM, rotation(Pose()))
    for s in (0, 1, 118, 239):
        u, v, ok = grid(h, s, config)
        gy = 16 * (s >> 1)
        assert ok.all()
        assert (u == 256 * 16 * np.arange(121)).all()
        assert (v[0] == 256 * gy).all() and (v[1] == 256 * (gy + 16)).all()


def test_reset_transforms_give_the_source_pixels():
    config = Config()
    result = run(config, [Pose(), Pose()])
    for s, row, column in ((0, 0, 0), (0, 5, 17), (1, 7, 239), (1, 2, 128)):
        data = result.beats[1920 * s + 240 * row + column][2]
        y = 8 * s + row
        for p in range(8):
            x = 240 * p + column
            layer0, layer1 = texel(0, x, y), texel(1, x, y)
            alpha1 = layer1 >> 24
            expected = 0
            for ch in range(4):
                a = (layer0 >> 8 * ch) & 255
                b = (layer1 >> 8 * ch) & 255
                t = a * (255 - alpha1) + 128
                expected |= min(255, b + ((t + (t >> 8)) >> 8)) << 8 * ch
            assert (data >> 32 * p) & 0xFFFFFFFF == expected


def test_reciprocal_values():
    # unit scale: W = 2^26, e = 26, m = 2^15, rcp = 2^17
    assert reciprocal(5 << 26, -(3 << 26), 1 << 26) == (5 * 256, -3 * 256, 1)
    # W = 3 * 2^24: e = 25, m = 49152, rcp = 87381; 4/3 is 341.33 in Q.8
    assert reciprocal(1 << 26, -(1 << 26), 3 << 24) == (341, -342, 1)
    # just above the limit: e = 12, m = 32776, rcp = 131040, so 5 comes out as 1279/256
    assert reciprocal(5 * 4097, 0, 4097) == (1279, 0, 1)
    # at and below the limit
    assert reciprocal(1 << 30, 1 << 30, 4096) == (0, 0, 0)
    assert reciprocal(1 << 30, 1 << 30, -(1 << 26)) == (0, 0, 0)
    # saturation to s20
    assert reciprocal(1 << 54, -(1 << 54), 1 << 26) == (2**19 - 1, -(2**19), 1)


def test_reciprocal_normalises_before_the_product():
    # W = 3 * 2^24 shifts X right by 10, so 192 * 1024 + 1023 becomes 192, and
    # 192 * 87381 = 2^24 - 64 gives 0, where X / W itself is 1.005 in Q.8
    assert reciprocal(192 * 1024 + 1023, 0, 3 << 24) == (0, 0, 1)
    # W = 65535 * 2^11: e = 26, m = 65535, rcp = 65537, the smallest reciprocal.
    # Xn = 2^27 - 2^11 gives (2^43 - 2^11) >>> 24 = 2^19 - 1 without a clamp (its negative
    # rounds down to -2^19), one more reaches 2^19 and clamps, and 2^27 - 1 is the largest
    # Xn kept
    w = 65535 << 11
    assert reciprocal((2**27 - 2**11) << 11, -(2**27 - 2**11) << 11, w) == (2**19 - 1, -(2**19), 1)
    assert reciprocal((2**27 - 2**11 + 1) << 11, (2**27 - 1) << 11, w) == (2**19 - 1, 2**19 - 1, 1)
    # -2^27 is kept: -2^43 - 2^27 gives -2^19 - 8, which clamps
    assert reciprocal(-(2**27) << 11, -(2**27 + 1) << 11, w) == (-(2**19), -(2**19), 1)


def test_scaled_clamp_changes_no_result():
    rng = np.random.default_rng(5)
    for _ in range(20000):
        w = int(rng.integers(4097, 1 << int(rng.integers(13, 52))))
        x = int(rng.integers(-(1 << 51), 1 << 51)) >> int(rng.integers(0, 48))
        e = w.bit_length() - 1
        xn = x >> (e - 15) if e >= 15 else x << (15 - e)
        rcp = (1 << 32) // (w >> (e - 15) if e >= 15 else w << (15 - e))
        unclamped = min(max((xn * rcp) >> 24, -(2**19)), 2**19 - 1)
        # and at most one step below the product before normalisation
        before = min(max((x * rcp) >> (e + 9), -(2**19)), 2**19 - 1)
        assert reciprocal(x, 0, w)[0] == unclamped
        assert before - unclamped in (0, 1)


def tap_count(dudx, dvdx, dudy, dvdy, enabled=True):
    values = [np.array([value], dtype=np.int64) for value in (dudx, dvdx, dudy, dvdy)]
    n, mu, mv = sample.anisotropy(*values, enabled)
    return int(n[0]), int(mu[0]), int(mv[0])


def test_tap_count_for_footprints():
    one = 65536
    assert tap_count(one, 0, 0, one) == (1, one, 0)
    assert tap_count(one, 0, 0, 2 * one) == (2, 0, 2 * one)
    assert tap_count(one, 0, 0, 3 * one) == (3, 0, 3 * one)
    assert tap_count(one, 0, 0, 7 * one // 2)[0] == 3
    assert tap_count(one, 0, 0, 7 * one // 2 + 1)[0] == 4
    # L1 lengths: lx = 2 + 1, ly = 1
    assert tap_count(2 * one, one, 0, one) == (3, 2 * one, one)
    assert tap_count(one, 0, 0, 4 * one, enabled=False)[0] == 1
    # magnified: an elongated footprint below one texel per pixel stays one tap
    assert tap_count(one // 8, 0, 0, one) == (1, 0, one)
    assert tap_count(1 << 26, 0, 0, 0) == (4, 2**24 - 1, 0)


def test_tap_positions():
    u = np.array([1000], dtype=np.int64)
    v = np.array([2000], dtype=np.int64)
    n = np.array([2], dtype=np.int64)
    mu = np.array([0], dtype=np.int64)
    mv = np.array([2 * 65536], dtype=np.int64)
    # two taps a quarter of a two-texel footprint either side: half a texel
    assert [int(sample.tap(u, v, n, mu, mv, t)[1][0]) for t in range(2)] == [1872, 2128]
    n = np.array([4], dtype=np.int64)
    mv = np.array([4 * 65536], dtype=np.int64)
    assert [int(sample.tap(u, v, n, mu, mv, t)[1][0]) for t in range(4)] == \
        [2000 - 384, 2000 - 128, 2000 + 128, 2000 + 384]


def test_bilinear_and_normalise():
    def texels(*values):
        return [np.array([value], dtype=np.int64) for value in values]
    t00, t10, t01, t11 = texels(0x10203040, 0x20406080, 0x30609000, 0xFFFFFFFF)
    wx = np.array([0])
    wy = np.array([0])
    assert list(sample.bilinear(t00, t10, t01, t11, wx, wy)[:, 0]) == [0x40, 0x30, 0x20, 0x10]
    wx = np.array([128])
    assert list(sample.bilinear(t00, t10, t01, t11, wx, wy)[:, 0]) == [0x60, 0x48, 0x30, 0x18]
    n = np.array([1, 2, 3, 4])
    assert list(sample.normalise(np.array([255, 510, 765, 1020]), n)) == [255, 255, 255, 255]
    assert list(sample.normalise(np.array([1, 3, 3, 7]), n)) == [1, 1, 1, 1]


def test_blend_opaque_and_transparent():
    layer0 = np.arange(256, dtype=np.int64)
    planes0 = np.stack([layer0] * 4)
    transparent = np.zeros((4, 256), dtype=np.int64)
    assert (sample.blend(planes0, transparent) == planes0).all()
    opaque = np.stack([255 - layer0, layer0 // 2, layer0, np.full(256, 255)])
    assert (sample.blend(planes0, opaque) == opaque).all()
    half = np.stack([np.full(256, 64)] * 3 + [np.full(256, 128)])
    assert list(sample.blend(planes0, half)[:, 200]) == [64 + 100, 64 + 100, 64 + 100, 228]


class StubRing:
    def __init__(self, base):
        self.base = base
        self.releases = 0

    def release(self):
        self.base += 1
        self.releases += 1


def test_row_start_clamps_and_releases():
    ring = StubRing(5)
    start = start_row((9, 12), ring)
    assert (start.qmin, start.qmax, start.clamped, ring.releases, ring.base) == (9, 12, False, 4, 9)
    start = start_row((7, 10), ring)
    assert (start.qmin, start.qmax, start.clamped, ring.releases) == (9, 10, True, 4)
    start = start_row((8, 8), ring)
    assert (start.qmin, start.qmax, start.clamped) == (9, 9, True)
    start = start_row((10, 16), ring)
    assert (start.qmin, start.qmax, start.needed, start.clamped) == (10, 16, 8, False)
    start = start_row((10, 17), ring)
    assert (start.qmin, start.qmax, start.needed, start.clamped) == (10, 16, 9, True)
    # both clamps in one row count once
    start = start_row((6, 20), ring)
    assert (start.qmin, start.qmax, start.clamped) == (10, 16, True)


def test_layer1_disabled_gives_layer0_and_fetches_no_layer1_rows():
    config = Config(layer1=False)
    result = run(config, [Pose()])
    assert {fetch.layer for fetch in result.fetches} == {0}
    for row, column in ((0, 0), (3, 100), (7, 239)):
        data = result.beats[240 * row + column][2]
        assert [(data >> 32 * p) & 0xFFFFFFFF for p in range(8)] == \
            [texel(0, 240 * p + column, row) for p in range(8)]
