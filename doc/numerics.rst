Numerics
========

The engine computes every eigenvector with integer arithmetic that the lanes, the hub and the
scalar unit can reproduce bit for bit. This document defines each step exactly. The Python model
in ``model/`` (``numerics.py`` for the arithmetic, ``engine.py`` for the seeds, flags and report)
implements the same definitions, and the testbench compares the RTL's reports against it. Where
this text and the model disagree, one of them has a bug and both are corrected together.

Notation
--------

All values are two's complement integers. Right shifts are arithmetic.

============================ ======================================================================
``rnd(x, s)``                ``(x + 2^(s-1)) >> s`` for ``s > 0`` (round half up), ``x`` for
                             ``s = 0``, and ``x << -s`` for ``s < 0``
``sat_b(x)``                 ``x`` clamped to ``[-2^(b-1), 2^(b-1) - 1]``
``bitlen(x)``                number of bits of a non-negative ``x`` (``bitlen(0) = 0``,
                             ``bitlen(1) = 1``, ``bitlen(2^k) = k + 1``)
``clamp(x, a, b)``           ``x`` limited to ``[a, b]``
============================ ======================================================================

A complex product ``a b`` is four real products: the real part is ``ar br - ai bi`` and the
imaginary part ``ar bi + ai br``. With a conjugate, ``a conj(b)`` has the real part
``ar br + ai bi`` and the imaginary part ``ai br - ar bi``. Every real multiply of a lane takes
a 22-bit operand and an 18-bit operand and gives a 40-bit product, and the lane's 40-bit
accumulator adds one product per real part per cycle and saturates. Rounding and shifting happen
only after the last product of a sum has been added. In normal operation no sum comes near the
40-bit range, so the lanes, the hub's adder tree and the model may add in any order and get the
same result. A sum is out of range when the sum of the magnitudes of its terms (its products and
any starting value) reaches 2^39. The model counts every such sum, and the case generator refuses a
case with one. Such sums do occur when a layer's seed is far from every eigenvector of its matrix
(for example when the channel changes completely between subbands), because the shifted matrix is
then indefinite and ``L`` grows. In random tests of that kind every layer with an out-of-range sum
also had positive pivots in both factorizations, so it is flagged as a crossing and restarts in the
next subband. The model saturates the exact sum once. The report words after the header, the
crossing, weak-reference and cold-seed counts, and all of these for every later report until
``rst_n``, are then free.

Number formats
--------------

Matrix values are kept in buffer units (the input mantissa times ``2^14``) in the covariance
buffers, and in matrix units (one step of the input mantissa) as operands. The sender uses the
block exponent to bring the largest entries near full scale, so the trace of a subband stays
below ``32 * 2^15 = 2^20`` matrix units and every eigenvalue and shift fits the 22-bit operand.
Scalars (``mu``, ``rho``, ``sigma``, ``lambda``) are held in S format, which is matrix units
times ``2^16``, in 40-bit registers of the scalar unit.

=========================== ======= ================================================================
value                       bits    meaning of the integer
=========================== ======= ================================================================
covariance buffer word       32+32  I and Q of one entry, buffer units (input mantissa << 14)
matrix operand               22     matrix units
working matrix entry         22+22  matrix units; after its pivot step an L mantissa (see below)
L mantissa                   22     ``l * 2^16``
pivot reciprocal             18, 5  ``rm`` and ``n``, ``1/d = rm * 2^-(16+n)``
column broadcast             18     ``rnd(a, 4)`` of a working-matrix entry, matrix units * 16
unit vector                  18     Q16, entry = integer / 2^16 (seeds, solve right-hand sides,
                                    normalized results, aligner reference)
solve mantissa               18     one exponent per vector, largest component in
                                    ``[2^15, 2^16]`` after renormalization
stored vector entry          16+16  Q15, entry = integer / 2^15
scalar                       40     S format, matrix units * 2^16
=========================== ======= ================================================================

Each layer of a subband goes through the same steps, in this order:

