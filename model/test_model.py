# Reference model tests

import numpy as np
import pytest

from amplifier import amplify, gaussian
from capture import (SAMPLE_PERIOD_NS, fifo_entries, output_times, pair, pop_times)
from coef_sets import SET_ACTIVE, SET_LAST_GOOD, SET_SHADOW, CoefficientSets
from correlation import (alignment_check, correlation_sums, read_sums, sums_memory,
                         triangle_index)
from forward import (IDENTITY_SET, ForwardPath, basis, cubic, magnitude, pack_coef,
                     pack_sample, predistort, unpack_coef, unpack_sample)
from update import Registers, Stream, align_check, capture_pairs, run_update, update
import gen_cases


def complex_list(i, q):
    return [complex(int(a), int(b)) for a, b in zip(i, q)]


def outputs(i, q, coefs):
    z_i, z_q = predistort(i, q, coefs)
    return z_i.tolist(), z_q.tolist()


# Basis terms

def test_basis_hand_values():
    # (32767^2 + 2^14) >> 15 = 32766, (32767 * 32766 + 2^14) >> 15 = 32765
    assert magnitude(32767, 0) == 32766
    assert cubic(32767, 0) == (32765, 0)

    # Full-scale corner saturates the magnitude at 32767
    assert magnitude(-32768, -32768) == 32767
    assert cubic(-32768, -32768) == (-32767, -32767)

    # 0.5 + 0.5j has |x|^2 = 0.5 and cubic 0.25 + 0.25j
    assert magnitude(16384, 16384) == 16384
    assert cubic(16384, 16384) == (8192, 8192)

    # 20000^2 = 400000000 gives m = 12207, and 20000 * 12207 / 2^15 = 7450.56
    assert magnitude(20000, 0) == 12207
    assert cubic(20000, 0) == (7451, 0)

    # Rounding is half up: 181^2 = 32761 gives 0.99982, so m = 1
    assert magnitude(181, 0) == 1
    assert magnitude(127, 0) == 0


def test_basis_delay_lines():
    i = np.array([100, 200, 300, 400, 500])
    q = np.array([-1, -2, -3, -4, -5])
    phi_re, phi_im = basis(i, q)
    assert phi_re[4, :4].tolist() == [500, 400, 300, 200]
    assert phi_im[2, :4].tolist() == [-3, -2, -1, 0]
    assert phi_re[0, 1:4].tolist() == [0, 0, 0]
    ci, _ = cubic(i, q)
    assert phi_re[4, 4:].tolist() == [ci[4], ci[3], ci[2], ci[1]]


# Forward path

def test_identity_set_passes_samples():
    rng = np.random.default_rng(1)
    i = rng.integers(-32768, 32768, 4000)
    q = rng.integers(-32768, 32768, 4000)
    i[:4] = [-32768, 32767, 0, -1]
    q[:4] = [32767, -32768, 0, 1]
    z_i, z_q = predistort(i, q, IDENTITY_SET)
    assert np.array_equal(z_i, i) and np.array_equal(z_q, q)
    print("identity set: %d samples unchanged" % len(i))


def test_saturation_hand_values():
    big = ((8191, 0),) + ((0, 0),) * 7

    # 32767 * 8191 = 268394497, (+2048) >> 12 = 65526, clamps to 32767
    assert outputs([32767], [0], big) == ([32767], [0])
    assert outputs([-32768], [0], big) == ([-32768], [0])

    # -8192 * -32768 = 2^28 gives 65536, clamps to 32767
    negative = ((-8192, 0),) + ((0, 0),) * 7
    assert outputs([-32768], [-32768], negative) == ([32767], [32767])

    # Imaginary coefficient moves I into Q: (-8192j)(32767) = -268427264j
    rotate = ((0, -8192),) + ((0, 0),) * 7
    assert outputs([32767], [0], rotate) == ([0], [-32768])

    # Round half up at 0.5 LSB and below it
    half = ((2048, 0),) + ((0, 0),) * 7
    assert outputs([1, -1, 3, -3], [0, 0, 0, 0], half) == ([1, 0, 2, -1], [0, 0, 0, 0])


