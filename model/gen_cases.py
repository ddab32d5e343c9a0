#!/usr/bin/env python3
"""Write the top-level testbench cases into tests/cases from the reference model."""

import argparse
import math
import sys
from dataclasses import dataclass, field, replace
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from slc_model import Config, Layer, Pose, run  # noqa: E402
from slc_model.frame import run_frames  # noqa: E402
from slc_model.registers import BASE_LO, COMMIT, CTRL, CTRL_ANISO, CTRL_ENABLE, CTRL_LAYER1  # noqa: E402
from slc_model.registers import DISPLAY_CX, DISPLAY_CY, LAYER_BLOCK, ONE, TRANSFORM  # noqa: E402
from slc_model.registers import LayerRegisters, frame_config, layer_words  # noqa: E402
# The register address, beside the focal length FOCAL below
from slc_model.registers import FOCAL as FOCAL_WORD  # noqa: E402

REPOSITORY = Path(__file__).resolve().parent.parent
SLICE_BEATS = 1920
FOCAL = 1024
# Longer than any pause of the bench's line edges outside vertical blanking
FRAME_GAP = 16000
LEAD = 8


@dataclass
class Case:
    config: Config
    poses: list
    line_period: int
    error_address: int = 0
    # Writes made while the first frame runs, and the configuration of each frame
    updates: list = field(default_factory=list)
    frames: list = None
    # Slices before this one are run but not compared
    compare_from: int = 0
    # The bench compares the origin of every fetched row with the model's
    observed_origins: bool = False


def fixed(value):
    return int(round(value * ONE))


def transform(rows):
    """Nine Q16.16 words from a real 3x3 matrix."""
    return tuple(fixed(value) for row in rows for value in row)


def unit_projection(cx=960.0, cy=960.0, scale_x=1.0, scale_y=1.0):
    """u = cx + scale_x * (px - 960), v = cy + scale_y * (py - 960) at the identity pose."""
    return transform(((FOCAL * scale_x, 0, cx), (0, FOCAL * scale_y, cy), (0, 0, 1)))


def quaternion_product(a, b):
    aw, ax, ay, az = a
    bw, bx, by, bz = b
    return (aw * bw - ax * bx - ay * by - az * bz,
            aw * bx + ax * bw + ay * bz - az * by,
            aw * by - ax * bz + ay * bw + az * bx,
            aw * bz + ax * by - ay * bx + az * bw)


def pose(yaw=0.0, pitch=0.0, roll=0.0, time=0):
    """Pose from angles in degrees: yaw about y, pitch about x, roll about the view axis."""
    def axis_angle(axis, degrees):
        half = math.radians(degrees) / 2
        q = [math.cos(half), 0.0, 0.0, 0.0]
        q[1 + axis] = math.sin(half)
        return q
    q = quaternion_product(axis_angle(1, yaw), axis_angle(0, pitch))
    q = quaternion_product(q, axis_angle(2, roll))
    w, x, y, z = (int(round(16384 * c)) for c in q)
    return Pose(w, x, y, z, time)


def slice_time(slice_index):
    # nanoseconds, one slice apart at 90 Hz
    return 0x10000 + 46296 * slice_index


def config(layer0, layer1, aniso=True, layer1_enabled=True, active_lines=1920, frame_gap=FRAME_GAP):
    return Config(layer1=layer1_enabled, aniso=aniso, frame_gap=frame_gap,
                  active_lines=active_lines, lead=LEAD, layers=(layer0, layer1))


LAYER0_BASE = 0x0010_0000
LAYER1_BASE = 0x0200_0000


def workload_layers():
    layer0 = Layer(LAYER0_BASE, 8192, 1920, 1920, unit_projection(963.5, 961.25))
    # Layer 1 starts 300 rows down its image, so its first rows lie past row 256
    layer1 = Layer(LAYER1_BASE, 7744, 1920, 1920, unit_projection(967.75, 1255.5))
    return layer0, layer1


def workload(slices=4, line_period=1000):
    poses = [pose(yaw=0.25 + 0.03 * s, pitch=-0.15 - 0.02 * s, time=slice_time(s))
             for s in range(slices)]
    return Case(config(*workload_layers()), poses, line_period)


