"""Register map, the register set of a run and the pose word."""

from dataclasses import dataclass, field

CTRL = 0x00
LINES_TOTAL = 0x02
ACTIVE_LINES = 0x03
LEAD = 0x04
DISPLAY_CX = 0x05
DISPLAY_CY = 0x06
FOCAL = 0x07
LAYER_BLOCK = (0x10, 0x20)
BASE_LO = 0x0
BASE_HI = 0x1
STRIDE = 0x2
WIDTH = 0x3
HEIGHT = 0x4
TRANSFORM = 0x5

CTRL_LAYER1 = 1 << 1
CTRL_ANISO = 1 << 2

ONE = 1 << 16
RESET_TRANSFORM = (1024 * ONE, 0, 960 * ONE,
                   0, 1024 * ONE, 960 * ONE,
                   0, 0, ONE)


@dataclass
class Layer:
    base: int = 0
    stride: int = 8192
    width: int = 1920
    height: int = 1920
    transform: tuple = RESET_TRANSFORM

    def check(self):
        assert self.base % 32 == 0 and self.stride % 32 == 0
        assert 256 <= self.width <= 2048 and 2 <= self.height <= 2048
        assert self.stride >= 4 * self.width
        assert len(self.transform) == 9
        assert all(-(1 << 31) <= t < (1 << 31) for t in self.transform)

    def contains(self, address):
        return self.base <= address < self.base + self.height * self.stride


@dataclass
class Config:
    layer1: bool = True
    aniso: bool = True
    lines_total: int = 2000
    active_lines: int = 1920
    lead: int = 8
    display_cx: int = 960
    display_cy: int = 960
    focal: int = 1024
    layers: tuple = field(default_factory=lambda: (Layer(), Layer()))

    def ctrl(self):
        return CTRL_LAYER1 * self.layer1 | CTRL_ANISO * self.aniso

    def register_writes(self):
        """(address, data) pairs for everything but CTRL."""
        writes = [(LINES_TOTAL, self.lines_total),
                  (ACTIVE_LINES, self.active_lines),
                  (LEAD, self.lead),
                  (DISPLAY_CX, self.display_cx),
                  (DISPLAY_CY, self.display_cy),
                  (FOCAL, self.focal)]
        for block, layer in zip(LAYER_BLOCK, self.layers):
            layer.check()
            writes.append((block + BASE_LO, layer.base & 0xFFFFFFE0))
            writes.append((block + BASE_HI, (layer.base >> 32) & 0xFF))
            writes.append((block + STRIDE, layer.stride))
            writes.append((block + WIDTH, layer.width))
            writes.append((block + HEIGHT, layer.height))
            for index, value in enumerate(layer.transform):
                writes.append((block + TRANSFORM + index, value & 0xFFFFFFFF))
        return writes


@dataclass
class Pose:
    """Unit quaternion in Q1.14 and the prediction time stamp."""
    w: int = 16384
    x: int = 0
    y: int = 0
    z: int = 0
    time: int = 0

    def word(self):
        components = [self.w, self.x, self.y, self.z]
        value = sum((c & 0xFFFF) << (16 * k) for k, c in enumerate(components))
        return value | (self.time & (2**64 - 1)) << 64