def test_memory_taps():
    i = np.zeros(12, dtype=np.int64)
    q = np.zeros(12, dtype=np.int64)
    i[2] = 16384
    q[2] = -16384
    for tap in range(4):
        linear = [(0, 0)] * 8
        linear[tap] = (4096, 0)
        z_i, z_q = predistort(i, q, linear)
        assert z_i[2 + tap] == 16384 and z_q[2 + tap] == -16384
        assert np.count_nonzero(z_i) == 1

        # Cubic tap: (0.5 - 0.5j) * 0.5 = 0.25 - 0.25j
        third = [(0, 0)] * 8
        third[4 + tap] = (4096, 0)
        z_i, z_q = predistort(i, q, third)
        assert z_i[2 + tap] == 8192 and z_q[2 + tap] == -8192


def test_interleaved_probes_match_streams():
    rng = np.random.default_rng(3)
    sets = gen_cases.forward_sets()
    streams = [gaussian(0.3, 300, 40 + probe) for probe in range(4)]
    expected = [predistort(i, q, sets[probe]) for probe, (i, q) in enumerate(streams)]

    # Feed the probes in a random order through one pipeline
    path = ForwardPath()
    for probe in range(4):
        path.load(probe, sets[probe])
    order = rng.permutation(np.repeat(np.arange(4), 300))
    position = [0] * 4
    for probe in order:
        n = position[probe]
        z = path.sample(probe, streams[probe][0][n], streams[probe][1][n])
        assert z == (expected[probe][0][n], expected[probe][1][n])
        position[probe] += 1


def test_word_packing():
    assert pack_sample(-32768, 32767) == 0x80007FFF
    assert unpack_sample(0xFFFF0001) == (-1, 1)
    assert pack_coef(4096, -1) == (0x1000 << 14) | 0x3FFF
    assert unpack_coef(pack_coef(-8192, 8191)) == (-8192, 8191)


def test_forward_cases_match_model():
    forward = gen_cases.CASES / "forward"
    words = gen_cases.read_hex(forward / "coefs.hex")
    assert len(words) == 32
    for probe in range(4):
        coefs = [unpack_coef(word) for word in words[8 * probe:8 * probe + 8]]
        assert coefs == list(gen_cases.forward_sets()[probe])
        x_i, x_q = gen_cases.read_samples(forward / ("p%d_in.hex" % probe))
        z_i, z_q = gen_cases.read_samples(forward / ("p%d_out.hex" % probe))
        assert len(x_i) == len(z_i) == 2048
        model_i, model_q = predistort(x_i, x_q, coefs)
        assert np.array_equal(model_i, z_i) and np.array_equal(model_q, z_q)

        # Every rail and every full-scale input part is covered
        for part in (x_i, x_q):
            assert -32768 in part and 32767 in part and 0 in part
        for part in (z_i, z_q):
            assert -32768 in part and 32767 in part
        print("forward cases: probe %d matches" % probe)


# Pairing rule

def test_fifo_gap_flags():
    cycles, gaps = fifo_entries([0, 1, 1, 0, 1, 0, 0, 1])
    assert cycles.tolist() == [1, 2, 4, 7]
    assert gaps.tolist() == [True, False, True, True]


def test_pairing_hand_example():
    # Feedback pops at 3, 11, 19, ... and z leaves at 5, 13, 21, ...
    z_times = [5 + 8 * n for n in range(40)]
    pops = [3 + 8 * n for n in range(40)]
    gaps = [False] * 40

    # Start at 0, 4 or 5: z(0) at 5, first pop at or after 9 is 11 (entry 1)
    for start in (0, 4, 5):
        capture = pair(z_times, pops, gaps, fb_phase=4, fb_align=2, start=start, count=8)
        assert (capture.reason, capture.z_first, capture.y_first) == (0, 0, 3)

    # Start at 6: z(0) at 13, first pop at or after 17 is 19 (entry 2)
    capture = pair(z_times, pops, gaps, fb_phase=4, fb_align=2, start=6, count=8)
    assert (capture.reason, capture.z_first, capture.y_first) == (0, 1, 4)
    assert capture.z_indices().tolist() == list(range(1, 9))
    assert capture.y_indices().tolist() == list(range(4, 12))

    # A pop exactly fb_phase cycles after z(0) counts
    capture = pair(z_times, pops, gaps, fb_phase=6, fb_align=0, start=0, count=8)
    assert capture.y_first == 1
    capture = pair(z_times, pops, gaps, fb_phase=7, fb_align=0, start=0, count=8)
    assert capture.y_first == 2


