"""Per-pixel partition arithmetic on int64 arrays shaped [row][strip][column]."""

import numpy as np

# Every intermediate value stays below 2^38, so int64 is exact

MAJOR_ISOTROPIC = 65536
TAP_SPACING = (0, 1024, 683, 512)
NORMALISE = (2048, 1024, 683, 512)


def interpolate(a, fy, fx, cell):
    """apix (units of 2^-16 texel), dadx and dady of one coordinate.

    a holds the strip's points as [strip][j][grid row]; fy is [row][1][1], fx and cell
    are [column].
    """
    a00 = a[:, cell, 0]
    a01 = a[:, cell, 1]
    a10 = a[:, cell + 1, 0]
    a11 = a[:, cell + 1, 1]
    left = a00 * (16 - fy) + a01 * fy
    right = a10 * (16 - fy) + a11 * fy
    apix = left * (16 - fx) + right * fx
    dadx = right - left
    dady = np.broadcast_to((a01 - a00) * (16 - fx) + (a11 - a10) * fx, apix.shape)
    return apix, dadx, dady


def sample_valid(ok, fy, cell):
    valid = ok[:, cell, 0] & ok[:, cell, 1] & ok[:, cell + 1, 0] & ok[:, cell + 1, 1]
    return np.broadcast_to(valid, (fy.shape[0],) + valid.shape)


def anisotropy(dudx, dvdx, dudy, dvdy, enabled):
    """Tap count N and the major axis (mu, mv), clamped."""
    lx = np.abs(dudx) + np.abs(dvdx)
    ly = np.abs(dudy) + np.abs(dvdy)
    along_x = lx >= ly
    major = np.where(along_x, lx, ly)
    minor = np.where(along_x, ly, lx)
    mu = np.where(along_x, dudx, dudy)
    mv = np.where(along_x, dvdx, dvdy)
    n = (1 + (2 * major > 3 * minor).astype(np.int64)
         + (2 * major > 5 * minor) + (2 * major > 7 * minor))
    if not enabled:
        n = np.ones_like(n)
    n = np.where(major <= MAJOR_ISOTROPIC, 1, n)
    mu = np.clip(mu, -(1 << 24), (1 << 24) - 1)
    mv = np.clip(mv, -(1 << 24), (1 << 24) - 1)
    return n, mu, mv


def tap(u_sample, v_sample, n, mu, mv, t):
    """Position of tap t (Q.8); meaningful where t < n."""
    spacing = np.asarray(TAP_SPACING, dtype=np.int64)[n - 1]
    hu = mu * spacing
    hv = mv * spacing
    k = 2 * t + 1 - n
    return u_sample + ((k * hu) >> 20), v_sample + ((k * hv) >> 20)


def row_clamp(v_tap, qmin, qmax):
    """Quad top row y and the weight wy0 of row y + 1."""
    vc = np.clip(v_tap, 256 * qmin, 256 * (qmax + 1))
    y = np.minimum(vc >> 8, qmax)
    return y, vc - 256 * y


def window_clamp(u_tap, width, x0a, x0b):
    """Quad left texel x, weight wx of texel x + 1, the clamp flag and ui."""
    low = np.maximum(x0a, x0b)
    high = np.minimum(x0a, x0b) + 255
    ui = np.clip(u_tap, 0, 256 * (width - 1))
    uc = np.clip(ui, 256 * low, 256 * high)
    x = np.minimum(uc >> 8, high - 1)
    return x, uc - 256 * x, uc != ui, ui


def channels(texels):
    """[R, G, B, A] planes of packed texels."""
    return np.stack([(texels >> (8 * c)) & 255 for c in range(4)])


def pack(planes):
    return planes[0] | planes[1] << 8 | planes[2] << 16 | planes[3] << 24


def bilinear(t00, t10, t01, t11, wx, wy0):
    """One tap per channel from texels t(x, y), t(x+1, y), t(x, y+1), t(x+1, y+1)."""
    top = channels(t00) * (256 - wx) + channels(t10) * wx
    bottom = channels(t01) * (256 - wx) + channels(t11) * wx
    return (top * (256 - wy0) + bottom * wy0 + 32768) >> 16


def normalise(total, n):
    return (total * np.asarray(NORMALISE, dtype=np.int64)[n - 1]) >> 11


def blend(layer0, layer1):
    """Layer 1 over layer 0, premultiplied, per channel planes."""
    t = layer0 * (255 - layer1[3]) + 128
    return np.minimum(255, layer1 + ((t + (t >> 8)) >> 8))