========================================= ===================== ==================================
step                                      units                 result
========================================= ===================== ==================================
deflation (layers 1 to 3)                 lanes, scalar unit    ``R_l`` and its trace ``T_l``
seed, or replacement column               lanes, hub, scalar    unit vector ``v``
quotient and residual                     lanes, hub, scalar    ``mu``, ``rho``
first iteration                           all                   ``vn``, ``mu'``, ``rho'``
second iteration                          all                   the layer's vector and ``lambda``
alignment and store                       aligner, lanes        stored vector, valid flags
========================================= ===================== ==================================

An iteration is the shift, the factorization of ``R_l - sigma I``, the forward solve, a
renormalization, the diagonal scaling, a renormalization, the back solve, and the normalization
with its renormalization and the quotient update. The sections below define each step.

Ingest
------

An input entry (16-bit mantissa ``m``, block exponent ``e``, value ``m 2^e``) is written into the
covariance buffer as ``B = m << 14`` for I and Q, in row ``i`` for the upper-triangle entry
``(i, j)`` and as its conjugate in row ``j``. The Q part of a diagonal entry is written as zero.
Ingest also sums the 32 diagonal words into the trace ``T_0`` (up to 35 bits).

The block exponent does not enter the eigenvector computation. It is used only by the layer
strength.

Matrix operands
---------------

Layer ``l`` of a subband works on ``R_l`` (``R_0`` is the input, ``R_l`` for ``l > 0`` is the
deflated matrix) and on its trace ``T_l``, which the scalar unit keeps in buffer units (see
`Deflation`_). The layer is empty when ``T_l <= T_0 >> 12``. An empty layer runs no iteration and
stores the zero vector (see `Seeds and valid flags`_).

Every matrix operand read from the covariance buffer is ``r = sat22(rnd(B, 14))``, for I and Q
alike, which is the input mantissa itself for ``R_0`` and the rounded deflated value for later
layers. The shift is a constant, so the read path needs no shifter. Every entry of a positive
semidefinite matrix is at most its largest diagonal, so the operands stay below ``2^15``.

Quotient and residual
---------------------

For the seed ``v`` (unit vector, Q16) the lanes compute, per row ``i``:

#. ``y_i = sum_j r_ij v_j`` in the accumulator (matrix units * 2^16), all 32 columns.
#. ``yq_i = sat22(rnd(y_i, 15))`` (matrix units * 2).
#. ``mu_acc = sum_i Re(conj(v_i) yq_i)`` through the hub adder tree, and
   ``mu = rnd(mu_acc, 1)`` (S format).
#. ``mo = sat22(rnd(mu, 15))`` (matrix units * 2) is loaded into every lane as a 22-bit operand,
   and ``res_i = (yq_i << 16) - mo v_i`` (two real products, matrix units * 2^17).
#. Renormalization of ``res`` (see `Block floating point`_) gives mantissas ``resm`` and the shift
   ``s``. ``N = sum_i (Re(resm_i)^2 + Im(resm_i)^2)`` through the hub adder tree.
#. ``rho = 0`` when ``N = 0``, otherwise the scalar unit's square root gives
   ``sqrt(N) = P 2^x`` (see `Scalar unit`_, ``x = e/2 - 25``) and ``rho = rnd(P, -(x + s - 1))``
   (S format).

Shift
-----

Each of the two iterations factors ``R_l - sigma I`` with

``sigma = mu + rho + 64 * 2^16`` (S format)

where ``mu`` and ``rho`` come from the quotient step in the first iteration and from the quotient
update of the first iteration (see `Normalization and quotient update`_) in the second. The
constant is a margin of 64 matrix units that covers the rounding of the matrix, so that
``R_l - sigma I`` stays negative semidefinite while the seed is near the tracked eigenvector. The
shift applied to the diagonal is

``so = clamp(rnd(sigma, 16), 0, 2^21 - 1)`` (matrix units).

A plain shift at ``mu`` fails on a matrix whose leading block is exactly singular at the
eigenvalue. With port 31 silent and every other entry of ``R`` equal, pivot 30 is zero at
``sigma = mu`` in exact arithmetic, and in fixed point its sign depends on the rounding of
``mu``. A positive or floored pivot there makes the solve return its own right-hand side. With
``rho`` and the margin every pivot is negative (pivot 30 is -3071 matrix units for that matrix in
the accuracy check, against -444 at ``sigma = mu``), and the solve grows in the direction of
the eigenvector.

