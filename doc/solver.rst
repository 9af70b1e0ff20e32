Feldspar-DPD solver arithmetic
==============================

The solver (``ldl_solver``) turns the correlation sums of one probe into a new
set of eight Q2.12 coefficients, or into a failure with a reason code. It
scales every column of R by a power of two taken from its own diagonal, adds
the programmed loading as a fraction of the scaled diagonal, factors the
scaled matrix as L D L^H, solves by forward and back substitution, undoes the
scaling and only then rounds to 14 bits. Every step is exact integer
arithmetic with one rounding at its end, so the reference model
(``model/solver.py``) and the RTL agree bit for bit. The sums are defined in
the Feldspar-DPD specification, sections "Correlation sums" and "Sums memory
map".

Use of the solver
-----------------

You start a solve with a one-cycle pulse on ``sol_start`` while the solver is
idle. A pulse while it runs is ignored. The solver takes ``loading``,
``energy_floor``, ``tap0_min`` and ``tap0_max`` in that cycle, so a register
write during the solve has no effect on it. From the start to ``sol_done`` the
solver owns the ``sums`` port, and when it is done the memory no longer holds
the sums.

==================  =======  =====  ============================================================================
Port                Dir      Width  Function
==================  =======  =====  ============================================================================
``sol_start``       in       1      Start a solve
``loading``         in       16     LOADING, Q0.16 fraction of each scaled diagonal
``energy_floor``    in       32     ENERGY_FLOOR
``tap0_min``        in       16     TAP0_MIN, Q4.12
``tap0_max``        in       16     TAP0_MAX, Q4.12
``sol_coef_valid``  out      1      A coefficient is presented
``sol_coef_index``  out      3      Its index, 0 to 7
``sol_coef_data``   out      28     ``{re[13:0], im[13:0]}``, Q2.12
``sol_done``        out      1      One-cycle pulse at the end of the solve
``sol_error``       out      4      0 on success, else the reason code. Valid with ``sol_done``
``sol_detail``      out      32     Detail of the reason. Valid with ``sol_done``
``sums_*``          out, in         ``ce``, ``we``, ``addr``, ``wdata`` and ``rdata`` of the sums memory wrapper
==================  =======  =====  ============================================================================

On success the eight coefficients are presented in eight consecutive cycles,
index 0 first, and ``sol_done`` follows in the next cycle with ``sol_error``
zero. They are presented only after every check below has passed. On a failure
``sol_done`` comes with the reason and its detail, and no coefficient is
presented. The solve stops at the first failure, in the order of the steps
below. An asserted ``rst`` ends a solve at once without ``sol_done``.

======  ====================================  ===========================
Reason  Cause                                 ``sol_detail``
======  ====================================  ===========================
2       A diagonal entry or a pivot is not    Its index
        positive
3       A result does not fit its word, or a  Zero
        coefficient lies outside Q2.12
4       The energy is below ENERGY_FLOOR      The energy
5       ``|a0|^2`` lies outside TAP0_MIN to   ``|a0|^2`` in Q4.12
        TAP0_MAX
======  ====================================  ===========================

Formats
-------

All values are two's complement integers. ``>>`` is an arithmetic right shift,
which rounds toward minus infinity, and a shift by a negative amount shifts
left. A word is 32 bits, and a result fits its word when it lies in -2^31 to
2^31 - 1. Complex values are pairs of words, and both parts are checked, the
real part first.

=================  =========================  ==========================================
Quantity           Format                     Range of a valid solve
=================  =========================  ==========================================
R, r               Bits 47 to 0 of each       Exact sums. Bits 63 to 48 are ignored
                   memory word
A, W, d            Word, 30 fraction bits     Scaled diagonal in [2^28, 2^30),
                                              loaded diagonal below 2^31
U                  Word, 26 fraction bits     Magnitude below 32
Reciprocal         Exponent p (5 bits) and    1/d = q 2^-p in units of 2^30,
                   mantissa q (31 bits)       2^29 <= q <= 2^30
b, z, y, x         Word, solution scale       The column with the largest shift has 16
                                              bits below the Q2.12 LSB
Coefficient        14 bits, Q2.12             -8192 to 8191
=================  =========================  ==========================================

The sums of a Gram matrix obey ``|R_ij|^2 <= R_ii R_jj``, so after the scaling
every entry of A has a magnitude below 2^30, and every W and every pivot stays
below the loaded diagonal, which is below 2^31. Only U and the solution words grow without a bound
as the columns approach dependence, and their overflow is the failure that
such an input must give.

Steps
-----