BOUNDARY_FRAME_GAP = 2000


def boundary():
    # Frames of two slices with a short blanking, so the last slice of a frame is still running
    # at the next frame start. The pose steps back by 0.15 degrees of pitch between the slices of
    # a frame: slice 1 then wants rows that slice 0 has released, and its first output rows
    # clamp to the lowest resident row.
    frame = config(*workload_layers(), active_lines=16, frame_gap=BOUNDARY_FRAME_GAP)
    poses = [pose(yaw=0.25, pitch=-0.15 + 0.15 * (s & 1), time=slice_time(s)) for s in range(4)]
    return Case(frame, poses, 300, frames=[frame, frame])



def aniso():
    # W grows from 2/3 to 4/3 of FOCAL across the panel, and the u scale falls as 1/W^2
    # while the v scale falls as 1/W: the footprint runs from 1 x 2.2 texels at the left
    # edge to 0.25 x 1.1 at the right, which takes 2 to 4 taps
    g = 1 / 3
    h20 = g * FOCAL / 960
    s = FOCAL * (1 - g) ** 2
    t = 1.1 * FOCAL * (1 + g)
    u_centre, v_centre = 700.0, 100.0
    rows = ((u_centre * h20 + s, 0, u_centre),
            (v_centre * h20, t, v_centre + t * 952 / FOCAL),
            (h20, 0, 1))
    layer0 = Layer(LAYER0_BASE, 8192, 1920, 1920, transform(rows))
    layer1 = Layer(LAYER1_BASE, 7744, 1920, 1920, unit_projection(963.5, 49.5 + 960))
    # Layer 1 is off, so every layer 0 sample is a pixel of its own
    poses = [pose(time=slice_time(s)) for s in range(2)]
    return Case(config(layer0, layer1, layer1_enabled=False), poses, 3000)


def aniso_mirrored():
    # The aniso case's footprint the other way round: W falls from 1.2 to 0.8 times FOCAL
    # across the panel, and the v scale over the u scale is 3.5 W / FOCAL, so the samples take
    # four taps up to the middle of the panel, strip 3 included, and three taps from there to
    # the right edge, strip 7 included
    g = 0.2
    h20 = -g * FOCAL / 960
    s = FOCAL * (1 - 1 / 3) ** 2
    t = 3.5 * s
    u_centre, v_centre = 700.0, 100.0
    rows = ((u_centre * h20 + s, 0, u_centre),
            (v_centre * h20, t, v_centre + t * 952 / FOCAL),
            (h20, 0, 1))
    layer0 = Layer(LAYER0_BASE, 8192, 1920, 1920, transform(rows))
    layer1 = Layer(LAYER1_BASE, 7744, 1920, 1920, unit_projection(963.5, 49.5 + 960))
    poses = [pose(time=slice_time(s)) for s in range(2)]
    return Case(config(layer0, layer1, layer1_enabled=False), poses, 3000)


def roll(degrees, slices, line_period):
    layer0 = Layer(LAYER0_BASE, 8192, 1920, 1920, unit_projection(963.5, 961.25))
    layer1 = Layer(LAYER1_BASE, 7744, 1920, 1920, unit_projection(966.25, 958.5))
    poses = [pose(roll=degrees, time=slice_time(s)) for s in range(slices)]
    return Case(config(layer0, layer1), poses, line_period)


def lastrows():
    # Five source rows per output row: slice 0 lies above row 0, and slice 3 runs past the
    # bottom of both layers, whose heights have bit 7 set
    layer0 = Layer(LAYER0_BASE, 2048, 512, 136, unit_projection(244.0, 4835.25, 0.25, 5.0))
    layer1 = Layer(LAYER1_BASE, 2080, 480, 140, unit_projection(236.5, 4837.75, 0.25, 5.0))
    poses = [pose(pitch=0.3, time=slice_time(s)) for s in range(4)]
    return Case(config(layer0, layer1, aniso=False), poses, 1200)


LIMIT_POINT = 103
LIMIT_SLOPE = -97536


