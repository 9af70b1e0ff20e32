# Forward path model

import numpy as np

NUM_PROBES = 4
NUM_TAPS = 4
NUM_COEFS = 8
ONE_Q2_12 = 4096
IDENTITY_SET = ((ONE_Q2_12, 0),) + ((0, 0),) * (NUM_COEFS - 1)


def sat16(value):
    return np.clip(value, -32768, 32767)


def magnitude(i, q):
    i = np.asarray(i, dtype=np.int64)
    q = np.asarray(q, dtype=np.int64)
    return np.minimum(32767, (i * i + q * q + (1 << 14)) >> 15)


def cubic(i, q):
    i = np.asarray(i, dtype=np.int64)
    q = np.asarray(q, dtype=np.int64)
    m = magnitude(i, q)
    return sat16((i * m + (1 << 14)) >> 15), sat16((q * m + (1 << 14)) >> 15)


def basis(i, q):
    """Eight basis terms of one probe's stream, starting from zero delay lines.

    Returns two int64 arrays of shape (len, 8), real and imaginary parts.
    """
    i = np.asarray(i, dtype=np.int64)
    q = np.asarray(q, dtype=np.int64)
    ci, cq = cubic(i, q)
    count = len(i)
    phi_re = np.zeros((count, NUM_COEFS), dtype=np.int64)
    phi_im = np.zeros((count, NUM_COEFS), dtype=np.int64)
    for k in range(NUM_TAPS):
        phi_re[k:, k] = i[:count - k]
        phi_im[k:, k] = q[:count - k]
        phi_re[k:, NUM_TAPS + k] = ci[:count - k]
        phi_im[k:, NUM_TAPS + k] = cq[:count - k]
    return phi_re, phi_im


def products(phi_re, phi_im, coefs, first, last):
    coef_re = np.array([coefs[j][0] for j in range(first, last)], dtype=np.int64)
    coef_im = np.array([coefs[j][1] for j in range(first, last)], dtype=np.int64)
    part_re = phi_re[:, first:last] * coef_re - phi_im[:, first:last] * coef_im
    part_im = phi_re[:, first:last] * coef_im + phi_im[:, first:last] * coef_re
    return part_re.sum(axis=1), part_im.sum(axis=1)


def round_output(acc_re, acc_im):
    return sat16((acc_re + (1 << 11)) >> 12), sat16((acc_im + (1 << 11)) >> 12)


def predistort(i, q, coefs):
    """Outputs of one probe's stream under one set, from reset.

    coefs is eight (re, im) pairs in Q2.12. Returns (z_i, z_q) int64 arrays.
    """
    phi_re, phi_im = basis(i, q)

    # Add the two halves of the fold
    # The sum is exact, so neither the split of the eight products between
    # the two cycles nor the order of the additions can change acc.
    low_re, low_im = products(phi_re, phi_im, coefs, 0, NUM_COEFS // 2)
    high_re, high_im = products(phi_re, phi_im, coefs, NUM_COEFS // 2, NUM_COEFS)
    acc_re = low_re + high_re
    acc_im = low_im + high_im

    # Check the accumulator width
    assert np.all(np.abs(acc_re) < (1 << 33)) and np.all(np.abs(acc_im) < (1 << 33))
    return round_output(acc_re, acc_im)


class ForwardPath:
    """All four probes, one sample at a time, with per-probe delay lines."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.history = [[(0, 0)] * (NUM_TAPS - 1) for _ in range(NUM_PROBES)]
        self.active = [IDENTITY_SET for _ in range(NUM_PROBES)]

    def load(self, probe, coefs):
        self.active[probe] = tuple(tuple(int(part) for part in c) for c in coefs)

    def sample(self, probe, i, q):
        earlier = self.history[probe]
        samples = [(int(i), int(q))] + earlier
        terms = list(samples)
        for x_i, x_q in samples:
            c_i, c_q = cubic(x_i, x_q)
            terms.append((int(c_i), int(c_q)))
        self.history[probe] = samples[:NUM_TAPS - 1]

        # Multiply and add exactly
        acc_re = 0
        acc_im = 0
        for (a_re, a_im), (p_re, p_im) in zip(self.active[probe], terms):
            acc_re += a_re * p_re - a_im * p_im
            acc_im += a_re * p_im + a_im * p_re
        z_i, z_q = round_output(acc_re, acc_im)
        return int(z_i), int(z_q)


def pack_sample(i, q):
    return ((int(i) & 0xFFFF) << 16) | (int(q) & 0xFFFF)


def unpack_sample(word):
    i = (word >> 16) & 0xFFFF
    q = word & 0xFFFF
    return i - ((i & 0x8000) << 1), q - ((q & 0x8000) << 1)


def pack_coef(re, im):
    return ((int(re) & 0x3FFF) << 14) | (int(im) & 0x3FFF)


def unpack_coef(word):
    re = (word >> 14) & 0x3FFF
    im = word & 0x3FFF
    return re - ((re & 0x2000) << 1), im - ((im & 0x2000) << 1)
