# Feedback capture model

import math
from dataclasses import dataclass

import numpy as np

UPDATE_PAIRS = 1024
CHECK_PAIRS = 260
CAPTURE_TIMEOUT = 16384
QUIET_CYCLES = 1024
OUTPUT_LATENCY = 13
SAMPLE_PERIOD_NS = 1000.0 / 122.88

REASON_GAP = 7
REASON_TIMEOUT = 8


@dataclass
class Capture:
    reason: int
    detail: int
    z_first: int
    y_first: int
    count: int

    def z_indices(self):
        return np.arange(self.z_first, self.z_first + self.count)

    def y_indices(self):
        return np.arange(self.y_first, self.y_first + self.count)


def fifo_entries(valid):
    """FIFO writes of a fb_valid sequence, one value per fb_clk cycle.

    Returns the fb_clk cycle of each write and its gap flag. The flag is set
    when fb_valid was low in a cycle since the previous write (or since
    reset, for the first write).
    """
    cycles = []
    gaps = []
    gap = False
    for cycle, present in enumerate(valid):
        if present:
            cycles.append(cycle)
            gaps.append(gap)
            gap = False
        else:
            gap = True
    return np.array(cycles, dtype=np.int64), np.array(gaps, dtype=bool)


def find_first(times, earliest):
    for index, time in enumerate(times):
        if time >= earliest:
            return index
    return None


def pair(z_times, pop_times, gaps, fb_phase, fb_align, start,
         count=UPDATE_PAIRS, command=None, timeout=CAPTURE_TIMEOUT, complete=False):
    """Pairing rule of one capture.

    z_times are the core cycles at which the samples of the probe under
    update are in the output register, pop_times the core cycles at which
    feedback entries leave the FIFO and gaps their gap flags. start is the
    cycle in which the capture starts (after the quiet wait) and command the
    cycle of the command, which defaults to start - QUIET_CYCLES.

    z(0) is the first sample in the output register at or after start. The
    first entry that leaves at least fb_phase cycles after z(0) is entry
    number 0 of the count, and y(0) is entry number fb_align.

    With complete set, the lists hold everything that ever arrives, so a
    stream that runs out ends in the timeout. Otherwise running out before
    the outcome is known raises ValueError.
    """
    if command is None:
        command = start - QUIET_CYCLES
    deadline = command + timeout

    # Anchor both streams to z(0)
    z_first = find_first(z_times, start)
    counted = None if z_first is None else find_first(pop_times, z_times[z_first] + fb_phase)
    if counted is None:
        if complete:
            return Capture(REASON_TIMEOUT, 0, z_first, None, count)
        raise ValueError("streams end before the phase point")
    y_first = counted + fb_align

    # Walk the pairs in time order
    for n in range(count):
        z_index = z_first + n
        y_index = y_first + n
        z_time = z_times[z_index] if z_index < len(z_times) else None
        y_time = pop_times[y_index] if y_index < len(pop_times) else None
        if y_time is not None and n > 0 and gaps[y_index] and y_time < deadline:
            return Capture(REASON_GAP, n, z_first, y_first, count)
        known = [time for time in (z_time, y_time) if time is not None]
        if any(time >= deadline for time in known):
            return Capture(REASON_TIMEOUT, n, z_first, y_first, count)
        if len(known) < 2:
            if complete:
                return Capture(REASON_TIMEOUT, n, z_first, y_first, count)
            raise ValueError("streams end before the capture is decided")
    return Capture(0, 0, z_first, y_first, count)


def output_times(first_ns, count, period_ns=SAMPLE_PERIOD_NS):
    """Output register cycles of a probe whose input arrives every period_ns.

    Each input is taken at the first core edge at or after its arrival and
    leaves OUTPUT_LATENCY cycles later.
    """
    return np.array([math.ceil(first_ns + n * period_ns) + OUTPUT_LATENCY
                     for n in range(count)], dtype=np.int64)


def pop_times(edges_ns, sync_cycles=3, window_ns=0.1, rng=None):
    """Core cycles at which FIFO entries written at fb_clk edges leave.

    The write pointer is taken by the first core edge at least window_ns
    after the fb_clk edge. Inside the window the synchronizer may resolve
    either way, and rng picks the outcome (always late without rng). The
    entry leaves sync_cycles later.
    """
    times = []
    for edge in edges_ns:
        first = math.ceil(edge)
        if first - edge < window_ns:
            late = True if rng is None else bool(rng.integers(2))
            first += 1 if late else 0
        times.append(first + sync_cycles)
    return np.array(times, dtype=np.int64)