def limits():
    # Layer 1 is a plane seen edge-on at px = 1648 (point 103): W there is exactly the
    # limit, beyond it negative
    assert LIMIT_SLOPE * (16 * LIMIT_POINT - 960) + ONE * FOCAL == 4096
    u_centre, v_centre = 960, 40
    rows = ((u_centre * LIMIT_SLOPE + FOCAL * ONE, 0, u_centre * ONE),
            (v_centre * LIMIT_SLOPE, FOCAL * ONE, (v_centre + 952) * ONE),
            (LIMIT_SLOPE, 0, ONE))
    layer0 = Layer(LAYER0_BASE, 8192, 1920, 1920, unit_projection(960.0, 960.5, 1.15))
    layer1 = Layer(LAYER1_BASE, 7744, 1920, 1920, tuple(v for row in rows for v in row))
    poses = [pose(time=slice_time(s)) for s in range(2)]
    case = Case(config(layer0, layer1), poses, 2000)
    result = run(case.config, case.poses, filtering=False)
    row = next(f for f in result.fetches if (f.strip, f.layer, f.row) == (3, 0, 1))
    case.error_address = row.address + 5 * 32
    return case


def horizon_layer(base, stride, horizon, u_centre, v_centre, u_spread):
    """A plane seen from above its horizon: W = horizon - py + (px - 960) / 32 in pixels, so W
    falls to zero between grid rows 0 and 16 along a line that rises to the right, and u =
    u_centre + u_spread * (px - 960) / W, v = v_centre + py / (4 W)."""
    w_row = (1 / 32, -1.0, (horizon - 960) / FOCAL)
    rows = ((u_centre * w_row[0] + u_spread, u_centre * w_row[1], u_centre * w_row[2]),
            (v_centre * w_row[0], v_centre * w_row[1] + 0.25, v_centre * w_row[2] + 0.25 * 960 / FOCAL),
            w_row)
    return Layer(base, stride, 1920, 1920, transform(rows))


def horizon():
    # Layer 0's lower grid row is valid from point 61 on, its upper row from point 29; layer 1's
    # lower row from point 31 and its upper row throughout. So cell 0 of strip 4 in layer 0 and
    # of strip 2 in layer 1 has its left lower point alone invalid. Layer 1's u falls to the
    # right, so its slopes across are negative.
    layer0 = horizon_layer(LAYER0_BASE, 8192, 16, 1200.0, 500.0, 0.25)
    layer1 = horizon_layer(LAYER1_BASE, 7744, 31, 700.0, 900.0, -0.25)
    poses = [pose(time=slice_time(s)) for s in range(2)]
    return Case(config(layer0, layer1), poses, 2000)


def window_edge():
    # u = 1.125 (px - 960) + 0.5 (py - 960) + 1582 and v = (px - 960) / 32 + py + 140: the
    # strips are wider than their windows, so their right ends clamp, and the sheared u moves
    # each origin up one group at every new grid row pair. Every output row spans more than
    # eight source rows, so it is row-clamped, fills the ring and fetches its last row itself.
    # At the first output row of slices 2 and 4 the right end's quad then pairs the last row
    # of the old origin with the first of the new one.
    rows = ((1.125 * FOCAL, 0.5 * FOCAL, 1582.0),
            (FOCAL / 32, FOCAL, 140.0 + 960),
            (0, 0, 1))
    layer0 = Layer(LAYER0_BASE, 8192, 1920, 1920, transform(rows))
    layer1 = Layer(LAYER1_BASE, 7744, 1920, 1920, unit_projection(963.5, 961.25))
    poses = [pose(time=slice_time(s)) for s in range(WINDOW_EDGE_SLICES)]
    return Case(config(layer0, layer1, layer1_enabled=False), poses, 2000)


WINDOW_EDGE_SLICES = 6


