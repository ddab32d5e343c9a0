"""The case files are current, and every case exercises what it is named for."""

from dataclasses import replace
from pathlib import Path

import numpy as np
import pytest

import gen_cases
from slc_model import frame as frame_module
from slc_model import grid as grid_module
from slc_model import prefetch
from slc_model.frame import strip_points
from slc_model.grid import grid, grid_rows
from slc_model import run, sample
from slc_model.frame import run_frames
from slc_model.source import texel_array
from slc_model.registers import COMMIT, CTRL, CTRL_ANISO, CTRL_LAYER1, DISPLAY_CX, DISPLAY_CY, FOCAL
from slc_model.transform import rotation, warp
from slc_model.walker import row_range

CASES = Path(__file__).resolve().parents[1] / "cases"


@pytest.fixture(scope="module")
def generated():
    return {name: gen_cases.generate(name) for name in gen_cases.CASES}


@pytest.mark.parametrize("name", list(gen_cases.CASES))
def test_files_are_current(name, generated, tmp_path):
    case, result = generated[name]
    gen_cases.write_case(tmp_path, case, result)
    parts = ["regs", "poses", "beats", "meta"] + (["update"] if case.updates else [])
    parts += ["fetches"] if case.observed_origins else []
    for part in parts:
        written = (tmp_path / f"{part}.hex").read_text()
        # compared outside the assert, whose report would diff the whole files
        current = (CASES / name / f"{part}.hex").read_text() == written
        assert current, (name, part)


@pytest.mark.parametrize("name", list(gen_cases.CASES))
def test_meta_and_registers(name, generated):
    case, result = generated[name]
    writes = case.config.register_writes()
    assert CTRL not in [address for address, _ in writes]
    assert len(result.beats) == 1920 * len(case.poses)
    assert sum(eos for eos, _, _ in result.beats) == len(case.poses)
    assert sum(eol for _, eol, _ in result.beats) == 8 * len(case.poses)
    # slice 0 becomes due at the frame start, and the writes end with a commit
    gap = gen_cases.BOUNDARY_FRAME_GAP if name == "boundary" else gen_cases.FRAME_GAP
    assert (case.config.lead, case.config.frame_gap) == (gen_cases.LEAD, gap)
    assert writes[-1] == (COMMIT, 1)
    bases = [layer.base for layer in case.config.layers]
    assert all(base % 32 == 0 for base in bases) and bases[0] != bases[1]


def grid_points(case, s, layer):
    h = warp(case.config.layers[layer].transform, rotation(case.poses[s]))
    return grid(h, s, case.config)


def test_workload(generated):
    case, result = generated["workload"]
    assert len(case.poses) == 4 and case.line_period == 1000
    assert case.config.layer1 and case.config.aniso
    assert len({(p.w, p.x, p.y, p.z) for p in case.poses}) == 4
    assert (result.counters.window_clamps, result.counters.row_clamps) == (0, 0)
    assert result.tap_counts[0][1] and result.tap_counts[1][1]


def test_overrun_repeats_the_workload(generated):
    case, result = generated["overrun"]
    workload = generated["workload"][1]
    assert case.line_period == 300
    assert result.beats == workload.beats[:len(result.beats)]


def test_boundary(generated):
    case, result = generated["boundary"]
    first, second = case.frames
    assert first == second and first.active_lines == 16 and case.line_period == 300
    # the second frame repeats the first
    assert result.beats[:2 * 1920] == result.beats[2 * 1920:]
    # slice 1 of each frame wants rows that slice 0 released: some output rows want only
    # released rows, others reach past the lowest resident row
    clamped = [r for r in result.rows if r.clamped]
    assert {r.slice_index for r in clamped} == {1}
    assert result.counters.row_clamps == len(clamped) > 0
    half = len(clamped) // 2
    assert clamped[:half] == clamped[half:]
    below = 0
    for r in clamped[:half]:
        _, v, ok = grid_points(case, 1, r.layer)
        _, wanted, _ = row_range(strip_points(v), strip_points(ok), 8 + r.row,
                                 case.config.layers[r.layer].height)
        below += int(wanted[r.strip]) < r.qmin
    assert 0 < below < half
    assert result.counters.window_clamps == 0


