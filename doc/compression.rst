Compression
===========

Two units turn the tracked eigenvectors into a report. The aligner rotates
every finished vector so that its entry at the reference port (port 0) is
real and positive, which removes the arbitrary phase that each Rayleigh
quotient iteration leaves and makes vectors of neighbouring subbands
comparable. When the last subband of a report is done, the lanes take the DFT
of every port's coefficients across the N3 subbands. The compressor sums the
energy per layer and DFT bin, keeps the M strongest bins of each layer,
quantizes their coefficients to a 3-bit amplitude and a 16-PSK phase, and
writes the report into the report buffer.

Everything below is integer arithmetic, with the notation of *Numerics*
(``rnd``, ``sat_b``, arithmetic right shifts). ``model/aligner.py`` and
``model/compressor.py`` implement these definitions, and the hardware must
match them bit for bit.

Alignment
---------

The aligner receives the reference entry ``vn_0`` of the normalized vector as
two 18-bit integers ``(a, b)`` (Q16, value = integer / 2^16) and returns a
rotation factor ``f = (fr, fi)`` in the same format, with a weak flag. The
lanes then multiply every entry by ``f`` and store the result as *Numerics*
describes. ``f`` is ``exp(-j angle(vn_0))`` computed by a CORDIC: we rotate
the reference onto the positive real axis in 17 micro-rotations and apply the
same micro-rotations to a unit vector that starts at 1/K, where K is the gain
of the micro-rotations.

The registers are ``x`` and ``y`` (24 bits, the reference with four guard
bits) and ``u`` and ``w`` (22 bits, 20 fraction bits). With
``K = prod(sqrt(1 + 2^(-2i)), i = 0..16) = 1.6467602581`` the constants are
``U0 = round(2^20 / K) = 636751`` and ``WEAK_LIMIT = round(K * 2^12) = 6745``.

#. ``x = a * 16``, ``y = b * 16``, ``u = U0``, ``w = 0``.
#. If ``x < 0``, we first turn by a quarter: with ``y >= 0`` we set
   ``(x, y) = (y, -x)`` and ``(u, w) = (0, -U0)``, otherwise
   ``(x, y) = (-y, x)`` and ``(u, w) = (0, U0)``.
#. For ``i = 0`` to ``16``, with every right-hand side taken before the step:
   if ``y >= 0``, ``x += y >> i``, ``y -= x >> i``, ``u += w >> i`` and
   ``w -= u >> i``. Otherwise the four signs are reversed.
#. If ``x < WEAK_LIMIT`` the reference is weak: ``f = (65536, 0)`` and the
   flag is set. Otherwise ``f = (rnd(u, 4), rnd(w, 4))``.

After the steps ``x`` is about ``16 K |vn_0|``, so the weak test is
``|vn_0| < 2^-8``, 33 dB below the entry of a vector whose 32 entries are
equal. A weak vector is stored unrotated, and the sequencer counts it in
WEAK_REF_COUNT and sets the layer's weak-reference flag in the report. For
references above 0.05 the factor is within 6 units (of 2^16) of the exact
value, and its magnitude exceeds 1 by at most two units.

======================== ========================= ========================
reference ``(a, b)``     angle                     factor ``(fr, fi)``
======================== ========================= ========================
(46341, 46341)           45 degrees                (46341, -46341)
(-30000, 10000)          161.6 degrees             (-62173, -20724)
(0, -65536)              -90 degrees               (0, 65536)
(200, -100)              magnitude 0.0034          (65536, 0), weak
======================== ========================= ========================

DFT across subbands
-------------------

For layer l, port p and bin b the lanes form

  ``c(b) = sum over n of v_n W^(b n mod N3)``, with ``W = exp(-j 2 pi / N3)``,

from the stored Q15 entries ``v_n = (vr, vi)`` of subbands 0 to N3-1, in the
lane's multiplier with the entry as the 22-bit operand (sign-extended, not
shifted) and the twiddle as the 18-bit operand. The compressor supplies the
twiddle ``t_m = (tr, ti)`` for ``m = b n mod N3``:

  ``tr = round(2^16 cos(2 pi m / N3))``, ``ti = -round(2^16 sin(2 pi m / N3))``,

rounded to the nearest integer. Because the values are irrational except at
0, 1/2 and 1, no rounding is a tie. The table stores only ``m <= N3/2``, 109
entries for N3 from 1 to 19, and takes ``m > N3/2`` as the conjugate of
``N3 - m``. For N3 = 3 the twiddles are (65536, 0), (-32768, -56756) and
(-32768, 56756).

The accumulator adds ``vr tr - vi ti`` to the real part and ``vr ti + vi tr``
to the imaginary part, exactly, since a sum of 19 such products stays below
``19 * 2^32`` and never reaches the 40-bit saturation. The lane hands the sum
on as the coefficient

  ``cr = sat18(rnd(acc_re, 19))``, ``ci = sat18(rnd(acc_im, 19))``,