def test_pairing_gap_rules():
    z_times = [5 + 8 * n for n in range(40)]
    pops = [3 + 8 * n for n in range(40)]

    # Gaps before y(0) do not count, one at y(5) fails with detail 5
    gaps = [False] * 40
    gaps[1] = gaps[2] = gaps[3] = True
    capture = pair(z_times, pops, gaps, fb_phase=4, fb_align=2, start=0, count=8)
    assert (capture.reason, capture.detail) == (0, 0)
    gaps[8] = True
    capture = pair(z_times, pops, gaps, fb_phase=4, fb_align=2, start=0, count=8)
    assert (capture.reason, capture.detail) == (7, 5)


def test_pairing_timeout():
    # z every 8 cycles, feedback every 20: pair n completes at 12 + 20 n
    z_times = [10 + 8 * n for n in range(40)]
    pops = [12 + 20 * n for n in range(40)]
    gaps = [False] * 40
    capture = pair(z_times, pops, gaps, fb_phase=0, fb_align=0, start=0,
                   count=8, command=0, timeout=100)
    assert (capture.reason, capture.detail) == (8, 5)
    capture = pair(z_times, pops, gaps, fb_phase=0, fb_align=0, start=0,
                   count=5, command=0, timeout=100)
    assert capture.reason == 0

    # Streams that stop before the deadline cannot be decided
    with pytest.raises(ValueError):
        pair(z_times[:6], pops, gaps, fb_phase=0, fb_align=0, start=0,
             count=8, command=0, timeout=1000)

    # Unless they are complete: a stopped stream or no feedback times out
    capture = pair(z_times[:6], pops, gaps, fb_phase=0, fb_align=0, start=0,
                   count=8, command=0, timeout=1000, complete=True)
    assert (capture.reason, capture.detail) == (8, 6)
    capture = pair(z_times, [], [], fb_phase=0, fb_align=0, start=0,
                   count=8, command=0, timeout=1000, complete=True)
    assert (capture.reason, capture.detail) == (8, 0)


class Loop:
    """Probe under update and the testbench's amplifier, in time.

    Input sample n of the probe arrives at first_ns + n T. The testbench
    puts y = amplify(z(n)) (or feed[n]) on fb_data at the fb_clk edge
    first_ns + delay_ns + phase_ns + n T, with fb_valid low in the cycles
    listed in holes (the sample of that edge is lost).
    """

    def __init__(self, x_i, x_q, phase_ns, first_ns=0.37, delay_ns=30.0, holes=(), feed=None):
        self.count = len(x_i)
        self.z_i, self.z_q = predistort(x_i, x_q, IDENTITY_SET)
        self.outputs = Stream(output_times(first_ns, self.count), self.z_i, self.z_q)
        y_i, y_q = amplify(self.z_i, self.z_q) if feed is None else feed
        valid = np.ones(self.count, dtype=bool)
        valid[list(holes)] = False
        cycles, gaps = fifo_entries(valid)
        self.edges = first_ns + delay_ns + phase_ns + cycles * SAMPLE_PERIOD_NS
        self.source = cycles
        self.y_i = y_i[cycles]
        self.y_q = y_q[cycles]
        self.gaps = gaps

    def feedback(self, rng=None):
        return Stream(pop_times(self.edges, rng=rng), self.y_i, self.y_q, self.gaps)