def commit():
    # Frames of two slices. The second frame's set is written while the first runs, with a slice
    # start in the middle of the writes, then committed; writes after the commit belong to a
    # later frame.
    # The display geometry and both CTRL enables change among the first writes, before slice 1
    # starts, so a slice that took them would differ: layer 1 of the first frame is minified
    # two to one vertically, which takes two taps only with anisotropy on. Layer 1 is turned off
    # there and on again before the commit.
    # In the second frame layer 1 is narrower and turned half round, so it lies behind the
    # viewer and none of its points is valid. Its strips keep the window origins of the first
    # frame, and the four right ones lie past the new width until the prefetcher clamps them.
    layer0, _ = workload_layers()
    layer1 = Layer(LAYER1_BASE, 7744, 1920, 1920, unit_projection(967.75, 2215.5, 1.0, 2.0))
    first = config(layer0, layer1, active_lines=16)
    behind = transform(((-FOCAL * 0.95, 0, -960.5), (0, FOCAL, -1104.75), (0, 0, -1)))
    second = (Layer(0x0080_0000, 8320, 1792, 1800, unit_projection(900.25, 940.5, 0.9, 0.97)),
              Layer(0x0300_0000, 7680, 1024, 1700, behind))
    later = Layer(0x0500_0000, 4096, 1024, 1024, unit_projection(500.0, 500.0, 0.5, 0.5))
    updates = [(CTRL, CTRL_ENABLE), (DISPLAY_CX, 952), (DISPLAY_CY, 968), (FOCAL_WORD, 1040)]
    updates += [(block + offset, value) for block, layer in zip(LAYER_BLOCK, second)
                for offset, value in layer_words(layer).items()]
    updates.append((CTRL, CTRL_ENABLE | CTRL_LAYER1))
    updates.append((COMMIT, 1))
    later_words = layer_words(later)
    for block, offset in ((0, TRANSFORM), (1, BASE_LO), (0, TRANSFORM + 8)):
        updates.append((LAYER_BLOCK[block] + offset, later_words[offset]))
    updates += [(FOCAL_WORD, 1000), (CTRL, CTRL_ENABLE | CTRL_ANISO)]

    registers = LayerRegisters()
    registers.write(CTRL, first.ctrl())
    for address, data in first.register_writes():
        registers.write(address, data)
    frames = [frame_config(first, registers)]
    for address, data in updates:
        registers.write(address, data)
    frames.append(frame_config(first, registers))
    assert frames[0] == first
    assert frames[1].layers == second and (frames[1].layer1, frames[1].aniso) == (True, False)
    assert (frames[1].display_cx, frames[1].display_cy, frames[1].focal) == (952, 968, 1040)

    poses = [pose(yaw=0.2 + 0.04 * s, pitch=-0.15 - 0.02 * s, time=slice_time(s)) for s in range(4)]
    return Case(first, poses, 1000, updates=updates, frames=frames)


TALL_LINES = 2064


def tall_layer():
    # 0.45 source rows per output row keeps the 2,064 rows of the frame inside 940 source rows
    return Layer(LAYER0_BASE, 8192, 1920, 960, unit_projection(963.5, 440.25, 1.0, 0.45))


def frames_of(active_lines, compare):
    """A frame of active_lines rows and slice 0 of the next, with the last slices of the frame
    and that slice 0 compared. The lines are as short as the bench allows, so the slices run
    back to back."""
    frame = config(tall_layer(), workload_layers()[1], aniso=False, layer1_enabled=False,
                   active_lines=active_lines)
    slices = active_lines // 8 + 1
    poses = [pose(time=slice_time(s)) for s in range(slices)]
    return Case(frame, poses, 16, frames=[frame, frame], compare_from=slices - 1 - compare)


def tall():
    # Slices 256 and 257 take grid rows 2,048 to 2,064, past what an 8-bit slice index reaches
    return frames_of(TALL_LINES, 3)


def rows1024():
    # A frame of 128 slices, whose index wraps after slice 127
    return frames_of(1024, 2)


YAW_STEP_SLICES = 9


def yaw_step():
    # The pose turns between +16 and -16 degrees of yaw at every slice, so a strip's origin
    # moves by about 620 texels from one grid to the next, and rows that one slice fetches
    # pair in a quad with rows that the slice before fetched. DISPLAY_CY 40 puts the view
    # centre among the slices' rows, so the yaw tilts their rows little. Which grid a request
    # takes depends on its timing, so the bench compares every row's origin with the model's.
    layer0 = Layer(LAYER0_BASE, 8192, 2048, 1200, unit_projection(1027.5, 60.25, 1.0, 0.5))
    layer1 = Layer(LAYER1_BASE, 8448, 2048, 1200, unit_projection(1017.75, 65.5, 1.0, 0.5))
    frame = replace(config(layer0, layer1, aniso=False), display_cy=40)
    poses = [pose(yaw=16.0 if s % 2 == 0 else -16.0, time=slice_time(s))
             for s in range(YAW_STEP_SLICES)]
    return Case(frame, poses, 1000, observed_origins=True)