with 12 fraction bits. A normalized vector gives ``|c| <= N3``, so the
saturation acts only on a vector whose norm is well above 1.

Bin selection
-------------

The energy of a coefficient is ``E = cr^2 + ci^2`` (36 bits). In the first
pass the compressor sums it over the 32 ports into the bin energy
``S(l, b)`` (41 bits) and keeps the layer's peak ``P(l)``, the largest ``E``
of any bin and port of the layer.

A report keeps ``M = min(KEEP_M1 + 1, N3)`` bins of every layer: the M largest
``S(l, b)``, of two equal energies the lower bin. Slot 0 holds the strongest
bin, and the slots follow in descending energy with the same tie rule. Note
that M is the report's own value, which also sets its length.

Amplitude
---------

A kept coefficient gets the 3-bit amplitude

  ``a = 7 - (number of j in 1..7 with 2^j E <= P(l))``,

so every code is a 3.01 dB step of energy relative to the layer's peak, with
power-of-two thresholds:

====== ======================================= =============================
``a``  energy                                  for example, with P = 2.5e9
====== ======================================= =============================
7      ``E > P/2``                             (40000, 30000): 0 dB
6      ``P/4 < E <= P/2``
5      ``P/8 < E <= P/4``                      (20000, 10000): -7.0 dB
4      ``P/16 < E <= P/8``
3      ``P/32 < E <= P/16``
2      ``P/64 < E <= P/32``                    (8000, 0): -15.9 dB
1      ``P/128 < E <= P/64``                   (4000, 2000): -21.0 dB
0      ``E <= P/128``, and every ``E`` when    (1000, 0): -34.0 dB
       ``P = 0``
====== ======================================= =============================

The peak is taken over every bin of the first pass, not only the kept ones.
A layer whose strongest coefficient lies in a bin that was not kept therefore
has no amplitude 7.

Phase
-----

The phase is the 16-PSK index ``q = round(16 angle(c) / 2 pi) mod 16``,
decided by exact thresholds. We fold the coefficient into the first octant,
find its sector there, and unfold:

#. ``X = max(|cr|, |ci|)``, ``Y = min(|cr|, |ci|)``, and the coefficient is
   swapped when ``|ci| > |cr|``.
#. ``k = [2^16 Y > 13036 X] + [2^16 Y > 43790 X]``, where
   ``13036 = round(2^16 tan(pi/16))`` and ``43790 = round(2^16 tan(3 pi/16))``
   and a bracket is 1 when its comparison holds.
#. ``q1 = 4 - k`` when swapped, else ``k``.
#. ``q = q1`` for ``cr >= 0, ci >= 0``, ``8 - q1`` for ``cr < 0, ci >= 0``,
   ``8 + q1`` for ``cr < 0, ci < 0`` and ``16 - q1`` for ``cr >= 0, ci < 0``,
   all modulo 16.

A coefficient exactly on a sector boundary goes to the sector nearer the
axis, and a zero coefficient gets phase 0. For example (4096, 1000) at 13.7
degrees gives 1, (-3000, 3000) gives 6, (0, -5000) gives 12 and
(-4000, -900) at -167.3 degrees gives 9.

Report packing
--------------

The report's words are laid out as *Interface* gives them: the header word
with N3, M, L-1 and the sequence number, the flags word, two header words per
layer with the kept bins and the layer strength, and then seven words per
layer and slot with the 7-bit field ``{q, a}`` of every port. The sequencer
supplies the flags and the layer strengths (*Numerics*). The sequence number
is the compressor's own count of committed reports since ``rst_n``, modulo
256.

When the word count ``W = 2 + 2L + 7LM`` is odd, the compressor also writes a
zero at word W, so the last beat of the output reads a defined word.

Aligner hardware
----------------

``u_aligner`` (``vt_aligner``) runs one micro-rotation a cycle with four
shifters and four adders. Each shifter has its own copy of the iteration count
and the unit rotation its own copy of the direction, so that their fan-out
does not lengthen the loop. The reference is turned into the right half-plane
and loaded in the request cycle, and the factor is held until the next
request. The working registers sit behind a clock gate that is open only
while a request is loaded or rotated.

=================== ===== ====== ==============================================
port                bits  dir    meaning
=================== ===== ====== ==============================================
``scan_en``         1     in     scan shift, to the clock gates
``align_request``   1     in     pulse, the reference is taken in this cycle
``align_reference`` 36    in     ``{b, a}``, used only in the request cycle
``align_valid``     1     out    pulse exactly 19 cycles after the request
``align_factor``    36    out    ``{fi, fr}``, held until the next request
``align_weak``      1     out    weak flag, held like the factor
=================== ===== ====== ==============================================

A reset drops a computation in progress, and the outputs return to the factor
1 with the flag clear.

Compressor hardware
-------------------

