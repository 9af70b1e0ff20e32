# Testbench amplifier and stimulus

import numpy as np

from forward import cubic, sat16

GAIN_LINEAR = 26214
GAIN_CUBIC = -3277
FULL_SCALE = 32768


def amplify(z_i, z_q):
    """Feedback y of the testbench's amplifier for outputs z (Q1.15)."""
    z_i = np.asarray(z_i, dtype=np.int64)
    z_q = np.asarray(z_q, dtype=np.int64)
    c_i, c_q = cubic(z_i, z_q)
    y_i = sat16((GAIN_LINEAR * z_i + GAIN_CUBIC * c_i + (1 << 14)) >> 15)
    y_q = sat16((GAIN_LINEAR * z_q + GAIN_CUBIC * c_q + (1 << 14)) >> 15)
    return y_i, y_q


def gaussian(rms, count, seed):
    """Complex Gaussian samples of the given rms (fraction of full scale).

    Each part is rint(32768 * rms / sqrt(2) * g), clipped to -32768..32767,
    where g is the matching column of
    numpy.random.default_rng(seed).standard_normal((count, 2)).
    """
    normal = np.random.default_rng(seed).standard_normal((count, 2))
    scaled = np.rint(normal * (FULL_SCALE * rms / np.sqrt(2.0)))
    parts = sat16(scaled.astype(np.int64))
    return parts[:, 0], parts[:, 1]
