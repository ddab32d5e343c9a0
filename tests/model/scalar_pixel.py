"""One output pixel recomputed from the specification's text in plain integers."""

from slc_model.grid import grid
from slc_model.source import texel
from slc_model.transform import rotation, warp


def clamp(value, low, high):
    return min(max(value, low), high)


class ScalarReference:
    # Row ranges and row origins come from the model run: this checks the pixel arithmetic
    # and the beat order, not the walker
    def __init__(self, config, poses, result):
        self.config = config
        self.ranges = {(r.slice_index, r.row, r.strip, r.layer): (r.qmin, r.qmax)
                       for r in result.rows}
        self.fetches = {(f.strip, f.layer, f.row): f for f in result.fetches}
        self.points = []
        for s, pose in enumerate(poses):
            r = rotation(pose)
            self.points.append([grid(warp(config.layers[l].transform, r), s, config)
                                for l in (0, 1)])

    def ring_texel(self, strip, layer, x, y):
        fetch = self.fetches[(strip, layer, y)]
        assert fetch.x0 <= x <= fetch.x0 + 255
        if fetch.error_beat is not None and (x - fetch.x0) >> 3 == fetch.error_beat:
            return 0
        return texel(layer, x, y)

    def layer_sample(self, s, row, strip, column, layer):
        u, v, ok = self.points[s][layer]
        i = 15 * strip + (column >> 4)
        fx = column & 15
        fy = 8 * (s & 1) + row
        if not (ok[0][i] and ok[1][i] and ok[0][i + 1] and ok[1][i + 1]):
            return [0, 0, 0, 0]

        def interpolate(a):
            a_left = int(a[0][i]) * (16 - fy) + int(a[1][i]) * fy
            a_right = int(a[0][i + 1]) * (16 - fy) + int(a[1][i + 1]) * fy
            apix = a_left * (16 - fx) + a_right * fx
            dady = (int(a[1][i]) - int(a[0][i])) * (16 - fx) \
                + (int(a[1][i + 1]) - int(a[0][i + 1])) * fx
            return apix >> 8, a_right - a_left, dady

        u_sample, dudx, dudy = interpolate(u)
        v_sample, dvdx, dvdy = interpolate(v)
        lx = abs(dudx) + abs(dvdx)
        ly = abs(dudy) + abs(dvdy)
        if lx >= ly:
            major, minor, mu, mv = lx, ly, dudx, dvdx
        else:
            major, minor, mu, mv = ly, lx, dudy, dvdy
        n = 1 + (2 * major > 3 * minor) + (2 * major > 5 * minor) + (2 * major > 7 * minor)
        if not self.config.aniso or major <= 65536:
            n = 1
        mu = clamp(mu, -2**24, 2**24 - 1)
        mv = clamp(mv, -2**24, 2**24 - 1)
        spacing = (0, 1024, 683, 512)[n - 1]
        hu, hv = mu * spacing, mv * spacing

        qmin, qmax = self.ranges[(s, row, strip, layer)]
        width = self.config.layers[layer].width
        total = [0, 0, 0, 0]
        for t in range(n):
            k = 2 * t + 1 - n
            u_tap = u_sample + ((k * hu) >> 20)
            v_tap = v_sample + ((k * hv) >> 20)
            vc = clamp(v_tap, 256 * qmin, 256 * (qmax + 1))
            y = min(vc >> 8, qmax)
            wy0 = vc - 256 * y
            x0a = self.fetches[(strip, layer, y)].x0
            x0b = self.fetches[(strip, layer, y + 1)].x0
            low, high = max(x0a, x0b), min(x0a, x0b) + 255
            ui = clamp(u_tap, 0, 256 * (width - 1))
            uc = clamp(ui, 256 * low, 256 * high)
            x = min(uc >> 8, high - 1)
            wx = uc - 256 * x
            # parity form, as the hardware reads the rows
            even, odd = (y, y + 1) if y % 2 == 0 else (y + 1, y)
            wy = wy0 if y % 2 == 0 else 256 - wy0
            for ch in range(4):
                def row_value(yy):
                    a = (self.ring_texel(strip, layer, x, yy) >> (8 * ch)) & 255
                    b = (self.ring_texel(strip, layer, x + 1, yy) >> (8 * ch)) & 255
                    return a * (256 - wx) + b * wx
                total[ch] += (row_value(even) * (256 - wy) + row_value(odd) * wy + 32768) >> 16
        normalise = (2048, 1024, 683, 512)[n - 1]
        return [(value * normalise) >> 11 for value in total]

    def pixel(self, s, row, strip, column):
        layer0 = self.layer_sample(s, row, strip, column, 0)
        if not self.config.layer1:
            out = layer0
        else:
            layer1 = self.layer_sample(s, row, strip, column, 1)
            out = []
            for ch in range(4):
                t = layer0[ch] * (255 - layer1[3]) + 128
                out.append(min(255, layer1[ch] + ((t + (t >> 8)) >> 8)))
        return out[0] | out[1] << 8 | out[2] << 16 | out[3] << 24
