# Update sequence model

from dataclasses import dataclass

import numpy as np

import solver
from capture import CHECK_PAIRS, UPDATE_PAIRS, pair
from correlation import alignment_check, correlation_sums, sums_memory
from forward import NUM_COEFS

REASON_MISALIGNED = 1


@dataclass(frozen=True)
class Registers:
    fb_align: int = 0
    fb_phase: int = 4
    loading: int = 0x0001
    energy_floor: int = 0x00000400
    tap0_min: int = 0x0400
    tap0_max: int = 0x4000


@dataclass
class UpdateResult:
    reason: int
    detail: int
    coefs: tuple = None
    alignment: object = None
    words: list = None


def solve_words(words, registers):
    """Bit-exact solver on a sums memory image. Returns (reason, detail, coefs)."""
    matrix = [(words[2 * t], words[2 * t + 1]) for t in range(36)]
    vector = [(words[72 + 2 * i], words[73 + 2 * i]) for i in range(NUM_COEFS)]
    reason, detail, coefs = solver.solve(matrix, vector, registers.loading,
                                         registers.energy_floor, registers.tap0_min,
                                         registers.tap0_max)
    return reason, detail, None if coefs is None else tuple(tuple(c) for c in coefs)


def run_update(z_i, z_q, y_i, y_q, registers=Registers()):
    """Alignment check, accumulation and solve on 1,024 captured pairs."""
    alignment = alignment_check(z_i, z_q, y_i, y_q)
    if alignment.lag != 0:
        return UpdateResult(REASON_MISALIGNED, alignment.lag, alignment=alignment)

    r_matrix, r_vector = correlation_sums(z_i, z_q, y_i, y_q)
    words = sums_memory(r_matrix, r_vector)
    reason, detail, coefs = solve_words(words, registers)
    return UpdateResult(reason, detail, coefs if reason == 0 else None, alignment, words)


@dataclass
class Stream:
    """One probe's outputs, or the feedback entries, with their times."""
    times: np.ndarray
    i: np.ndarray
    q: np.ndarray
    gaps: np.ndarray = None


def capture_pairs(outputs, feedback, start, registers, count, command=None):
    capture = pair(outputs.times, feedback.times, feedback.gaps, registers.fb_phase,
                   registers.fb_align, start, count=count, command=command)
    if capture.reason:
        return capture, None
    z_index = capture.z_indices()
    y_index = capture.y_indices()
    values = (outputs.i[z_index], outputs.q[z_index], feedback.i[y_index], feedback.q[y_index])
    return capture, values


def update(outputs, feedback, start, registers=Registers(), sets=None, probe=0, command=None):
    """UPDATE from capture to swap. sets, when given, takes the swap."""
    capture, values = capture_pairs(outputs, feedback, start, registers, UPDATE_PAIRS, command)
    if capture.reason:
        return UpdateResult(capture.reason, capture.detail)
    result = run_update(*values, registers=registers)
    if result.reason == 0 and sets is not None:
        sets.swap(probe, result.coefs)
    return result


def align_check(outputs, feedback, start, registers=Registers(), command=None):
    """ALIGN_CHECK. Returns (capture, alignment), alignment None on a failed capture."""
    capture, values = capture_pairs(outputs, feedback, start, registers, CHECK_PAIRS, command)
    if capture.reason:
        return capture, None
    return capture, alignment_check(*values)
