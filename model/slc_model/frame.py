"""Slices from frame start: the pixel beats and the status counters."""

from dataclasses import dataclass, field

import numpy as np

from . import sample
from .grid import grid
from .prefetch import StripLayer, chain_origin
from .source import texel_array
from .transform import rotation, warp
from .walker import row_range, start_row

STRIPS = 8
POINTS_PER_STRIP = 16
ROWS = 8
COLUMNS = 240


@dataclass
class Counters:
    window_clamps: int = 0
    row_clamps: int = 0
    axi_errors: int = 0


@dataclass
class RowRecord:
    """One strip and layer at the start of one output row."""
    slice_index: int
    row: int
    strip: int
    layer: int
    qmin: int
    qmax: int
    needed: int
    clamped: bool


@dataclass
class Result:
    counters: Counters
    beats: list = field(default_factory=list)
    rows: list = field(default_factory=list)
    fetches: list = field(default_factory=list)
    origins: list = field(default_factory=list)
    window_clamps_any_timing: int = 0
    timing_dependent_taps: int = 0
    uncertain_error_fetches: int = 0
    tap_counts: list = field(default_factory=lambda: [[0] * 5, [0] * 5])


class Ring:
    """Partition ring bookkeeping of one strip and layer; a release frees a prefetch slot."""

    def __init__(self, frame, pair):
        self.frame = frame
        self.pair = pair
        self.base = pair.next_y

    def release(self):
        self.base += 1
        self.pair.release()
        self.frame.serve(self.pair)


def strip_points(a):
    """[strip][j][grid row] from [grid row][i]."""
    index = 15 * np.arange(STRIPS)[:, None] + np.arange(POINTS_PER_STRIP)[None, :]
    return np.transpose(a[:, index], (1, 2, 0))