``u_compressor`` (``vt_compressor``) works on one stream of coefficients from
the hub's gather, at most one a cycle and without backpressure. The
sequencer pulses ``report_begin`` and runs the first pass of every layer:
bins 0 to N3-1, and within a bin the ports 0 to 31 in ascending order. The
compressor counts the coefficients itself, so the stream carries no tags.
Each coefficient goes through a four-stage pipeline (``vt_coefficient_pipe``)
that gives its energy and its phase. ``vt_bin_select`` adds the energies of a
bin, inserts every finished bin into a list of eight sorted by energy, and at
the end of each layer stores the list's bins and the layer's peak.

After the last layer the compressor waits for ``report_free``, writes the
header, flags and layer words, and raises ``bins_ready``. The sequencer then
reads ``kept_bins`` and runs the second pass: for every layer the kept slots
0 to M-1, and within a slot the ports in ascending order. The amplitude is
decided against the stored peak, ``vt_code_packer`` packs the 7-bit fields
into words as the ports arrive, and the words go to the buffer in address
order. After the last word (and the pad word) the compressor commits the
report, pulses ``report_written`` and is ready for the next
``report_begin``.

Every register group that loads on an enable sits behind its own clock gate,
and the stages of the coefficient pipeline are clocked only for a valid
coefficient, so the compressor draws little power while the lanes track the
subbands.

The twiddle table (``vt_twiddle_table``) answers the sequencer's requests
two cycles later for the N3 captured at ``report_begin``. Requests must
therefore start in the cycle after ``report_begin`` at the earliest.

======================= ===== ====== ==============================================
port                    bits  dir    meaning
======================= ===== ====== ==============================================
``scan_en``             1     in     scan shift, to the clock gates
``report_begin``        1     in     pulse, only while no report is in the compressor
``report_count_n3``     5     in     N3, taken with ``report_begin``
``report_keep_m1``      3     in     KEEP_M1 of the report
``report_layers_m1``    2     in     L-1
``report_flags``        12    in     word 1 bits [11:0]
``report_strength``     32    in     strength of layer l in bits [8l+7:8l]
``kept_count``          4     out    M, valid from the second cycle after
                                     ``report_begin``
``twiddle_request``     1     in     request in cycle t
``twiddle_index``       5     in     m, 0 to N3-1
``twiddle``             36    out    ``{ti, tr}`` in cycle t+2
``coefficient_valid``   1     in     one coefficient this cycle
``coefficient``         36    in     ``{ci, cr}``
``bins_ready``          1     out    level from the end of the header writes to
                                     the commit
``kept_bins``           160   out    bin of layer l, slot m in bits
                                     [5(8l+m)+4:5(8l+m)], zero for m >= M,
                                     undefined for l >= L
``report_written``      1     out    pulse with ``report_commit``
``report_free``         1     in     a report buffer is free for writing
``report_write``        1     out    word write strobe
``report_address``      8     out    word address
``report_data``         32    out    word
``report_commit``       1     out    pulse after the last write
``report_words``        8     out    W, valid with ``report_commit``
======================= ===== ====== ==============================================

At 8 lanes a DFT round of the lanes (one port of every lane, N3 subbands)
gives 8 coefficients, which the hub hands over in 8 cycles while the next
round runs. With N3 = 19, M = 8 and L = 4 the first pass is 76 bins of 4
rounds and the second 32 slots of 4 rounds, about 5,800 and 2,400 cycles. The
compressor adds about 20 cycles between the passes and about 10 after the
last coefficient. For N3 below the lane count the sequencer makes a round
last at least as many cycles as there are lanes, because the hub gives out
one coefficient a cycle.

Verification
------------

``make model-check-compression`` runs ``model/check_compression.py``, which
compares the model with floating-point arithmetic and exits with an error on
any miss. It checks every twiddle against the exactly rounded value (at 40
digits), the aligner's factor and weak flag on 20,000 references, and ten
reports of synthetic channels (N3 from 1 to 19, some with a zero or a single
port layer) decoded from their words: the kept bins against the
floating-point bin energies, and every amplitude and phase against the
floating-point coefficient. A result may differ from floating point only
where the floating-point value lies within the rounding of the coefficient
(2^-12 plus N3 times 2^-16) of a threshold. Its option ``--fault`` corrupts
one result on purpose, and the check then fails.

The unit testbenches take their vectors from the model.
``tests/unit/compressor_vectors.py`` writes them into
``tests/cases/unit_compression``, and ``make compression-vectors`` rewrites
them. ``make unit-compression`` checks that the committed vectors are what
the model gives today, then runs ``aligner_tb`` (825 references with the axes,
the extremes of the 18-bit range, both sides of the weak limit, a reset
during a computation and a request in the first cycle after a reset) and
``compressor_tb`` (every twiddle of the table, twiddle requests at the port,
and twelve reports with random gaps in the stream, a held report buffer,
coefficients exactly on every amplitude threshold and sector boundary, equal
bin energies, an odd word count, N3 = 1, and a report cut short by a reset).
