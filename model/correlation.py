# Correlation and alignment model

from dataclasses import dataclass

import numpy as np

from forward import NUM_COEFS, basis

FIRST_PAIR = 3
CHECK_LAST = 258
SUM_BITS = 48
SUMS_WORDS = 128
SUMS_USED = 88
WORD_MASK = (1 << 64) - 1
LAG_CODES = {0: 0, 1: 1, -1: 3}


def check_width(values):
    limit = 1 << (SUM_BITS - 1)
    assert np.all(values < limit) and np.all(values >= -limit), "sum exceeds 48 bits"


def correlation_sums(z_i, z_q, y_i, y_q, first=FIRST_PAIR):
    """R (upper triangle) and r of one capture, as Python ints.

    Returns (r_matrix, r_vector). r_matrix[i][j] is a (re, im) pair for
    i <= j and None below the diagonal, r_vector[i] a (re, im) pair.
    """
    phi_re, phi_im = basis(y_i, y_q)
    phi_re = phi_re[first:]
    phi_im = phi_im[first:]
    z_re = np.asarray(z_i, dtype=np.int64)[first:]
    z_im = np.asarray(z_q, dtype=np.int64)[first:]

    # Form conj(phi_i) phi_j and conj(phi_i) z
    matrix_re = phi_re.T @ phi_re + phi_im.T @ phi_im
    matrix_im = phi_re.T @ phi_im - phi_im.T @ phi_re
    vector_re = phi_re.T @ z_re + phi_im.T @ z_im
    vector_im = phi_re.T @ z_im - phi_im.T @ z_re
    for values in (matrix_re, matrix_im, vector_re, vector_im):
        check_width(values)

    r_matrix = [[None] * NUM_COEFS for _ in range(NUM_COEFS)]
    for i in range(NUM_COEFS):
        for j in range(i, NUM_COEFS):
            r_matrix[i][j] = (int(matrix_re[i, j]), int(matrix_im[i, j]))
    r_vector = [(int(vector_re[i]), int(vector_im[i])) for i in range(NUM_COEFS)]
    return r_matrix, r_vector


def triangle_index(i, j):
    return 8 * i - i * (i - 1) // 2 + (j - i)


def sums_memory(r_matrix, r_vector):
    """Image of the sums memory after accumulation, as unsigned 64-bit words.

    Words 88 to 127 belong to the solver and are None here.
    """
    words = [None] * SUMS_WORDS
    for i in range(NUM_COEFS):
        for j in range(i, NUM_COEFS):
            t = triangle_index(i, j)
            words[2 * t] = r_matrix[i][j][0] & WORD_MASK
            words[2 * t + 1] = r_matrix[i][j][1] & WORD_MASK
    for i in range(NUM_COEFS):
        words[72 + 2 * i] = r_vector[i][0] & WORD_MASK
        words[73 + 2 * i] = r_vector[i][1] & WORD_MASK
    return words


def signed64(word):
    return word - ((word >> 63) << 64)


def read_sums(words):
    """Inverse of sums_memory."""
    r_matrix = [[None] * NUM_COEFS for _ in range(NUM_COEFS)]
    for i in range(NUM_COEFS):
        for j in range(i, NUM_COEFS):
            t = triangle_index(i, j)
            r_matrix[i][j] = (signed64(words[2 * t]), signed64(words[2 * t + 1]))
    r_vector = [(signed64(words[72 + 2 * i]), signed64(words[73 + 2 * i]))
                for i in range(NUM_COEFS)]
    return r_matrix, r_vector


@dataclass
class Alignment:
    lag: int
    metrics: dict
    sums: dict

    @property
    def lag_code(self):
        return LAG_CODES[self.lag]

    @property
    def metric_word(self):
        return self.metrics[0] >> 16


def alignment_check(z_i, z_q, y_i, y_q, first=FIRST_PAIR, last=CHECK_LAST):
    z_re = np.asarray(z_i, dtype=np.int64)[first:last + 1]
    z_im = np.asarray(z_q, dtype=np.int64)[first:last + 1]
    y_re = np.asarray(y_i, dtype=np.int64)
    y_im = np.asarray(y_q, dtype=np.int64)

    # Correlate at lags -1, 0 and +1
    sums = {}
    metrics = {}
    for k in (-1, 0, 1):
        shifted_re = y_re[first + k:last + 1 + k]
        shifted_im = y_im[first + k:last + 1 + k]
        c_re = z_re * shifted_re + z_im * shifted_im
        c_im = z_re * shifted_im - z_im * shifted_re
        total_re = int(c_re.sum())
        total_im = int(c_im.sum())
        check_width(np.array([total_re, total_im]))
        sums[k] = (total_re, total_im)
        metrics[k] = abs(total_re) + abs(total_im)

    # Pick the lag
    if metrics[0] >= metrics[-1] and metrics[0] >= metrics[1]:
        lag = 0
    elif metrics[-1] > metrics[1]:
        lag = -1
    else:
        lag = 1
    return Alignment(lag, metrics, sums)
