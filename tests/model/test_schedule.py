"""Slice sequence: dues at the frame start and at line edges, register changes in mid-frame, starts."""

from slc_model.schedule import due_slices, frame_starts, slice_starts

LINE = 1000
# Slice 0 of a frame also fetches the first rows, so it runs longer (bench run workload)
FIRST_LENGTH = 6900
LENGTH = 5300


def length(s):
    return FIRST_LENGTH if s == 0 else LENGTH


def frames(line_counts, blanking, start=1000, lines_before=4):
    """Edges of a display: lines_before lines of a frame in progress, then one frame per entry of
    line_counts, each after a blanking of the given cycles (the first edge of a frame comes
    blanking cycles after the last edge of the one before). Returns the edges, the edge of
    line 0 of each frame and a cycle one line after the last edge, before the next frame start."""
    edges = [start + LINE * k for k in range(lines_before)]
    line0 = []
    for count in line_counts:
        first = edges[-1] + blanking
        line0.append(first)
        edges += [first + LINE * k for k in range(count)]
    return edges, line0, edges[-1] + LINE


def by_frame(runs, starts):
    """Slices that start in each frame, by the frame start before their start."""
    result = [[] for _ in starts]
    for run in runs:
        frame = max(k for k, start in enumerate(starts) if start <= run.start)
        result[frame].append(run.slice)
    return result


def test_a_line_0_edge_one_cycle_after_the_frame_start_gives_slice_1_a_cycle_later():
    gap = 1100
    edges, line0, end = frames([16] * 5, gap + 3)
    starts = frame_starts(edges, gap, end)
    assert [line - start for line, start in zip(line0, starts)] == [1] * 5
    due = due_slices(edges, gap, 8, 16, end)
    assert due == [due for start in starts for due in ((start + 1, 0), (start + 3, 1))]

    runs, dropped = slice_starts(due, starts, length)
    assert not dropped
    assert by_frame(runs, starts) == [[0, 1]] * 5
    for first, second in zip(runs[::2], runs[1::2]):
        assert not first.overrun and first.start == first.due + 2
        assert second.overrun and second.start == first.start + FIRST_LENGTH + 2


def test_lead_raised_in_mid_frame_makes_the_passed_slice_due_at_once():
    gap = 2000
    edges, line0, end = frames([32, 32], gap + 3 + 8 * LINE)
    starts = frame_starts(edges, gap, end)
    write = line0[0] + 3 * LINE + 40
    due = due_slices(edges, gap, 0, 32, end, writes=[(write, "lead", 8)])
    # LEAD 0 until the write: slice 0 at line 0, then slice 1 as the write acts
    assert due[:4] == [(line0[0] + 1, 0), (write + 1, 1), (line0[0] + 8 * LINE + 1, 2),
                       (line0[0] + 16 * LINE + 1, 3)]
    assert due[4:] == [(starts[1] + 1, 0), (line0[1] + 1, 1), (line0[1] + 8 * LINE + 1, 2),
                       (line0[1] + 16 * LINE + 1, 3)]

    runs, dropped = slice_starts(due, starts, length)
    assert not dropped
    assert by_frame(runs, starts) == [[0, 1, 2, 3], [0, 1, 2, 3]]
    assert [run.overrun for run in runs] == [False, True, True, True, False, False, False, False]
    assert runs[1].start == runs[0].start + FIRST_LENGTH + 2


def test_lead_lowered_in_mid_frame_waits_for_the_later_line():
    gap = 2000
    edges, line0, end = frames([32], gap + 3 + 8 * LINE)
    write = line0[0] + 3 * LINE + 40
    due = due_slices(edges, gap, 8, 32, end, writes=[(write, "lead", 0)])
    assert [s for _, s in due] == [0, 1, 2, 3]
    assert due[2] == (line0[0] + 16 * LINE + 1, 2)


def test_active_lines_lowered_in_mid_frame_ends_the_frame_at_the_new_slice_count():
    gap = 2000
    edges, line0, end = frames([32, 16, 16, 16], gap + 3 + 8 * LINE)
    starts = frame_starts(edges, gap, end)
    write = line0[0] + 10 * LINE + 40
    due = due_slices(edges, gap, 8, 32, end, writes=[(write, "active_lines", 16)])
    assert due[:3] == [(starts[0] + 1, 0), (line0[0] + 1, 1), (line0[0] + 8 * LINE + 1, 2)]
    assert [s for _, s in due] == [0, 1, 2] + [0, 1] * 3

    runs, dropped = slice_starts(due, starts, length)
    assert not dropped
    assert by_frame(runs, starts) == [[0, 1, 2], [0, 1], [0, 1], [0, 1]]


def test_the_frame_start_drops_slices_that_wait_and_lets_the_running_one_finish():
    # Lines 400 cycles apart: every slice after slice 0 is due while another runs, and a frame
    # is shorter than its four slices
    gap = 2000
    line = 400
    edges = [1000 + line * k for k in range(4)]
    for _ in range(2):
        edges += [edges[-1] + gap + 3 + line * k for k in range(32)]
    end = edges[-1] + gap + 10
    starts = frame_starts(edges, gap, end)
    due = due_slices(edges, gap, 8, 32, end)
    assert [s for _, s in due] == [0, 1, 2, 3, 0, 1, 2, 3, 0]

    runs, dropped = slice_starts(due, starts, length)
    # Frame 1's slice 2 runs into frame 2, whose start drops slice 3; frame 2's slice 1 runs
    # into frame 3, whose start drops slices 2 and 3
    assert [run.slice for run in runs] == [0, 1, 2, 0, 1, 0]
    assert [s for _, s in dropped] == [3, 2, 3]
    assert [run.overrun for run in runs] == [False] + [True] * 5
    assert runs[3].start == runs[2].start + LENGTH + 2


def test_dues_at_the_frame_start_then_the_line_0_edge_stay_two_cycles_apart():
    gap = 1100
    edges, line0, end = frames([32], gap + 3)
    start = frame_starts(edges, gap, end)[0]
    # LEAD 16: slices 0 and 1 lie before line 0, and slice 2 is due at the edge one cycle later
    due = due_slices(edges, gap, 16, 32, end)
    assert due[:3] == [(start + 1, 0), (start + 3, 1), (start + 5, 2)]
    assert due[3] == (line0[0] + 8 * LINE + 1, 3)


def test_a_frame_longer_than_its_slices_makes_no_slice_due_twice():
    gap = 2000
    edges, line0, end = frames([40, 40], gap + 3 + 8 * LINE)
    due = due_slices(edges, gap, 8, 16, end)
    assert [s for _, s in due] == [0, 1, 0, 1]


def test_the_scheduling_runs_streams_are_the_workloads_slices_in_frame_order():
    # The bench's tests sched_adjacent, sched_lead and sched_lines expect the workload case's
    # slices arranged into frames of 2, 4 and 4 then 3 then 2 slices
    from dataclasses import replace

    import gen_cases
    from slc_model.frame import run_frames

    case = gen_cases.workload()
    whole = run_frames([(case.config, case.poses)]).beats
    for lines, counts in (((16, 16, 16), (2, 2, 2)), ((32, 32), (4, 4)), ((32, 32, 16), (4, 3, 2))):
        frames = [(replace(case.config, active_lines=active), case.poses[:count])
                  for active, count in zip(lines, counts)]
        result = run_frames(frames)
        order = [s for count in counts for s in range(count)]
        assert result.beats == [beat for s in order for beat in whole[1920 * s:1920 * (s + 1)]]
        assert (result.counters.window_clamps, result.counters.row_clamps) == (0, 0)