def calibrate(loop, starts, seeds):
    """FB_PHASE midway in the widest run that gives one pairing everywhere,
    and the FB_ALIGN that pairs z(n) with its own feedback."""
    feedbacks = [loop.feedback(np.random.default_rng(s) if s is not None else None)
                 for s in seeds]
    stable = {}
    for fb_phase in range(16):
        offsets = set()
        for feedback in feedbacks:
            for start in starts:
                capture = pair(loop.outputs.times, feedback.times, feedback.gaps,
                               fb_phase, 0, start, count=1)
                offsets.add(int(loop.source[capture.y_first]) - capture.z_first)
        if len(offsets) == 1:
            stable[fb_phase] = offsets.pop()

    # Take the middle of the longest run of stable values
    runs = []
    for fb_phase in sorted(stable):
        if runs and runs[-1][-1] == fb_phase - 1 and stable[runs[-1][0]] == stable[fb_phase]:
            runs[-1].append(fb_phase)
        else:
            runs.append([fb_phase])
    assert runs, "no FB_PHASE gives the same pairing for every start"
    best = max(runs, key=len)
    fb_phase = best[len(best) // 2]
    return fb_phase, -stable[fb_phase], len(best)


def test_start_and_phase_sweep_give_identical_pairs():
    x_i, x_q = gaussian(0.25, 1400, 11)
    starts = range(2000, 2016)
    seeds = (None, 1, 2)
    captured = {}
    for phase in np.arange(0.0, SAMPLE_PERIOD_NS, 0.25):
        loop = Loop(x_i, x_q, phase)
        fb_phase, fb_align, margin = calibrate(loop, starts, seeds)
        assert margin >= 3, "FB_PHASE window of %d at phase %.2f ns" % (margin, phase)
        registers = Registers(fb_align=fb_align, fb_phase=fb_phase)
        for seed in seeds:
            feedback = loop.feedback(np.random.default_rng(seed) if seed is not None else None)
            for start in starts:
                capture, values = capture_pairs(loop.outputs, feedback, start, registers, 1024)
                assert capture.reason == 0

                # Every y must be the feedback of its own z
                assert np.array_equal(loop.source[capture.y_indices()], capture.z_indices())
                pairs = tuple(part.tobytes() for part in values)
                assert captured.setdefault(capture.z_first, pairs) == pairs
        print("phase %.2f ns: FB_PHASE %d (stable over %d values), FB_ALIGN %d"
              % (phase, fb_phase, margin, fb_align))


def test_one_sample_slip_gives_lag():
    x_i, x_q = gaussian(0.25, 1400, 12)
    loop = Loop(x_i, x_q, 3.0)
    fb_phase, fb_align, _ = calibrate(loop, range(2000, 2016), (None,))
    feedback = loop.feedback()
    for slip, lag in ((0, 0), (1, -1), (-1, 1)):
        registers = Registers(fb_align=fb_align + slip, fb_phase=fb_phase)
        capture, alignment = align_check(loop.outputs, feedback, 2005, registers)
        assert capture.reason == 0 and capture.count == 260
        assert alignment.lag == lag
        assert alignment.lag_code == {0: 0, -1: 3, 1: 1}[lag]
        print("FB_ALIGN %+d: lag %+d, M = %s" % (slip, alignment.lag, alignment.metrics))

        # UPDATE ends on the misalignment before any sum
        if slip:
            result = update(loop.outputs, feedback, 2005, registers)
            assert (result.reason, result.detail) == (1, lag)


def test_gap_after_check_window_fails():
    x_i, x_q = gaussian(0.25, 1400, 13)
    clean = Loop(x_i, x_q, 5.0)
    fb_phase, fb_align, _ = calibrate(clean, range(2000, 2016), (None,))
    registers = Registers(fb_align=fb_align, fb_phase=fb_phase)
    capture = pair(clean.outputs.times, clean.feedback().times, clean.gaps,
                   fb_phase, fb_align, 2005)

    # Drop the fb_clk cycle that carries y(800)
    hole = int(clean.source[capture.y_first + 800])
    loop = Loop(x_i, x_q, 5.0, holes=[hole])
    feedback = loop.feedback()
    result = update(loop.outputs, feedback, 2005, registers)
    assert (result.reason, result.detail) == (7, 800)

    # Without the gap flag the check would pass, since the slip starts after pair 258
    ignored = Stream(feedback.times, feedback.i, feedback.q, np.zeros(len(feedback.i), bool))
    capture = pair(loop.outputs.times, ignored.times, ignored.gaps, fb_phase, fb_align, 2005)
    assert capture.reason == 0
    z_index = capture.z_indices()
    y_index = capture.y_indices()
    assert np.array_equal(loop.source[y_index[800:]], z_index[800:] + 1)
    alignment = alignment_check(loop.z_i[z_index], loop.z_q[z_index],
                                feedback.i[y_index], feedback.q[y_index])
    assert alignment.lag == 0


# Alignment check and sums

def test_alignment_hand_example():
    z = np.zeros(262, dtype=np.int64)
    y = np.zeros(262, dtype=np.int64)
    z[100] = 1000
    y[101] = 3
    alignment = alignment_check(z, z, y, y)
    assert alignment.sums[1] == (6000, 0)
    assert alignment.metrics == {-1: 0, 0: 0, 1: 6000}
    assert alignment.lag == 1

    # Ties go to lag 0, and -1 needs a strictly larger metric than +1
    alignment = alignment_check(z, z, np.zeros(262), np.zeros(262))
    assert alignment.lag == 0
    y[99] = 3
    alignment = alignment_check(z, z, y, y)
    assert alignment.lag == 1
    y[99] = 4
    alignment = alignment_check(z, z, y, y)
    assert alignment.lag == -1
    assert alignment.metric_word == 0


def test_alignment_window_bounds():
    # Pairs 3 to 258 only: z(2) and z(259) are outside the sum
    z = np.zeros(262, dtype=np.int64)
    z[2] = z[259] = 1000
    y = np.full(262, 1000, dtype=np.int64)
    assert alignment_check(z, z, y, y).metrics[0] == 0
    z[258] = 1
    assert alignment_check(z, z, y, y).metrics[0] == 2000


def test_correlation_sums_against_loops():
    z_i, z_q = gaussian(0.3, 1024, 21)
    y_i, y_q = gaussian(0.3, 1024, 22)
    y_i[:8] = -32768
    r_matrix, r_vector = correlation_sums(z_i, z_q, y_i, y_q)

    # Recompute a few entries with plain Python complex integers
    y = complex_list(y_i, y_q)
    z = complex_list(z_i, z_q)
    c = complex_list(*cubic(y_i, y_q))

    def term(j, n):
        return y[n - j] if j < 4 else c[n - j + 4]

    for i, j in [(0, 0), (0, 5), (3, 7), (6, 6), (1, 2)]:
        total = sum(term(i, n).conjugate() * term(j, n) for n in range(3, 1024))
        assert r_matrix[i][j] == (int(total.real), int(total.imag))
    for i in (0, 4, 7):
        total = sum(term(i, n).conjugate() * z[n] for n in range(3, 1024))
        assert r_vector[i] == (int(total.real), int(total.imag))
    for i in range(8):
        assert r_matrix[i][i][1] == 0


def test_sums_memory_map():
    assert [triangle_index(0, 0), triangle_index(0, 7), triangle_index(1, 1),
            triangle_index(1, 7), triangle_index(2, 2), triangle_index(7, 7)] == [0, 7, 8, 14, 15, 35]
    r_matrix = [[None] * 8 for _ in range(8)]
    for i in range(8):
        for j in range(i, 8):
            r_matrix[i][j] = (100 * i + j, -(100 * i + j) - 1)
    r_vector = [(-(1 << 47), (1 << 47) - 1 - i) for i in range(8)]
    words = sums_memory(r_matrix, r_vector)
    assert words[2 * 8] == 101 and words[2 * 8 + 1] == (1 << 64) - 102
    assert words[72] == (1 << 64) - (1 << 47) and words[87] == (1 << 47) - 8
    assert words[88:] == [None] * 40
    assert read_sums(words) == (r_matrix, r_vector)


# Coefficient sets

def test_sets_after_reset():
    sets = CoefficientSets()
    for probe in range(4):
        assert sets.active[probe] == IDENTITY_SET
        assert sets.commit(probe) == 5
        assert sets.revert(probe) == 5
        assert sets.coef_read(probe, SET_ACTIVE, 0) == (4096, 0)


def test_commit_and_revert():
    sets = CoefficientSets()
    new = [(k, -k) for k in range(8)]

    # Seven of eight words leave the shadow set invalid
    for index in range(7):
        sets.coef_write(1, index, new[index])
    assert sets.commit(1) == 5
    sets.coef_write(1, 7, new[7])
    assert sets.commit(1) == 0
    assert sets.active[1] == tuple(new)
    assert sets.coef_read(1, SET_LAST_GOOD, 0) == (4096, 0)
    assert sets.active[0] == IDENTITY_SET

    # REVERT loads the last-good set and keeps it
    assert sets.revert(1) == 0
    assert sets.active[1] == IDENTITY_SET
    assert sets.revert(1) == 0
    assert sets.coef_read(1, SET_SHADOW, 3) == (3, -3)

    # A second COMMIT saves the identity again
    assert sets.commit(1) == 0
    assert sets.active[1] == tuple(new)
    assert sets.coef_read(1, SET_LAST_GOOD, 0) == (4096, 0)


def test_update_swap():
    sets = CoefficientSets()
    first = [(5000 + k, k) for k in range(8)]
    second = [(4000, -k) for k in range(8)]
    sets.swap(2, first)
    assert sets.active[2] == tuple(first)
    assert sets.coef_read(2, SET_LAST_GOOD, 0) == (4096, 0)
    sets.swap(2, second)
    assert sets.active[2] == tuple(second)
    assert sets.coef_read(2, SET_LAST_GOOD, 1) == (5001, 1)
    assert sets.coef_read(2, SET_SHADOW, 1) == (4000, -1)
    assert sets.revert(2) == 0 and sets.active[2] == tuple(first)


# Whole update chain

def stimulus_loop(level, feed=None, phase=2.5):
    x_i, x_q = gen_cases.stimulus(level)
    x_i = x_i[:3000]
    x_q = x_q[:3000]
    loop = Loop(x_i, x_q, phase)
    fb_phase, fb_align, _ = calibrate(loop, range(2000, 2016), (None,))
    if feed is not None:
        loop = Loop(x_i, x_q, phase, feed=feed(x_i, x_q))
    return loop, Registers(fb_align=fb_align, fb_phase=fb_phase)


def other_probe_feed(x_i, x_q):
    other_i, other_q = gen_cases.stimulus("rms25")
    count = len(x_i)
    other_i = other_i[gen_cases.OTHER_OFFSET:gen_cases.OTHER_OFFSET + count]
    other_q = other_q[gen_cases.OTHER_OFFSET:gen_cases.OTHER_OFFSET + count]
    return amplify(other_i, other_q)


def test_zero_feedback_fails_on_energy():
    loop, registers = stimulus_loop("rms25", feed=lambda i, q: (0 * i, 0 * q))
    sets = CoefficientSets()
    result = update(loop.outputs, loop.feedback(), 2005, registers, sets, probe=1)
    print("zero feedback: reason %d, detail %d" % (result.reason, result.detail))
    assert (result.reason, result.detail) == (4, 0)
    assert sets.active[1] == IDENTITY_SET and not sets.last_good_valid[1]


def test_other_probe_feedback_fails():
    loop, registers = stimulus_loop("rms25", feed=other_probe_feed)
    sets = CoefficientSets()
    reasons = []
    for start in range(2000, 2800, 50):
        result = update(loop.outputs, loop.feedback(), start, registers, sets, probe=1)
        reasons.append(result.reason)
        if result.reason == 5:
            assert result.detail < registers.tap0_min
    print("other probe's feedback: reasons %s" % reasons)
    assert set(reasons) <= {1, 5} and 5 in reasons
    assert sets.active[1] == IDENTITY_SET


def double_solve(words, loading):
    """Double-precision solutions of the same sums, with and without loading."""
    r_matrix, r_vector = read_sums(words)
    matrix = np.zeros((8, 8), dtype=complex)
    for i in range(8):
        for j in range(i, 8):
            matrix[i, j] = complex(*r_matrix[i][j])
            matrix[j, i] = matrix[i, j].conjugate()
    vector = np.array([complex(*value) for value in r_vector])
    loaded = matrix + np.diag(np.diag(matrix).real) * (loading / 65536.0)
    return np.linalg.solve(loaded, vector) * 4096, np.linalg.solve(matrix, vector) * 4096


@pytest.mark.parametrize("loading", [0x0001])
@pytest.mark.parametrize("level", ["rms25", "rms10", "rms05"])
def test_solution_against_double_precision(level, loading):
    loop, registers = stimulus_loop(level)
    registers = Registers(fb_align=registers.fb_align, fb_phase=registers.fb_phase,
                          loading=loading)
    result = update(loop.outputs, loop.feedback(), 2005, registers)
    print("%s, LOADING 0x%04x: reason %d" % (level, loading, result.reason))
    assert result.reason == 0
    exact = np.array([complex(*coef) for coef in result.coefs])
    loaded, unloaded = double_solve(result.words, loading)

    # Fixed point against floating point with the same loading
    error = exact - loaded
    worst = max(np.max(np.abs(error.real)), np.max(np.abs(error.imag)))

    # Loading against the plain least-squares fit
    linear = np.max(np.abs(exact[:4] - unloaded[:4]))
    cubic_shift = np.linalg.norm(exact[4:] - unloaded[4:]) / np.linalg.norm(unloaded[4:])
    print("  a0 %s, a4 %s, worst part error %.2f LSB, against no loading: "
          "order 1 %.1f LSB, order 3 %.1f%%" % (result.coefs[0], result.coefs[4], worst,
                                                 linear, 100 * cubic_shift))
    assert worst <= 1.0
    assert linear <= 2.0 and cubic_shift <= 0.10

    # The amplifier's gain of 0.8 needs a0 = 1.25 and no linear memory
    assert abs(exact[0] - 5120) <= 8 and np.all(np.abs(exact[1:4]) <= 4)


def test_update_cases_match_model():
    update_cases = gen_cases.CASES / "update"
    for level in gen_cases.LEVELS:
        registers = gen_cases.LEVEL_REGISTERS[level]
        x_i, x_q = gen_cases.read_samples(update_cases / ("stim_%s.hex" % level))
        model_i, model_q = gen_cases.stimulus(level)
        assert np.array_equal(x_i, model_i) and np.array_equal(x_q, model_q)
        low = [unpack_coef(w) for w in gen_cases.read_hex(update_cases / ("expect_%s_lo.hex" % level))]
        high = [unpack_coef(w) for w in gen_cases.read_hex(update_cases / ("expect_%s_hi.hex" % level))]
        assert len(low) == len(high) == 8

        # Recompute a few windows along the whole chain
        y_i, y_q = amplify(x_i, x_q)
        for n0 in (1100, 4567, 8000):
            pairs = slice(n0, n0 + 1024)
            result = run_update(x_i[pairs], x_q[pairs], y_i[pairs], y_q[pairs], registers)
            assert result.reason == 0
            for coef, lo, hi in zip(result.coefs, low, high):
                assert lo[0] < coef[0] < hi[0] and lo[1] < coef[1] < hi[1]
        print("update cases: %s matches" % level)

    for folder in ("forward", "update"):
        for path in sorted((gen_cases.CASES / folder).iterdir()):
            assert path.read_text().startswith(gen_cases.HEADER + "\n"), path.name