class Frame:
    """State that lives from frame start: prefetch pairs, rings, origins and counters."""

    def __init__(self, config, error_address=None, filtering=True, origins=None,
                 observed_origins=False):
        self.config = config
        self.error_address = error_address
        self.filtering = filtering
        self.observed_origins = observed_origins
        self.layers = (0, 1) if config.layer1 else (0,)
        self.pairs = [[StripLayer(p, l, config.layers[l].height) for l in (0, 1)]
                      for p in range(STRIPS)]
        # Window origins are held through a frame start
        if origins is not None:
            for p in range(STRIPS):
                for l in (0, 1):
                    self.pairs[p][l].x0 = origins[p][l]
        self.rings = None
        self.slice_index = None
        self.counters = Counters()
        self.result = Result(self.counters)
        self.origin_history = []
        height = max(layer.height for layer in config.layers) + 1
        self.x0_chosen = np.full((2, STRIPS, height), -1, dtype=np.int64)
        self.x0_low = np.full((2, STRIPS, height), -1, dtype=np.int64)
        self.x0_high = np.full((2, STRIPS, height), -1, dtype=np.int64)

    def serve(self, pair):
        pair.serve(self.slice_index, self.config.layers[pair.layer], self.error_address)

    def run_slice(self, slice_index, pose):
        self.slice_index = slice_index
        r = rotation(pose)
        points = []
        for l in (0, 1):
            h = warp(self.config.layers[l].transform, r)
            points.append(tuple(strip_points(a) for a in grid(h, slice_index, self.config)))
        self.grid_done(points)
        ranges = self.walk(points)
        layer_samples = [self.samples(l, points[l], ranges[l]) for l in self.layers]
        if self.filtering:
            pixels = layer_samples[0]
            if self.config.layer1:
                pixels = sample.blend(layer_samples[0], layer_samples[1])
            self.result.beats.extend(beats(sample.pack(pixels)))

    def grid_done(self, points):
        """Window origins of every slice; row windows and the first requests at slice 0."""
        if self.slice_index == 0:
            self.rings = [[None, None] for _ in range(STRIPS)]
        elif self.rings is None:
            raise ValueError("a run starts at slice 0")
        for p in range(STRIPS):
            for l in (0, 1):
                u, v, ok = (a[p] for a in points[l])
                pair = self.pairs[p][l]
                pair.update_origin(u, ok, self.config.layers[l].width)
                if self.slice_index == 0:
                    pair.start_frame(v[:, 0], ok[:, 0])
                    self.rings[p][l] = Ring(self, pair)
                    if l in self.layers:
                        self.serve(pair)
        self.origin_history.append([[self.pairs[p][l].origin(self.config.layers[l].width)
                                     for l in (0, 1)] for p in range(STRIPS)])

    def walk(self, points):
        """Row starts of the slice: [layer] (qmin, qmax, has_rows) arrays of [row][strip]."""
        ranges = []
        for l in (0, 1):
            qmin = np.zeros((ROWS, STRIPS), dtype=np.int64)
            qmax = np.zeros((ROWS, STRIPS), dtype=np.int64)
            has_rows = np.zeros((ROWS, STRIPS), dtype=bool)
            ranges.append((qmin, qmax, has_rows))
        for row in range(ROWS):
            fy = 8 * (self.slice_index & 1) + row
            for l in self.layers:
                height = self.config.layers[l].height
                wanted = row_range(points[l][1], points[l][2], fy, height)
                for p in map(int, np.flatnonzero(wanted[2])):
                    start = start_row((int(wanted[0][p]), int(wanted[1][p])), self.rings[p][l])
                    self.counters.row_clamps += start.clamped
                    self.result.rows.append(RowRecord(self.slice_index, row, p, l, start.qmin,
                                                      start.qmax, start.needed, start.clamped))
                    for y in range(start.qmin, start.qmax + 2):
                        self.use_row(p, l, y)
                    ranges[l][0][row, p] = start.qmin
                    ranges[l][1][row, p] = start.qmax
                    ranges[l][2][row, p] = True
        return ranges

    def use_row(self, strip, layer, y):
        """The walker needs row y now: it must have been requested."""
        fetch = self.pairs[strip][layer].fetches.get(y)
        if fetch is None:
            raise RuntimeError(f"strip {strip} layer {layer} waits for row {y}, never fetched")
        if fetch.first_use is not None:
            return
        fetch.first_use = self.slice_index
        self.bound_origin(fetch)
        self.x0_chosen[layer, strip, y] = fetch.x0
        self.x0_low[layer, strip, y] = fetch.x0_low
        self.x0_high[layer, strip, y] = fetch.x0_high

    def bound_origin(self, fetch):
        """x0_low and x0_high of a row and of the rows of its pair before it.

        A row is requested after the row before it and before the walker first needs it, so
        an earlier row that the walker never needed is requested by then too. Observed
        origins are exact, because the bench checks every row's origin against the model's.
        """
        chain = []
        while fetch is not None and fetch.x0_low is None:
            chain.append(fetch)
            fetch = fetch.previous
        for fetch in reversed(chain):
            if self.observed_origins:
                fetch.x0_low = fetch.x0_high = fetch.x0
                continue
            origins = [self.origin_history[s][fetch.strip][fetch.layer]
                       for s in range(fetch.grid_slice, self.slice_index + 1)]
            low, high = min(origins), max(origins)
            if fetch.previous is not None:
                low = chain_origin(low, fetch.previous.x0_low)
                high = chain_origin(high, fetch.previous.x0_high)
            fetch.x0_low, fetch.x0_high = low, high

    def samples(self, l, points, ranges):
        """Samples of one layer as [channel][row][strip][column]; counts its window clamps."""
        u, v, ok = points
        qmin, qmax, has_rows = (a[:, :, None] for a in ranges)
        fy = (8 * (self.slice_index & 1) + np.arange(ROWS, dtype=np.int64))[:, None, None]
        column = np.arange(COLUMNS, dtype=np.int64)
        cell = column >> 4
        fx = column & 15
        strip = np.arange(STRIPS)[None, :, None]
        width = self.config.layers[l].width

        upix, dudx, dudy = sample.interpolate(u, fy, fx, cell)
        vpix, dvdx, dvdy = sample.interpolate(v, fy, fx, cell)
        valid = sample.sample_valid(ok, fy, cell)
        assert not (valid & ~has_rows).any()
        n, mu, mv = sample.anisotropy(dudx, dvdx, dudy, dvdy, self.config.aniso)
        n = np.where(valid, n, 1)
        counts = np.bincount(n[valid], minlength=5)
        for taps in range(1, 5):
            self.result.tap_counts[l][taps] += int(counts[taps])
        u_sample = upix >> 8
        v_sample = vpix >> 8

        total = np.zeros((4,) + n.shape, dtype=np.int64)
        for t in range(int(n.max())):
            active = valid & (t < n)
            u_tap, v_tap = sample.tap(u_sample, v_sample, n, mu, mv, t)
            y, wy0 = sample.row_clamp(v_tap, qmin, qmax)
            y = np.where(active, y, 0)
            x0a = self.x0_chosen[l][strip, y]
            x0b = self.x0_chosen[l][strip, y + 1]
            assert (x0a[active] >= 0).all() and (x0b[active] >= 0).all()
            x, wx, clamped, ui = sample.window_clamp(u_tap, width, x0a, x0b)
            self.counters.window_clamps += int((clamped & active).sum())
            self.count_timing_dependence(l, strip, y, ui, active)
            if self.filtering:
                quad = [self.ring_texels(l, strip, x + dx, y + dy)
                        for dy in (0, 1) for dx in (0, 1)]
                value = sample.bilinear(quad[0], quad[1], quad[2], quad[3], wx, wy0)
                total += np.where(active, value, 0)
        if self.filtering:
            return np.where(valid, sample.normalise(total, n), 0)
        return None

    def count_timing_dependence(self, l, strip, y, ui, active):
        """Count taps whose window clamp depends on when their rows were requested."""
        low_a = self.x0_low[l][strip, y]
        low_b = self.x0_low[l][strip, y + 1]
        high_a = self.x0_high[l][strip, y]
        high_b = self.x0_high[l][strip, y + 1]
        window_low = 256 * np.maximum(high_a, high_b)
        window_high = 256 * (np.minimum(low_a, low_b) + 255)
        outside = active & ((ui < window_low) | (ui > window_high))
        varies = (low_a != high_a) | (low_b != high_b)
        self.result.window_clamps_any_timing += int(outside.sum())
        self.result.timing_dependent_taps += int((outside & varies).sum())

    def ring_texels(self, l, strip, x, y):
        """Texels as the ring holds them: an error beat was written as zeros."""
        texels = texel_array(l, x, y)
        for fetch in self.all_fetches():
            if fetch.layer != l or fetch.error_beat is None:
                continue
            first = fetch.x0 + 8 * fetch.error_beat
            hit = (strip == fetch.strip) & (y == fetch.row) & (x >= first) & (x < first + 8)
            texels = np.where(hit, 0, texels)
        return texels

    def all_fetches(self):
        return [f for pairs in self.pairs for pair in pairs for f in pair.fetches.values()]

    def origins(self):
        """Window origins of every strip and layer as the frame leaves them."""
        return [[self.pairs[p][l].x0 for l in (0, 1)] for p in range(STRIPS)]

    def finish(self):
        self.result.fetches = self.all_fetches()
        self.result.origins = self.origin_history
        errors = [f for f in self.result.fetches if f.error_beat is not None]
        self.counters.axi_errors = sum(f.first_use is not None for f in errors)
        self.result.uncertain_error_fetches = sum(f.first_use is None for f in errors)
        return self.result


