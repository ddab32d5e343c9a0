"""Prefetcher state of one strip and layer: window origin, next row, free slots."""

from dataclasses import dataclass, field

SLOTS = 8
ROW_BYTES = 1024
BEAT_BYTES = 32

# Texels kept left of the strip's least u, so an origin taken one slice early still covers it
WINDOW_GUARD = 4
# Most texels between the origins of a pair's consecutive rows, so that a quad's window
# [max(x0a, x0b), min(x0a, x0b) + 255] always holds two texels
ORIGIN_STEP = 248


@dataclass
class Fetch:
    """One fetched source row and the grid whose origin it took.

    The request may leave later than the release that allowed it, but before the walker
    first needs the row, so x0_low and x0_high bound the origins it can have taken. The
    origin is also held within ORIGIN_STEP of the pair's previous row, if any in the frame.
    """
    strip: int
    layer: int
    row: int
    x0: int
    grid_slice: int
    address: int
    previous: "Fetch" = field(default=None, repr=False, compare=False)
    first_use: int = None
    x0_low: int = None
    x0_high: int = None
    error_beat: int = None


def window_origin(u, ok, width):
    """x0 from the strip's 32 points, or None when none is ok."""
    if not ok.any():
        return None
    umin = int(u[ok].min())
    return min(max(((umin >> 8) - WINDOW_GUARD) & ~7, 0), (width - 256) & ~7)


def chain_origin(x0, previous):
    """x0 held within ORIGIN_STEP of the origin of the pair's previous row."""
    return min(max(x0, previous - ORIGIN_STEP), previous + ORIGIN_STEP)


def first_row(v, ok, height):
    """next_y at slice 0 from the ok points of grid row 0."""
    if not ok.any():
        return 0
    return min(max(int(v[ok].min()) >> 8, 0), height - 2)


@dataclass
class StripLayer:
    strip: int
    layer: int
    height: int
    x0: int = 0
    next_y: int = 0
    free: int = 0
    fetches: dict = field(default_factory=dict)
    # The pair's last fetch in this frame
    last: Fetch = field(default=None, repr=False, compare=False)

    def update_origin(self, u, ok, width):
        x0 = window_origin(u, ok, width)
        if x0 is not None:
            self.x0 = x0

    def start_frame(self, v, ok):
        self.next_y = first_row(v, ok, self.height)
        self.free = SLOTS
        self.last = None

    def origin(self, width):
        """x0 as a request takes it: one kept from an earlier frame may lie past a narrower layer."""
        return min(self.x0, (width - 256) & ~7)

    def serve(self, slice_index, geometry, error_address):
        """Request rows while a slot is free; each takes the origin that holds now, held
        near the previous row's."""
        while self.free > 0 and self.next_y < self.height:
            x0 = self.origin(geometry.width)
            if self.last is not None:
                x0 = chain_origin(x0, self.last.x0)
            address = geometry.base + self.next_y * geometry.stride + 4 * x0
            fetch = Fetch(self.strip, self.layer, self.next_y, x0, slice_index, address, self.last)
            if error_address is not None and address <= error_address < address + ROW_BYTES:
                fetch.error_beat = (error_address - address) // BEAT_BYTES
            self.fetches[self.next_y] = fetch
            self.last = fetch
            self.next_y += 1
            self.free -= 1

    def release(self):
        self.free += 1
