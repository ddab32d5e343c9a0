"""Frame starts, due slices and slice starts, in clk cycles after the toggle's synchronizer."""

from dataclasses import dataclass

LAST_LINE = 4095


def frame_starts(edges, frame_gap, end):
    """Cycles of the frame starts: frame_gap + 2 cycles after an edge with no edge in between."""
    starts = []
    for k, edge in enumerate(edges):
        start = edge + frame_gap + 2
        following = edges[k + 1] if k + 1 < len(edges) else end
        if start < following:
            starts.append(start)
    return starts


def due_slices(edges, frame_gap, lead, active_lines, end, writes=()):
    """(cycle, slice) of every slice that becomes due before end, from enable on.

    edges are the cycles at which the synchronized toggle changes, rising. Lines count from 0 at
    the first edge after a frame start, and the counter stands below 0 from the frame start to
    that edge. Each frame start begins the slices at 0 again. Slice s becomes due, in order and
    once a frame, when the counter has reached 8s - lead and s is below active_lines / 8. A
    change that makes it so at cycle c (frame start, edge or write) makes the slice due at c + 1,
    and a due comes at least two cycles after the one before it. No slice becomes due before the
    first frame start.

    writes are (cycle, name, value) with name "lead" or "active_lines": the register value that
    the scheduler uses from that cycle on.
    """
    events = sorted([(start, 0, "start", None) for start in frame_starts(edges, frame_gap, end)]
                    + [(edge, 1, "edge", None) for edge in edges if edge < end]
                    + [(cycle, 2, name, value) for cycle, name, value in writes if cycle < end])
    due = []
    found = False
    line = -1
    index = 0
    last = None
    for k, (cycle, _, kind, value) in enumerate(events):
        if kind == "start":
            found = True
            line = -1
            index = 0
        elif kind == "edge":
            if found:
                line = min(line + 1, LAST_LINE)
        elif kind == "lead":
            lead = value
        else:
            active_lines = value
        if not found:
            continue

        # Dues up to the next event, which acts from the cycle after it
        latest = events[k + 1][0] if k + 1 < len(events) else end - 1
        at = cycle + 1 if last is None else max(cycle + 1, last + 2)
        while index < active_lines // 8 and 8 * index - lead <= line and at <= latest:
            due.append((at, index))
            last = at
            index += 1
            at += 2
    return due


@dataclass
class SliceRun:
    slice: int
    due: int
    start: int
    overrun: bool


def slice_starts(due, starts, length):
    """Slices that start, and the dues dropped, from due_slices and frame_starts.

    A slice's start is its latch. A slice that becomes due at cycle d while none runs or waits
    starts at d + 2. One that becomes due while another runs (up to the cycle after its last beat
    is accepted) or waits counts an overrun, and waits: it starts two cycles after the running
    slice's last beat is accepted. length(slice) is the cycles from a slice's start to that
    beat. A frame start drops the slices that are due and have not started, and a running slice
    finishes. Returns the runs in order and the (cycle, slice) dues dropped.
    """
    events = sorted([(cycle, 0, None) for cycle in starts] + [(cycle, 1, s) for cycle, s in due])
    runs = []
    dropped = []
    waiting = []
    last_beat = None

    def start_waiting(before):
        nonlocal last_beat
        while waiting and last_beat + 2 <= before:
            at, s = waiting.pop(0)
            runs.append(SliceRun(s, at, last_beat + 2, True))
            last_beat += 2 + length(s)

    for cycle, kind, s in events:
        if last_beat is not None:
            start_waiting(cycle)
        if kind == 0:
            dropped += waiting
            waiting = []
        elif waiting or (last_beat is not None and cycle <= last_beat + 1):
            waiting.append((cycle, s))
        else:
            runs.append(SliceRun(s, cycle, cycle + 2, False))
            last_beat = cycle + 2 + length(s)
    if waiting:
        start_waiting(float("inf"))
    return runs, dropped