def test_aniso(generated):
    case, result = generated["aniso"]
    assert not case.config.layer1 and result.tap_counts[1][1] == 0
    assert all(result.tap_counts[0][n] > 0 for n in (2, 3, 4))
    for s in range(len(case.poses)):
        u, _, ok = grid_points(case, s, 0)
        for p in range(8):
            strip = u[:, 15 * p:15 * p + 16]
            assert ok[:, 15 * p:15 * p + 16].all()
            assert strip.max() - strip.min() <= 248 * 256


def tap_counts(case, s, layer):
    """[strip] sets of the tap counts of slice s's valid samples."""
    u, v, ok = (strip_points(a) for a in grid_points(case, s, layer))
    fy = (8 * (s & 1) + np.arange(8, dtype=np.int64))[:, None, None]
    column = np.arange(240, dtype=np.int64)
    _, dudx, dudy = sample.interpolate(u, fy, column & 15, column >> 4)
    _, dvdx, dvdy = sample.interpolate(v, fy, column & 15, column >> 4)
    valid = sample.sample_valid(ok, fy, column >> 4)
    n, _, _ = sample.anisotropy(dudx, dvdx, dudy, dvdy, case.config.aniso)
    return [set(n[:, p, :][valid[:, p, :]].tolist()) for p in range(8)]


def test_aniso_mirrored(generated):
    # with aniso, every strip at the edges and in the middle meets more than one tap count
    case, result = generated["aniso_mirrored"]
    assert not case.config.layer1 and result.tap_counts[1][1] == 0
    for s in range(len(case.poses)):
        mirrored = tap_counts(case, s, 0)
        assert 4 in mirrored[3] and mirrored[7] == {3}
        plain = tap_counts(generated["aniso"][0], s, 0)
        assert 4 not in plain[3] and 3 not in plain[7]
    assert (result.counters.window_clamps, result.counters.row_clamps) == (0, 0)


def test_rolls(generated):
    _, roll10 = generated["roll10"]
    assert (roll10.counters.window_clamps, roll10.counters.row_clamps) == (0, 0)
    assert max(row.needed for row in roll10.rows) <= 8
    _, roll15 = generated["roll15"]
    assert roll15.counters.row_clamps == sum(row.needed > 8 for row in roll15.rows) > 0


def test_lastrows(generated):
    case, result = generated["lastrows"]
    for layer in (0, 1):
        _, v, _ = grid_points(case, 0, layer)
        assert (v[0] < 0).all()
        height = case.config.layers[layer].height
        last = [r for r in result.rows if r.layer == layer and r.slice_index == 3]
        assert max(r.qmax for r in last) == height - 2
        assert max(f.row for f in result.fetches if f.layer == layer) == height - 1
        assert min(f.row for f in result.fetches if f.layer == layer) == 0


def test_limits(generated):
    case, result = generated["limits"]
    u, v, ok = grid_points(case, 0, 1)
    assert not ok[:, gen_cases.LIMIT_POINT:].any() and ok[:, :gen_cases.LIMIT_POINT].all()
    assert result.counters.window_clamps > 0
    assert result.counters.axi_errors == 1
    assert all(origins == result.origins[0] for origins in result.origins)
    assert np.any(np.abs(u[ok]) == 2**19 - 1)


def test_readme_table_matches(generated):
    lines = (CASES / "README.rst").read_text().splitlines()
    for name, (case, result) in generated.items():
        (line,) = [line for line in lines if line.split()[:1] == [name]]
        counters = result.counters
        expected = [name, len(case.poses), len(gen_cases.compared_beats(case, result)),
                    f"0x{case.config.ctrl():x}",
                    case.line_period, counters.window_clamps, counters.row_clamps,
                    counters.axi_errors]
        assert line.split()[:8] == [str(value) for value in expected]