Factorization
-------------

The working matrix ``W`` holds the lower triangle (``j <= i``). It starts as
``W_ij = r_ij`` for ``j < i`` and ``W_ii = sat22(r_ii - so)`` with a zero imaginary part (the
first pivot step reads the covariance buffer and writes the working matrix). For
``k = 0 .. 31``:

#. Pivot ``d = Re(W_kk)``. A positive ``d`` is an eigenvalue crossing and is counted.
#. Floor: if ``|d| < 32``, ``d`` becomes ``-32`` for ``d <= 0`` and ``+32`` for ``d > 0``. The
   floor keeps the sign and only limits the magnitude.
#. Reciprocal: ``(ym, n) = recip(|d|)``, ``rm = ym`` for ``d > 0`` and ``-ym`` otherwise.
#. Column broadcast: for ``i > k``, ``c_i = sat18(rnd(W_ik, 4))`` from the entry before scaling.
#. Scaling: for ``i > k``, ``lm_ik = sat22(rnd(W_ik * rm, n))`` for I and Q (two real products).
   ``lm_ik`` replaces ``W_ik``.
#. Update: for ``k < j <= i``,
   ``W_ij = sat22(rnd(sat40((W_ij << 12) - lm_ik conj(c_j)), 12))``.
   The imaginary part of a diagonal entry is not used.

The pivot's ``rm`` and ``n`` are kept with the diagonal entry (``rm`` in I, ``n`` in Q of the
working-matrix word). ``n`` is at least 6 because of the floor. ``L`` is unit lower triangular
with ``l_ik = lm_ik 2^-16`` and ``D = diag(d)``.

In normal operation all pivots are negative and ``|l|`` stays below about 16 (the range of the
mantissa is 32). The row of a silent port has zero entries, so its ``l`` is zero as well.

Block floating point
--------------------