The products ``conj(u) v`` and ``u v`` of two complex words are exact:

* ``conj(u) v = (u_re v_re + u_im v_im) + j (u_re v_im - u_im v_re)``
* ``u v = (u_re v_re - u_im v_im) + j (u_re v_im + u_im v_re)``

A sum over k is empty when k has no value.

1. Energy. ``E = sum_i R_ii`` over the eight diagonal entries, and
   ``energy = E >> 12``, taken as 0 when negative and as 2^32 - 1 when larger.
   The solve fails with reason 4 when ``energy < ENERGY_FLOOR``.

2. Diagonal. The solve fails with reason 2 at the first i whose ``R_ii`` is
   not positive.

3. Column shifts. ``e_i`` is the position of the leading one of ``R_ii`` (0 to
   46), and ``s_i = (e_i >> 1) - 14`` (-14 to 9). The scaled diagonal
   ``R_ii 2^(-2 s_i)`` then lies in [2^28, 2^30). The common shift of the
   right-hand side is ``c = max_i s_i + 2``.

4. Scaling, for the entries in the order of the sums map, then for r:

   * ``A_ij = R_ij >> (s_i + s_j)`` for each part. The imaginary part of a
     diagonal entry is taken as zero.
   * ``b_i = r_i >> (s_i + c)`` for each part.

   Each part must fit its word.

5. Factorization, for each column j from 0 to 7:

   a. ``W_0j = A_0j``, and for i from 1 to j - 1,
      ``W_ij = (2^26 A_ij - sum_(k<i) conj(U_ki) W_kj) >> 26``.
   b. For i from 0 to j - 1, ``U_ij = (q_i W_ij) >> (p_i + 4)`` for each part.
   c. ``d_j = (2^26 A_jj + 2^10 LOADING A_jj - sum_(k<j) Re(conj(U_kj) W_kj)) >> 26``.
      It must fit its word, and the solve fails with reason 2 and detail j
      when ``d_j`` is not positive.
   d. ``p_j`` is the position of the leading one of ``d_j``, and
      ``q_j = 2^(p_j + 30) / d_j``, rounded down.

   Every W and U must fit its word. The loading enters the pivot sum itself,
   so it is rounded once with the pivot, and A keeps its unloaded diagonal.

6. Forward substitution. ``z_0 = b_0``, and for i from 1 to 7,
   ``z_i = (2^26 b_i - sum_(k<i) conj(U_ki) z_k) >> 26``.

7. Pivots. ``y_i = (q_i z_i) >> p_i`` for each part, i from 0 to 7.

8. Back substitution. ``x_7 = y_7``, and for i from 6 down to 0,
   ``x_i = (2^26 y_i - sum_(k>i) U_ik x_k) >> 26``.

   Every z, y and x must fit its word.

9. Rounding. With ``n_i = s_i - max_j s_j + 15`` (-8 to 15),
   ``h = x_i >> n_i`` must fit its word, and the coefficient is
   ``(h + 1) >> 1`` for each part. This rounds ``x_i 2^(-n_i - 1)`` half up.
   Each part must lie in -8192 to 8191.

10. Tap-0 window. ``v = (a0_re^2 + a0_im^2) >> 12`` from the rounded a0. The
    solve fails with reason 5 and detail v when ``v < TAP0_MIN`` or
    ``v > TAP0_MAX``.

Steps 3 and 9 undo each other. The solved system is ``A' x = b`` with
``A' = 2^-30 S R S`` and ``S = diag(2^-s_i)``, so the coefficient in LSB of
Q2.12 is ``x_i 2^-(s_i + 16 - max_j s_j)``. For the column with the largest
shift, x is the coefficient with 16 more fraction bits, and a column whose
shift is m smaller keeps 16 - m of them. At rms 0.05 the order-3 columns have
shifts about 7 below the order-1 columns, so they still keep 9 bits below the
Q2.12 LSB.

Accuracy
--------

The table gives the largest distance of any real or imaginary part of the
rounded result from the double-precision solution of the same R and r with
the same loading (``R_ii (1 + LOADING / 2^16)`` on the diagonal), over 100
inputs a row, from a run of ``python3 -m pytest -s model/test_solver.py``.
The drive is complex Gaussian at the given rms in Q1.15, and the feedback is
``0.8 x - 0.1 x |x|^2 + 0.05 x(n-1)`` in Q1.15. This is the test of
finding DR-10 of the design review, and it holds every part within
0.75 LSB.