def beats(pixels):
    """(eos, eol, data) of each beat: lane p of beat k is column k of strip p."""
    stream = []
    for row in range(ROWS):
        for column in range(COLUMNS):
            data = 0
            for p in range(STRIPS):
                data |= int(pixels[row, p, column]) << (32 * p)
            end_of_line = column == COLUMNS - 1
            stream.append((end_of_line and row == ROWS - 1, end_of_line, data))
    return stream


def run_frame(config, poses, error_address=None, filtering=True, origins=None,
              observed_origins=False):
    """Slices 0 .. len(poses) - 1 from frame start: the frame and its result."""
    frame = Frame(config, error_address, filtering, origins, observed_origins)
    for slice_index, pose in enumerate(poses):
        frame.run_slice(slice_index, pose)
    return frame, frame.finish()


def run(config, poses, error_address=None, filtering=True, observed_origins=False):
    """Run slices 0 .. len(poses) - 1 from frame start after reset, one pose per slice."""
    return run_frame(config, poses, error_address, filtering, None, observed_origins)[1]


def run_frames(frames, error_address=None, filtering=True, observed_origins=False):
    """Frames in turn, each a (config, poses) pair run from its frame start. The counters add up."""
    total = Result(Counters())
    origins = None
    for config, poses in frames:
        frame, result = run_frame(config, poses, error_address, filtering, origins,
                                  observed_origins)
        origins = frame.origins()
        total.beats += result.beats
        total.rows += result.rows
        total.fetches += result.fetches
        total.origins += result.origins
        total.counters.window_clamps += result.counters.window_clamps
        total.counters.row_clamps += result.counters.row_clamps
        total.counters.axi_errors += result.counters.axi_errors
        total.window_clamps_any_timing += result.window_clamps_any_timing
        total.timing_dependent_taps += result.timing_dependent_taps
        total.uncertain_error_fetches += result.uncertain_error_fetches
        for layer in (0, 1):
            for taps in range(5):
                total.tap_counts[layer][taps] += result.tap_counts[layer][taps]
    return total