CASES = {
    "workload": workload,
    "aniso": aniso,
    "aniso_mirrored": aniso_mirrored,
    "roll10": lambda: roll(1.0, 3, 1200),
    "roll15": lambda: roll(1.5, 2, 1500),
    "lastrows": lastrows,
    "limits": limits,
    "overrun": lambda: workload(2, 300),
    "boundary": boundary,
    "commit": commit,
    "horizon": horizon,
    "window_edge": window_edge,
    "tall": tall,
    "rows1024": rows1024,
    "yaw_step": yaw_step,
}


def check(name, case, result):
    """The bench compares the stream, so it must not depend on request timing."""
    if result.timing_dependent_taps:
        raise SystemExit(f"{name}: {result.timing_dependent_taps} taps depend on request timing")
    if result.uncertain_error_fetches:
        raise SystemExit(f"{name}: the error beat lies in a row that may not be fetched")
    if case.error_address and not result.counters.axi_errors:
        raise SystemExit(f"{name}: no fetched row holds the error address")
    for fetch in result.fetches:
        if fetch.error_beat is not None and fetch.x0_low != fetch.x0_high:
            raise SystemExit(f"{name}: the error beat moves with the origin of its row")


def compared_beats(case, result):
    return result.beats[SLICE_BEATS * case.compare_from:]


def fetched_rows(case, result):
    """Byte address of every row the model fetches, when the bench compares them."""
    if not case.observed_origins:
        return []
    return sorted(fetch.address for fetch in result.fetches)


def write_case(folder, case, result):
    folder.mkdir(parents=True, exist_ok=True)
    writes = case.config.register_writes()
    with open(folder / "regs.hex", "w") as out:
        for address, data in writes:
            out.write(f"{address:02x}{data:08x}\n")
    if case.updates:
        with open(folder / "update.hex", "w") as out:
            for address, data in case.updates:
                out.write(f"{address:02x}{data:08x}\n")
    with open(folder / "poses.hex", "w") as out:
        for slice_pose in case.poses:
            out.write(f"{slice_pose.word():032x}\n")
    with open(folder / "beats.hex", "w") as out:
        for end_of_slice, end_of_line, data in compared_beats(case, result):
            out.write(f"{2 * end_of_slice + end_of_line:01x}{data:064x}\n")
    rows = fetched_rows(case, result)
    if rows:
        with open(folder / "fetches.hex", "w") as out:
            for address in rows:
                out.write(f"{address:010x}\n")
    counters = result.counters
    meta = [len(writes), len(case.poses), len(compared_beats(case, result)),
            counters.window_clamps, counters.row_clamps, counters.axi_errors, case.config.ctrl(),
            case.line_period, case.error_address, len(case.updates)]
    if case.compare_from or rows:
        meta += [case.compare_from, len(rows)]
    with open(folder / "meta.hex", "w") as out:
        for value in meta:
            out.write(f"{value:08x}\n")


def generate(name):
    case = CASES[name]()
    if case.frames:
        slices = case.config.active_lines // 8
        frames = [(frame, case.poses[slices * k:slices * (k + 1)])
                  for k, frame in enumerate(case.frames)]
        result = run_frames(frames, error_address=case.error_address or None,
                            observed_origins=case.observed_origins)
    else:
        result = run(case.config, case.poses, error_address=case.error_address or None,
                     observed_origins=case.observed_origins)
    check(name, case, result)
    return case, result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, default=REPOSITORY / "tests" / "cases")
    parser.add_argument("names", nargs="*", default=list(CASES))
    arguments = parser.parse_args()
    for name in arguments.names:
        case, result = generate(name)
        write_case(arguments.out / name, case, result)
        counters = result.counters
        print(f"{name}: {len(case.poses)} slices, {len(compared_beats(case, result))} beats, "
              f"window clamps {counters.window_clamps}, row clamps {counters.row_clamps}, "
              f"AXI errors {counters.axi_errors}")


if __name__ == "__main__":
    main()
