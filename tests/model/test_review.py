"""Design review checks over a full frame of 1,920 lines (coordinates only, no filtering)."""

import pytest

import gen_cases
from gen_cases import pose
from slc_model import Layer, run
from slc_model.prefetch import ROW_BYTES

SLICES = 240
SLICE_SECONDS = 1 / 90 / SLICES


def full_frame_config():
    layers = (Layer(gen_cases.LAYER0_BASE, 8192, 1920, 1920),
              Layer(gen_cases.LAYER1_BASE, 7744, 1920, 1920))
    return gen_cases.config(*layers)


def yaw_poses(degrees_per_second):
    return [pose(yaw=degrees_per_second * SLICE_SECONDS * s) for s in range(SLICES)]


@pytest.mark.parametrize("poses", [
    pytest.param([pose(roll=0.5)] * SLICES, id="roll+0.5"),
    pytest.param([pose(roll=-0.5)] * SLICES, id="roll-0.5"),
    pytest.param(yaw_poses(60), id="yaw+60"),
    pytest.param(yaw_poses(-60), id="yaw-60"),
])
def test_no_window_clamps_in_normal_motion(poses):
    result = run(full_frame_config(), poses, filtering=False)
    assert result.counters.row_clamps == 0
    assert (result.counters.window_clamps, result.window_clamps_any_timing) == (0, 0)


def test_one_degree_roll_needs_at_most_eight_rows():
    result = run(full_frame_config(), [pose(roll=1.0)] * SLICES, filtering=False)
    assert len(result.rows) == SLICES * 8 * 8 * 2
    assert max(row.needed for row in result.rows) <= 8
    assert result.counters.row_clamps == 0


def test_beyond_range_roll_counts_row_clamps():
    result = run(full_frame_config(), [pose(roll=1.5)] * SLICES, filtering=False)
    over = sum(row.needed > 8 for row in result.rows)
    assert over > 0
    assert result.counters.row_clamps == over


def test_fetches_stay_inside_the_layer_buffers():
    case = gen_cases.lastrows()
    result = run(case.config, [case.poses[0]] * SLICES, filtering=False)
    assert result.rows[-1].slice_index == SLICES - 1
    for layer, geometry in enumerate(case.config.layers):
        fetches = [f for f in result.fetches if f.layer == layer]
        assert {f.row for f in fetches} == set(range(geometry.height))
        for fetch in fetches:
            assert geometry.contains(fetch.address)
            assert geometry.contains(fetch.address + ROW_BYTES - 1)
            assert fetch.address + ROW_BYTES <= geometry.base + (fetch.row + 1) * geometry.stride