def test_commit(generated):
    case, result = generated["commit"]
    first, second = case.frames
    assert case.config.active_lines == 16 and len(case.poses) == 4
    assert first.layers != second.layers
    assert all(a.base != b.base and a.transform != b.transform
               for a, b in zip(first.layers, second.layers))
    # the writes after the commit change live words that the second frame does not use
    commit_at = [address for address, _ in case.updates].index(COMMIT)
    assert 0 < commit_at < len(case.updates) - 1
    assert (result.counters.window_clamps, result.counters.row_clamps) == (0, 0)
    # layer 1 of the second frame lies behind the viewer, and its strips keep the first
    # frame's window origins, clamped to its narrower width as each row is requested
    for s in (0, 1):
        h = warp(second.layers[1].transform, rotation(case.poses[2 + s]))
        assert not grid(h, s, second)[2].any()
    limit = (second.layers[1].width - 256) & ~7
    kept = result.origins[1]
    fetched = {f.strip: f.x0 for f in result.fetches
               if f.layer == 1 and second.layers[1].contains(f.address)}
    assert fetched == {p: min(kept[p][1], limit) for p in range(8)}
    assert 0 < sum(kept[p][1] > limit for p in range(8)) < 8
    # the second frame's stream is not the first configuration's
    mixed = run(first, case.poses[2:])
    assert mixed.beats != result.beats[2 * 1920:]


