"""Pose to rotation, and the warp of each layer."""


def rotation(pose):
    """Rotation entries r[i][j], Q.14, from the Q1.14 quaternion."""
    w, x, y, z = pose.w, pose.x, pose.y, pose.z
    pxx, pyy, pzz = x * x, y * y, z * z
    pxy, pxz, pyz = x * y, x * z, y * z
    pwx, pwy, pwz = w * x, w * y, w * z
    return ((16384 - ((pyy + pzz) >> 13), (pxy - pwz) >> 13, (pxz + pwy) >> 13),
            ((pxy + pwz) >> 13, 16384 - ((pxx + pzz) >> 13), (pyz - pwx) >> 13),
            ((pxz - pwy) >> 13, (pyz + pwx) >> 13, 16384 - ((pxx + pyy) >> 13)))


def warp(transform, r):
    """H = T x R, Q.16, from the nine Q16.16 words of T."""
    t = [transform[0:3], transform[3:6], transform[6:9]]
    h = []
    for i in range(3):
        row = []
        for j in range(3):
            value = (t[i][0] * r[0][j] + t[i][1] * r[1][j] + t[i][2] * r[2][j]) >> 14
            assert -(1 << 39) <= value < (1 << 39)
            row.append(value)
        h.append(tuple(row))
    return tuple(h)
