"""Feldspar-DPD solver arithmetic"""

SIZE = 8
WORD = 32
FRAC_U = 26
FRAC_RECIP = 30
DIAG_TARGET = 28
INPUT_BITS = 48
COEF_BITS = 14

OK = 0
PIVOT = 2
OVERFLOW = 3
ENERGY = 4
TAP0 = 5

WORD_MIN = -(1 << (WORD - 1))
WORD_MAX = (1 << (WORD - 1)) - 1
COEF_MIN = -(1 << (COEF_BITS - 1))
COEF_MAX = (1 << (COEF_BITS - 1)) - 1


class SolverFailure(Exception):
    def __init__(self, code, detail):
        super().__init__(code, detail)
        self.code = code
        self.detail = detail


def entry_index(i, j):
    """Index t of upper-triangle entry (i, j), i <= j."""
    return 8 * i - i * (i - 1) // 2 + (j - i)


def to_input(value):
    """Take bits 47 to 0 of a memory word as a signed value."""
    value &= (1 << INPUT_BITS) - 1
    if value >> (INPUT_BITS - 1):
        value -= 1 << INPUT_BITS
    return value


def shift_floor(value, amount):
    """Multiply by 2^-amount and round toward minus infinity."""
    if amount >= 0:
        return value >> amount
    return value << (-amount)


def checked(value):
    if value < WORD_MIN or value > WORD_MAX:
        raise SolverFailure(OVERFLOW, 0)
    return value


def conj_product(u, v):
    """conj(u) * v on (re, im) pairs, exact."""
    return (u[0] * v[0] + u[1] * v[1], u[0] * v[1] - u[1] * v[0])


def product(u, v):
    return (u[0] * v[0] - u[1] * v[1], u[0] * v[1] + u[1] * v[0])


def dot(init, terms, shift):
    """Exact sum of init * 2^shift minus the terms, then floor, per part."""
    result = []
    for part in range(2):
        total = init[part] << shift
        for term in terms:
            total -= term[part]
        result.append(checked(total >> shift))
    return tuple(result)


def reciprocal(pivot):
    """Exponent p and mantissa q with 1/pivot = q * 2^-p in Q.30 units."""
    exponent = pivot.bit_length() - 1
    mantissa = (1 << (exponent + FRAC_RECIP)) // pivot
    return exponent, mantissa


def scale_by_reciprocal(value, recip, extra):
    exponent, mantissa = recip
    return tuple(checked(shift_floor(mantissa * part, exponent + extra)) for part in value)


def round_coefficient(value, shift):
    half_units = checked(shift_floor(value, shift - 1))
    coef = (half_units + 1) >> 1
    if coef < COEF_MIN or coef > COEF_MAX:
        raise SolverFailure(OVERFLOW, 0)
    return coef


def column_shift(diagonal):
    """Shift s with the scaled diagonal in [2^28, 2^30)."""
    return ((diagonal.bit_length() - 1) >> 1) - DIAG_TARGET // 2


def run(R_upper, r, loading, energy_floor):
    """Every step up to the coefficients, raising SolverFailure on the first fault."""
    raw = [(to_input(re), to_input(im)) for re, im in R_upper]
    rhs_raw = [(to_input(re), to_input(im)) for re, im in r]
    diagonal = [raw[entry_index(i, i)][0] for i in range(SIZE)]

    # Check the energy, then the diagonal
    total = sum(diagonal)
    energy = min(max(total >> 12, 0), (1 << 32) - 1)
    if energy < energy_floor:
        raise SolverFailure(ENERGY, energy)
    for index, value in enumerate(diagonal):
        if value <= 0:
            raise SolverFailure(PIVOT, index)
    shifts = [column_shift(value) for value in diagonal]
    common = max(shifts) + 2

    # Scale the columns and the right-hand side
    a = {}
    for i in range(SIZE):
        for j in range(i, SIZE):
            re, im = raw[entry_index(i, j)]
            if i == j:
                im = 0
            amount = shifts[i] + shifts[j]
            a[i, j] = (checked(shift_floor(re, amount)), checked(shift_floor(im, amount)))
    z = []
    for i in range(SIZE):
        amount = shifts[i] + common
        z.append(tuple(checked(shift_floor(part, amount)) for part in rhs_raw[i]))

    # Factor in place, column by column
    w = {}
    u = {}
    recip = []
    load = loading << (FRAC_U - 16)
    for j in range(SIZE):
        if j > 0:
            w[0, j] = a[0, j]
        for i in range(1, j):
            terms = [conj_product(u[k, i], w[k, j]) for k in range(i)]
            w[i, j] = dot(a[i, j], terms, FRAC_U)
        for i in range(j):
            u[i, j] = scale_by_reciprocal(w[i, j], recip[i], FRAC_RECIP - FRAC_U)
        diag = a[j, j][0]
        total = (diag << FRAC_U) + load * diag
        for k in range(j):
            total -= conj_product(u[k, j], w[k, j])[0]
        pivot = checked(total >> FRAC_U)
        if pivot <= 0:
            raise SolverFailure(PIVOT, j)
        recip.append(reciprocal(pivot))

    # Forward substitution, pivots, back substitution
    for i in range(1, SIZE):
        terms = [conj_product(u[k, i], z[k]) for k in range(i)]
        z[i] = dot(z[i], terms, FRAC_U)
    y = [scale_by_reciprocal(z[i], recip[i], 0) for i in range(SIZE)]
    solution = list(y)
    for i in range(SIZE - 2, -1, -1):
        terms = [product(u[i, k], solution[k]) for k in range(i + 1, SIZE)]
        solution[i] = dot(y[i], terms, FRAC_U)

    # Undo the scaling and round to Q2.12
    top = max(shifts)
    coefs = []
    for i in range(SIZE):
        shift = shifts[i] + 16 - top
        coefs.append(tuple(round_coefficient(part, shift) for part in solution[i]))
    return coefs


def solve(R_upper, r, loading, energy_floor, tap0_min, tap0_max):
    """Solve one update.

    R_upper holds the 36 upper-triangle entries (re, im) in the order of the
    sums map, r the 8 right-hand side entries. Returns (code, detail, coefs),
    where coefs is a list of eight (re, im) Q2.12 pairs on success, else None.
    """
    try:
        coefs = run(R_upper, r, loading, energy_floor)
    except SolverFailure as failure:
        return failure.code, failure.detail, None
    re, im = coefs[0]
    magnitude = (re * re + im * im) >> 12
    if magnitude < tap0_min or magnitude > tap0_max:
        return TAP0, magnitude, None
    return OK, 0, coefs


def sums_words(R_upper, r):
    """The 88 input words of the sums memory, as unsigned 64-bit values."""
    words = []
    for re, im in list(R_upper) + list(r):
        words.append(re & ((1 << 64) - 1))
        words.append(im & ((1 << 64) - 1))
    return words


def coef_word(coef):
    """The 28-bit coefficient word {re[13:0], im[13:0]}."""
    re, im = coef
    mask = (1 << COEF_BITS) - 1
    return ((re & mask) << COEF_BITS) | (im & mask)