=====  ========  ====================  ====================
rms    LOADING   Order 1, LSB          Order 3, LSB
=====  ========  ====================  ====================
0.25   0x0000    0.499                 0.501
0.25   0x0010    0.499                 0.502
0.1    0x0000    0.423                 0.505
0.1    0x0010    0.499                 0.510
0.05   0x0000    0.377                 0.565
0.05   0x0010    0.500                 0.551
=====  ========  ====================  ====================

Note that a loading proportional to each diagonal still biases the cubic
coefficients at low levels. The drive x and its cubic term are about 0.8
correlated in the same tap, and the loading moves the solution along their
difference by an amount that, in coefficient units, grows as 1/rms^2. With a
LOADING of 0x0100 the double-precision solution at rms 0.05 has cubic
coefficients near 3, outside Q2.12, so the solve fails with reason 3. The same
amplifier at rms 0.05 solved in every one of 40 trials with LOADING up to
0x0060, and failed in 15% of them at 0x0080. The reset value is therefore
0x0001, at which the cubic taps stay within 6% of the unloaded fit at rms
0.05.

Implementation
--------------

The solver keeps its working values in the ``sums`` memory, one complex value
a word, with the real part in bits 31 to 0 and the imaginary part in bits 63
to 32. The inputs are read once, in steps 1 and 4, and the packed values are
written over them.

=========  ==============================================================
Words      Contents
=========  ==============================================================
0 to 35    A at index t, then W. The diagonal word then holds
           ``{p_j, q_j}`` (p in bits 36 to 32, q in bits 30 to 0)
36 to 43   b, then z, y and x
44 to 51   The coefficients, each part sign-extended to 32 bits
88 to 123  U_ij at 88 + t
=========  ==============================================================

One multiplier of 32 by 17 bits forms every product in two passes, one for the
upper 16 bits of the second operand and one for the lower 16. It takes two
pipeline stages of 32 by 9 bits and their sum. Each pass is added exactly into
a 67-bit accumulator, which holds any sum above without loss. A sum is then
shifted once and checked against its word. The initial term of a sum (A, b or
y times 2^26) enters as one more pass of the word times 2^10, shifted by 16.
Step 1 and step 4 pass the 48-bit inputs as their upper 32 bits and their lower
16 bits, and step 9 passes x times 1.

Work is launched in windows of four cycles. A window reads two words, X and Y,
and its four passes run in the next window. A write goes out in the first
cycle of a window, and a read that a window launches sees every write of a
window launched four or more windows before it. Where a window reads a result
of the previous few windows, it waits until every result in flight is written.
The reciprocal of a pivot is found by restoring division, one bit a cycle in
31 cycles, while the next column goes on, and the first window that needs it
waits for it.

Cycle count
-----------

The schedule does not depend on the data. Every successful solve takes 1,937
cycles from ``sol_start`` to ``sol_done``, within the specification's limit of
3,000. A failed solve ends at its first failure, after 44 cycles for an energy
or diagonal failure and after 77 to 1,926 cycles for the other failures in the
vectors. These figures are from the unit testbench run of
``tests/solver/run.sh``, which also fails any solve longer than 3,000 cycles.

Size
----

A Yosys run in ``build/solver`` (``synth -top ldl_solver``) gives 9,076 generic
cells. Mapped to the kit's SS LVT cells by ABC it gives 8,951 cells, of which
1,274 are flops. The project's synthesis tool, at 1.0 GHz with the SS LVT
libraries, gives 6,620 cells with the same 1,274 flops and meets the clock by
3 ps in its own estimate of the layout, with a multiplier stage as the worst
path. The solver has not been placed, so no timing with real wires exists yet.

Verification
------------

``model/test_solver.py`` checks the model against double precision at the
levels above, the failures of dead feedback, feedback of another probe,
dependent columns and each limit of the checks, and that the committed vectors
are those that the generator writes. ``model/gen_solver_cases.py`` writes the
vectors of ``tests/cases/solver``, each a set of input words and registers with
the model's outcome. Most take their sums from the correlation model
(``model/correlation.py``) on a drive and an amplifier output, and a few are
written directly to reach the ends of the shift ranges. ``tests/solver/run.sh`` builds the unit testbench, which
loads each vector into the sums memory through its wrapper, runs the RTL, and
compares the outcome, the coefficients and their order bit for bit. It also
checks that the solver stays off the sums port outside the solve, that
changing ``loading`` or pulsing ``sol_start`` again during a solve has no
effect, and that a reset in the middle of a solve ends it without
``sol_done``. The same testbench also passes in the simulator in four states,
from an unknown start and from three random start states of the solver, and
in Icarus Verilog. Gate-level simulation of the solver has not been run.