def test_commit_settings(generated):
    case, result = generated["commit"]
    first, second = case.frames
    # The bench lets slice 1 of the first frame start after half the writes before the commit.
    # Every setting that the commit takes besides the layers changes among those writes, and
    # each one alone would change slice 1, so a slice that took it would be seen.
    commit_at = [address for address, _ in case.updates].index(COMMIT)
    early = dict(case.updates[:commit_at // 2])
    written = {"layer1": bool(early[CTRL] & CTRL_LAYER1), "aniso": bool(early[CTRL] & CTRL_ANISO),
               "display_cx": early[DISPLAY_CX], "display_cy": early[DISPLAY_CY],
               "focal": early[FOCAL]}
    slice1 = result.beats[1920:2 * 1920]
    for name, value in written.items():
        assert getattr(first, name) != value, name
        taken = run(replace(first, **{name: value}), case.poses[:2])
        assert taken.beats[1920:] != slice1, name
    # the second frame has the committed set, and not the writes after the commit
    assert (second.layer1, second.aniso) == (True, False)
    assert (second.display_cx, second.display_cy, second.focal) == (952, 968, 1040)
    assert dict(case.updates[commit_at:])[FOCAL] != second.focal


def test_horizon(generated):
    case, result = generated["horizon"]
    assert len(case.poses) == 2 and case.config.layer1
    for layer, first_lower in ((0, 61), (1, 31)):
        u, v, ok = grid_points(case, 0, layer)
        assert ok[1, first_lower:].all() and not ok[1, :first_lower].any()
        # the cell whose left lower point alone is invalid
        assert ok[0, first_lower - 1] and ok[0, first_lower]
    # layer 1's u falls to the right over its valid cells, so its slopes across are negative
    u, v, ok = grid_points(case, 0, 1)
    both = ok[0] & ok[1]
    cells = both[:-1] & both[1:]
    assert cells.any() and (np.diff(u[0])[cells] < 0).all()


def test_window_edge(generated, monkeypatch):
    # Taps past the upper edge of the even row's window and inside the odd row's, with a
    # zero fraction, below 1,024 texels: only an exact compare with each origin counts them
    case, _ = generated["window_edge"]
    row_clamp = sample.row_clamp
    window_clamp = sample.window_clamp
    rows = {}
    found = []

    def recorded_row_clamp(v, qmin, qmax):
        rows["y"], weight = row_clamp(v, qmin, qmax)
        return rows["y"], weight

    def recorded_window_clamp(u, width, x0a, x0b):
        clamp = window_clamp(u, width, x0a, x0b)
        even_row = rows["y"] % 2 == 0
        even = np.where(even_row, x0a, x0b)
        odd = np.where(even_row, x0b, x0a)
        ui = clamp[3]
        column = ui >> 8
        found.append(int(((even < odd) & (even + 256 < 1024) & (column >= even + 256)
                          & (column < odd + 256) & (ui & 255 == 0) & clamp[2]).sum()))
        return clamp

    monkeypatch.setattr(sample, "row_clamp", recorded_row_clamp)
    monkeypatch.setattr(sample, "window_clamp", recorded_window_clamp)
    result = run(case.config, case.poses)
    assert result.timing_dependent_taps == 0
    assert sum(found) > 0
    origins = [o[0][0] for o in result.origins]
    assert origins[0] < origins[2] < origins[4]


def slice_beats(result, s):
    return result.beats[1920 * s:1920 * (s + 1)]


def frames_of(case):
    slices = case.config.active_lines // 8
    return [(config, case.poses[slices * k:slices * (k + 1)]) for k, config in enumerate(case.frames)]


def test_tall(generated, monkeypatch):
    # Slices 256 and 257 take grid rows 2,048 and 2,064. With the slice index taken modulo 256
    # they would take the rows of slices 0 and 1, and the compared slices would differ.
    case, result = generated["tall"]
    assert case.config.active_lines == 2064 and not case.config.layer1
    assert len(case.poses) == 259 and case.compare_from == 255 and case.line_period == 16
    assert grid_rows(256) == grid_rows(257) == (2048, 2064)
    assert result.counters.row_clamps == 0
    # the next frame starts again from slice 0
    assert slice_beats(result, 258) == slice_beats(result, 0)

    rows = grid_module.grid_rows
    monkeypatch.setattr(grid_module, "grid_rows", lambda s: rows(s & 255))
    wrapped = run_frames(frames_of(case))
    assert slice_beats(wrapped, 255) == slice_beats(result, 255)
    for s in (256, 257):
        assert slice_beats(wrapped, s) != slice_beats(result, s)
    assert wrapped.counters.row_clamps > 0


def test_rows1024(generated):
    case, result = generated["rows1024"]
    assert case.config.layers == generated["tall"][0].config.layers
    assert case.config.active_lines == 1024 and len(case.poses) == 129
    assert case.compare_from == 126
    assert slice_beats(result, 128) == slice_beats(result, 0)
    tall = generated["tall"][1]
    assert slice_beats(result, 127) == slice_beats(tall, 127)


def old_quads(monkeypatch):
    """No step limit between a pair's rows, and quad texels read modulo 256 in each row's slot."""
    def free(x0, previous):
        return x0

    def ring_texels(frame, l, strip, x, y):
        x0 = frame.x0_chosen[l][strip, y]
        return texel_array(l, x0 + ((x - x0) & 255), y)

    monkeypatch.setattr(prefetch, "chain_origin", free)
    monkeypatch.setattr(frame_module, "chain_origin", free)
    monkeypatch.setattr(frame_module.Frame, "ring_texels", ring_texels)


def differing_pixels(a, b):
    count = 0
    for (_, _, x), (_, _, y) in zip(a.beats, b.beats):
        count += sum(((x ^ y) >> (32 * p)) & 0xFFFFFFFF != 0 for p in range(8))
    return count


def test_yaw_step(generated, monkeypatch):
    case, result = generated["yaw_step"]
    assert case.observed_origins and case.line_period == 1000
    assert [layer.width for layer in case.config.layers] == [2048, 2048]
    assert {(p.y > 0) for p in case.poses[0::2]} == {True}
    assert {(p.y < 0) for p in case.poses[1::2]} == {True}
    # a pair's consecutive rows lie at most 248 texels apart, though the grids of consecutive
    # slices put its origins further apart
    steps = [abs(f.x0 - f.previous.x0) for f in result.fetches if f.previous is not None]
    wanted = [abs(result.origins[f.grid_slice][f.strip][f.layer] - f.previous.x0)
              for f in result.fetches if f.previous is not None]
    assert max(steps) == 248 and max(wanted) > 600
    assert sum(w > 255 for w in wanted) > 100
    # the window of every tap holds two texels
    spans = []
    window_clamp = sample.window_clamp

    def recorded(u, width, x0a, x0b):
        known = (x0a >= 0) & (x0b >= 0)
        spans.append(int((np.minimum(x0a, x0b) + 255 - np.maximum(x0a, x0b))[known].min()))
        return window_clamp(u, width, x0a, x0b)

    monkeypatch.setattr(sample, "window_clamp", recorded)
    checked = run(case.config, case.poses, observed_origins=True)
    assert checked.beats == result.beats
    assert min(spans) >= 7
    # which grid a row takes depends on the time of its request, unless the bench observes it
    assert run(case.config, case.poses, filtering=False).timing_dependent_taps > 0
    # without the step limit some windows hold no texel, and quads read modulo 256 texels in
    # each row's slot give other pixels
    spans.clear()
    old_quads(monkeypatch)
    old = run(case.config, case.poses, observed_origins=True)
    assert min(spans) < 0
    assert differing_pixels(old, result) > 10000