A solve vector has 18-bit mantissas and one exponent. Renormalization takes a vector of
accumulator values ``x``, finds ``m``, the largest ``|Re(x_i)|`` or ``|Im(x_i)|`` over all
entries (the hub's maximum tree), and forms

``s = max(0, bitlen(m) - 16)``, ``xm_i = sat18(rnd(x_i, s))``

so the largest component lies in ``[2^15, 2^16]``. A vector whose largest component is already
below ``2^15`` keeps its values (``s = 0``), and a zero vector stays zero. The same rule is used
for the residual, the forward solve, the diagonal scaling, the back solve and the cold seed.

Solve
-----

The solve computes ``w`` from ``(L D L^H) w = v`` for the unit vector ``v`` (Q16).

Forward solve, for ``i = 0 .. 31`` (each lane keeps its rows' sums):

#. ``zacc_i = (v_i << 11) - sum_{j<i} lm_ij zb_j`` (units ``2^-27``).
#. ``zb_i = sat18(rnd(zacc_i, 16))`` is broadcast to the later rows (units ``2^-11``).

Renormalizing ``zacc`` gives ``zm`` and ``s_z``.

Diagonal scaling, per row: ``uacc_i = rnd(zm_i * rm_i, n_i - 6)`` for I and Q. Renormalizing
``uacc`` gives ``um`` and ``s_u``.

Back solve, for ``i = 31 .. 0``:

#. ``wacc_i = (um_i << 13) - sum_{j>i} conj(lm_ji) wb_j``.
#. ``wb_i = sat18(rnd(wacc_i, 16))`` is broadcast to the earlier rows.

The broadcast formats leave headroom for growth inside a triangular solve: ``zb`` holds 64 times
``|v|``, and ``wb`` holds about 16 times the largest ``u``. Note that the back solve is the last
step before normalization, so its broadcast rounding goes straight into the result, while rounding
in the forward solve and the diagonal scaling acts like a change of the right-hand side and is
damped by the iteration.

Normalization and quotient update
---------------------------------

The back-solve sums ``wacc`` are normalized:

#. Renormalizing ``wacc`` gives ``wm`` and ``s_w``.
#. ``N = sum_i (Re(wm_i)^2 + Im(wm_i)^2)``, below ``2^38``.
#. ``(ym, p) = invsqrt(N)``.
#. ``vn_i = sat18(rnd(wm_i * ym, p - 16))`` (Q16).

The exponent of ``wacc`` in ``1 / matrix`` units is ``s_z + s_u - 62``, so ``||w|| = sqrt(N)
2^(s_z + s_u + s_w - 62)``. With ``t = p + s_z + s_u + s_w - 62``:

#. ``rho' = rnd(ym, t - 16)`` (S format), which is ``1/||w||``.
#. ``c = sat18(rnd(sum_i Re(conj(vn_i) v_i), 15))`` (Q17, about ``-1`` near convergence).
#. ``mu' = (so << 16) + rnd(c * ym, t + 1)`` (S format), the quotient of ``vn`` from ``w^H v``.

``vn`` is the next iterate, and ``mu'`` and ``rho'`` give the next shift. After the second
iteration ``vn`` is the layer's vector and ``mu'`` its eigenvalue ``lambda``. A zero ``w``
(``N = 0``) gives a zero ``vn``, ``rho' = 0`` and ``mu' = so << 16``.

Seeds and valid flags
---------------------

Every layer has two valid flags, cleared by ``rst_n``:

=================== ===================================================================
flag                rule
=================== ===================================================================
``copy_valid[l]``   written only when subband 0's vector of layer ``l`` is stored (into the
                    copy that seeds the next report), tested only when that copy seeds subband
                    0 of the next report
``run_valid[l]``    written whenever a vector of layer ``l`` is stored, tested when the vector
                    of subband ``n - 1`` seeds subband ``n > 0``
=================== ===================================================================

A flag is written as 1 when the stored vector's squared norm
``sum_i (I_i^2 + Q_i^2)`` (Q30) is at least ``2^28`` (a norm of 0.5) and the layer's second
factorization had no positive pivot, and as 0 otherwise. A positive pivot in the second
factorization means that the tracked vector belongs to an eigenvalue below the top of ``R_l``
(the eigenvalues have crossed), and the factorization of that indefinite matrix is not reliable,
so the layer restarts from the replacement column in the next subband. The seed
of a layer is the stored vector shifted left by one bit (Q15 to Q16). An invalid seed is replaced
by the column of ``R_l`` with the largest diagonal operand ``Re(r_jj)`` (the lowest ``j`` on a
tie), renormalized and normalized as in steps 1 to 4 of `Normalization and quotient update`_. The
replacement is counted (COLD_SEED_COUNT) and sets the layer's cold-seed flag in the report.

An empty layer stores the zero vector, so both of its flags are written as 0 and the layer starts
from the replacement column the next time it is not empty. This also covers a layer whose
subband-0 copy is zero: subband 0 of the next report tests ``copy_valid``, never the zero copy.
An empty layer counts nothing and its aligner is not run. An empty layer has ``lambda = 0``, so
every later layer of the subband is empty too.

A report abandoned after a malformed subband keeps the copies and flags of its subbands that
were taken in full. A layer that a report does not compute (LAYERS_M1 below it) keeps its copy and
both flags, so it resumes from that copy when a later report computes it again.

Deflation
---------

After layer ``l`` has stored its vector ``s`` (Q15), layer ``l + 1`` works on

``R_{l+1} = R_l - lambda v v^H``, with ``v = s << 1`` (Q16),

computed as follows:

#. ``lo = sat22(rnd(lambda, 16))`` (matrix units), loaded into every lane as a 22-bit operand.
#. ``g_i = sat22(rnd(lo * v_i, 16))`` for I and Q (matrix units).
#. ``B'_ij = sat32(B_ij - rnd(g_i conj(v_j), 2))`` for every ``i`` and ``j`` of the full rows, and
   the Q part of a diagonal word is written as zero.
#. ``T_{l+1} = T_l - rnd(lambda, 2)`` (buffer units).

The deflated matrix is not exactly Hermitian after rounding. The matrix-vector product uses full
rows, and the factorization uses only the lower triangle. The deflation uses the stored (aligned)
vector, which differs from ``vn`` only by its phase and the Q15 rounding.

Alignment and store
-------------------

The aligner takes ``vn_0`` (Q16) and returns a factor ``f`` (Q16) and a weak flag, as
*Compression* defines them. Every entry is then rotated and stored:

``p_i = vn_i f`` (Q32), ``s_i = sat16(rnd(p_i, 17))`` for I and Q (Q15).

A weak reference gives ``f = 1`` (65536), is counted (WEAK_REF_COUNT) and sets the layer's weak
flag in the report.

Scalar unit
-----------

The reciprocal normalizes the input, looks up a seed, takes one Newton step with two multiplies
and packs the result, which fits the pivot loop. The inverse square root is not in the pivot loop
and takes two Newton steps of three multiplies each from a smaller table. All intermediate values
are unsigned.

Reciprocal ``recip(a)`` for ``1 <= a < 2^22`` returns ``(ym, n)`` with ``1/a = ym 2^-(16+n)``:

#. ``n = bitlen(a)``, ``xm = a << (18 - n)`` (``a >> (n - 18)`` when ``n > 18``), so
   ``xm`` is in ``[2^17, 2^18)``.
#. ``y0 = RT[(xm >> 10) & 127]``.
#. ``h = rnd(2^29 - xm * y0, 11)``.
#. ``ym = min(rnd(y0 * h, 11), 2^17 - 1)``.

Inverse square root ``invsqrt(x)`` for ``x >= 1`` returns ``(ym, p)`` with
``1/sqrt(x) = ym 2^-p``:

#. ``e = bitlen(x) - 18``, plus one if odd, and ``xm = x >> e`` (``x << -e`` for ``e < 0``),
   so ``xm`` is in ``[2^16, 2^18)``.
#. ``y = ST[xm >> 11]`` (index 32 to 127).
#. Two Newton steps, first with ``q = 10`` and then with ``q = 17``:
   ``f = rnd(xm * y, q)``, ``h = rnd(3 * 2^(16+q) - f * y, q)``, ``y = rnd(y * h, q)``.
#. ``ym = min(y, 2^17 - 1)`` and ``p = 25 + e / 2``.

Square root: ``sqrt(x) = P 2^(e/2 - 25)`` with ``P = xm * ym``, from the same ``xm``, ``e``
and ``ym``.

The seed tables are the nearest integers to the reciprocal and the inverse square root at the
middle of each interval. Neither has a tie, and both can be generated with integer arithmetic:

============ ========= ================================================ =============
table        index     entry                                            range
============ ========= ================================================ =============
``RT[t]``    0 to 127  ``(2^20 + D) // (2 D)`` with ``D = 257 + 2t``    1026 to 2040
``ST[t]``    32 to 127 ``(isqrt(2^28 // (2t + 1)) + 1) // 2``            513 to 1016
============ ========= ================================================ =============

Over every 18-bit input the reciprocal is within ``2.2e-5`` and the inverse square root within
``1.4e-5`` of the exact value.

Layer strength
--------------

Word B of each layer's report header carries an 8-bit signed strength. For every subband in which
the layer is not empty and ``lambda > 0`` the sequencer forms
``bitlen(lambda) + e - 17``, which is ``floor(log2)`` of the eigenvalue in the input's true
scale (mantissa times ``2^e``). The report carries the largest figure over its subbands, clamped
to ``[-128, 127]``, or ``-128`` when there is none.

Counters and report flags
-------------------------

================== ======================================================= =================
counter            counts                                                  report flag
================== ======================================================= =================
CROSSING_COUNT     every positive pivot (before the floor) of both          word 1 [3:0]
                   factorizations of every layer
WEAK_REF_COUNT     every vector left unrotated by the aligner               word 1 [7:4]
COLD_SEED_COUNT    every seed replaced by the largest-diagonal column       word 1 [11:8]
================== ======================================================= =================

A report flag is set for a layer when its counter counted for that layer in any subband of the
report.

Accuracy
--------

``model/accuracy.py`` runs the model on the project's own channels (``model/channels.py``, all
seeded) and compares every stored vector ``v`` with the eigenvector ``x`` of the same quantized
matrix from double-precision ``numpy.linalg.eigh``. The figure is ``1 - |v^H x| / ||v||``. Each
layer is compared with the eigenvector of its own rank, except in the crossing channel, where it is
compared with the best match among the six strongest. The relative gap of a layer is the distance of
its eigenvalue to the nearer neighbour, divided by the largest eigenvalue. The check exits non-zero
when any of these bars is missed:

=================================== ================ ==================
seed                                relative gap     ``1 - |v^H x|``
=================================== ================ ==================
warm (previous subband or report)   at least 1e-2    at most 1e-4
warm                                at least 1e-3    at most 1e-3
replacement column                  at least 1e-2    at most 1e-2
=================================== ================ ==================

The bars hold for the channels below. On other channels a warm layer with a relative gap near 1e-3
can exceed 1e-3, as the estimate below gives.

A layer whose second factorization had a positive pivot is not held to a bar, because the report
flags it and the next subband restarts it. The check also fails when a slowly varying channel
counts crossings, when a seed at convergence gives a positive pivot, when the crossing channel
counts none, when the zero-reference channel counts no weak reference, when the rank-3 sequence
does not restart layer 3 from the replacement column, and when any sum could leave the
accumulator range.

The channels are:

=================== ===============================================================================
scenario            channel
=================== ===============================================================================
slow 1 to 6         six paths to four receive antennas with small delays and a slow phase drift,
                    three reports of 19 subbands, the first report cold
crossing            two reports of 19 subbands in which the two strongest eigenvalues cross
converged           the same matrix in six subbands, so every warm seed's quotient is within
                    about 1e-7 of its eigenvalue
zero reference      port 0 silent
silent port 31      port 31 silent and every other entry of the strongest layer equal, with three
                    weaker layers
all ones            port 31 silent and every other entry equal (rank 1)
rank 3              a full-rank report, then one whose subband 0 has rank 3, then full rank again
=================== ===============================================================================

The figures measured with this model (the worst layer of each class) are:

=============== ======== ================= ================= ================== ===========
scenario        layers   warm, gap 1e-2    warm, gap 1e-3    replacement,       crossings
                                                             gap 1e-2
=============== ======== ================= ================= ================== ===========
slow 1          227      8.7e-6            1.9e-4            5.7e-6             0
slow 2          228      4.1e-6            4.1e-6            5.6e-4             0
slow 3          227      2.0e-6            8.7e-5            1.3e-5             0
slow 4          228      4.4e-5            5.5e-5            4.9e-5             0
slow 5          228      1.1e-5            1.1e-5            3.7e-5             0
slow 6          227      3.6e-5            2.1e-4            2.1e-4             0
crossing        140      1.5e-6            1.5e-6            9.0e-4             29
converged       24       4.1e-6            4.1e-6            1.1e-5             0
zero reference  12       2.9e-6            2.9e-6            7.9e-5             0
silent port 31  12       1.0e-6            1.0e-6            1.6e-3             0
all ones        3        5.2e-9            5.2e-9            5.2e-9             0
rank 3          15       8.2e-7            8.2e-7            4.0e-4             0
=============== ======== ================= ================= ================== ===========

The weakest layers set the worst figures. For layers with a small gap the error is about
``(1.5e-4 / gap)^2``, where the ``1.5e-4`` is the rounding of the matrix operands to the input's
mantissa step, of the stored vectors used in the deflation and of the factorization, relative to
the largest eigenvalue. Layers with a large gap are limited by the convergence of two iterations
from the previous subband's vector instead. An error of ``1e-3`` is a rotation of about 2.6
degrees, well inside one 16-PSK step of the report.

In normal operation the shift stays a few percent above the tracked eigenvalue, because the
residual of a seed from the previous subband is of that order, so the pivot floor acts only near
convergence and on singular leading blocks (the converged and silent-port channels). A wrong floor
shows in the check: with ``--floor 65536`` (2^16 matrix units instead of 32) the floor clamps
ordinary pivots, and every scenario misses its bars (1778 misses, exit status 1).
