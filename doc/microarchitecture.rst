Microarchitecture
=================

The core of Vaportrail-EVT is an array of ``LANES`` identical lanes that run one command stream in
lockstep. The sequencer issues one command a cycle; the hub registers it and hands it to every lane,
together with one 36-bit broadcast operand chosen three cycles later. Every lane owns the rows of its
slots, its four memories and one complex MAC, so a command such as "update slot 2 with the broadcast
element" touches a different row in every lane. Results come back to the hub as lane partial sums
(an adder tree), lane magnitudes (a maximum tree) or one lane's gather register, and the scalar unit
turns sums into the quotient, shifts, reciprocals and inverse square roots that steer the next
commands. The arithmetic is the one in *Numerics*, bit for bit.

Both trees take two cycles. Their first stage sits right behind the long wires from the lanes, so it
only compresses each group of four partials to a sum and a carry row (and compares pairs of
magnitudes); the second stage adds and registers the sum, and also keeps it rounded 16 bits down
for the back solve's broadcast. The lanes' partials change only when a command emits them, so the
adder tree's registers are clocked (through a clock gate) only in the cycle after an emit and the sum
registers in the cycle after that; during reset both clear with the partials.

Rows and slots
--------------

Row i lies in block i / LANES at position i mod LANES. It goes to lane i mod LANES in even blocks and
to lane LANES - 1 - (i mod LANES) in odd blocks, and its slot in that lane is the block number. At
8 lanes lane 0 holds rows 0, 15, 16 and 31 in slots 0 to 3. A lane has ceil(32 / LANES) slots, and one
bank of each memory per four slots, so 4 to 7 lanes use two banks. At 9 and 10 lanes the last slot of
some lanes is empty, and a command on it has no effect there.

Slot ``s`` of a command therefore means a different row in every lane, and each lane tests the row
against the command's condition (every row, rows at or below element j, rows below j, or row j
itself). That test is how the triangular loops of the factorization and the solves run in SIMD: all
lanes step through the same slots and the rows that do not take part sit the cycle out.

Lane
----

A lane holds per slot a 2 x 40-bit row sum, an 18-bit complex vector entry, an 18-bit complex held
entry, and the current and the next 22-bit complex multiplier of the factorization. The row sums
carry y, z, u and w of the solve steps and, during a factorization, the 22-bit column entries of the
next step. The reciprocal of a row's pivot is kept in the row's diagonal word of the working matrix,
which the factorization no longer needs once the pivot is known. Every slot register group sits
behind its own clock gate, and ingest's writes are registered once at the lane.

.. list-table:: Lane pipeline
   :header-rows: 1
   :widths: 12 88

   * - stage
     - work
   * - C0
     - command register; row test; early SRAM read; gather register (row sum 16 bits down, held or
       vector entry, or the pivot diagonal)
   * - C1
     - SRAM access
   * - C2
     - SRAM data (registered at the macro); operand select for the 22-bit matrix operand A and the
       18-bit broadcast operand B, by one-hot selects decoded as the C2 part arrives; broadcast captures (sigma, reciprocal, held entry, row segments);
       late SRAM read for a command that starts its accumulator from memory
   * - C3, C4
     - four 22 x 18 multipliers, each in two stages; in real mode the second stage also adds the
       half unit of the reciprocal's rounding shift; at C4 the late word becomes the accumulator's
       start, with sigma taken off the diagonal
   * - C5
     - complex combine of the four products, accumulate and saturate to 40 bits; real-mode products
       shifted by the reciprocal's shift (already rounded: only the shift is left at C5)
   * - C6
     - rounding shift of the result (read from the accumulator register, which holds C5's result
       for every command that passed C5), shared by every output width, saturation to 32, 22, 18 or
       16 bits and write back to a slot register or an SRAM (the macro takes the write in the next
       cycle); the pivot diagonal has its own fixed rounder

In real mode the four multipliers take one real broadcast operand and two complex entries, so the
pivot's reciprocal scales two column entries a cycle. Conjugation of either operand costs nothing:
it only changes the signs of the four products at C5, where the start and two products meet in one
three-input sum. The accumulator's start (running value, a row sum, zero, or a memory word) is
chosen at C4, which leaves C5 with that sum and the saturation.

Commands
--------

A command is split by the stage that uses it. The sequencer sends the C0 part (41 bits) with the
command and the C2, C4, C5 and C6 parts (36, 8, 18 and 30 bits) two, four, five and six cycles later
from its own delay lines; the hub registers each part once and every lane registers it once more.
A lane therefore carries down its pipeline only what depends on its own rows: the row test, whether
the command meets the row's diagonal, whether the lane owns the element or the forwarded row, and
the column of a read at the row's own diagonal.

.. list-table:: Command fields
   :header-rows: 1
   :widths: 12 28 60

   * - part
     - fields
     - use
   * - C0
     - valid, slot, other slot, element, condition, read, buffer, half, column, diagonal read,
       store address, gather, real, step, capture next, accumulator start
     - row test, early SRAM read, gather register, step copy of the held column
   * - C2
     - slot, other slot, A, B, shift A, real, sigma, step, capture, late read, shift R
     - operand select, broadcast captures, late SRAM read, the real-mode shift
   * - C4
     - slot (the owner's slot for a start from the owner's row), accumulator start, sigma,
       operand shift
     - the accumulator's start, with sigma off the diagonal, through the lane's one C4 row read
   * - C5
     - slot, accumulator start, conjugations, negate, destination, emit, last, maximum clear, real
     - accumulate, partial sum, maximum, real-mode results
   * - C6
     - slot, accumulator start, destination, shift R, write memory, buffer, address, data
     - rounding, saturation and write back

The operand A is a memory word, the vector entry, the row sum (shifted by the vector's exponent), the
column entry, the multiplier, a stored 16-bit entry, the held entry or the broadcast as a real
22-bit value. The operand B is the broadcast, the vector entry, the held entry, the row's reciprocal
from its diagonal word, the row sum (shifted), or the broadcast for the row after the element and the
held entry elsewhere. A real-mode command on the column always names the even slot of its pair, so
the row read at C2 serves the even slot and one more read serves the odd one. The accumulator starts
from zero, its running value, the row sum, the owner's
row sum of the element, the shifted covariance word (W << 12, sigma off the diagonal) or the buffer
word for deflation ((B << 2) - 1, so that rounding the result by two gives B - rnd(t, 2)).

The hub's broadcast register takes, per command, the gathered lane value, the scalar unit's
reciprocal, the aligner's factor, the compressor's twiddle, the hub sum 16 bits down, a 36-bit
segment of the hub sum, or a constant from the sequencer.

Schedule of a layer
-------------------

For every layer the sequencer issues the phases below. Between phases it waits only as long as the
next phase's first read of a written register or memory needs: two to six cycles for slot
registers, nine for a memory word written by deflation. A phase that reads the vector store (the
deflation load, the warm seed and the DFT) also waits until the last store write has reached the
single-port macro, seven cycles after its command, so that no read meets a write there. A
reduction takes ten cycles from its last command to the scalar unit.

#. Deflation (layers 1 to 3): the previous layer's stored vector is loaded and scaled by lambda
   into the multipliers, then every row entry of the previous matrix is read, reduced by
   g_i conj(v_j) with v_j broadcast, and written to the other buffer's upper half.
#. Seed: the stored vector of the previous subband (of the previous report's subband 0 for
   subband 0), or, without a valid seed, the column of the largest diagonal, found by a maximum
   reduction of keys (diagonal value above, 31 minus the row below) and normalized.
#. Matrix-vector pass, quotient, residual, its maximum and norm, and sigma.
#. Twice: factorization, forward solve, its maximum, diagonal scaling, its maximum, back solve, its
   maximum, norm, unit vector, agreement with the old vector and the quotient update.
#. Alignment: port 0 goes to the aligner through the hub, its factor rotates every entry, and the
   16-bit entries are stored (twice for subband 0, the second time as the next report's seed).
   A maximum-free norm of the stored entries decides the seed-valid flag.

An empty layer (trace at or below 1/4096 of the subband's) stores zeros and skips the rest.

Factorization and pivot loop
----------------------------

Step k of the right-looking factorization broadcasts the column entries c_j, j = k+1 to 31, each
from its owner's held register, and every lane updates its rows i >= j: W_ij -= l_ik conj(c_j),
reading W_ij from the working matrix (from the covariance buffer in step 0, with sigma taken off the
diagonal) and writing it back. The first element of the step, j = k+1, is the look-ahead: its results
go to the row sums as the next column and, on the diagonal, to the pivot register, and in the same
command the current multiplier l_ik is written to the working matrix as L. The step command that
follows each pivot writes the pivot's reciprocal into the pivot row's diagonal word. Element j costs one
command for each slot that holds a row >= j, which with the zigzag order is within one of the mean
in every lane.

The look-ahead command starts the pivot loop of pivot k+1, which runs beside the rest of step k:

.. list-table:: Pivot loop, from the diagonal register
   :header-rows: 1
   :widths: 80 20

   * - step
     - cycles
   * - diagonal to the lane's gather register (forwarded from the rounder), hub gather register
     - 2
   * - scalar unit: floor, normalize, seed table, two multiply stages of the Newton step, pack
     - 6
   * - hub broadcast register, lane operand register
     - 2
   * - scaling multiply, first two entries of the column
     - 2
   * - last two entries of a lane's four rows
     - 1
   * - total at 8 lanes (at 4 and 5 lanes, four pairs: 15)
     - 13

The hub measures every pivot from the diagonal register's write to the last scaled pair in every
lane, and an immediate assertion fails if it takes more than 15 cycles. Four cycles after the
last pair a step command moves the next multipliers up and rounds the new column into the held
registers, and the next step may start. Pivot commands take precedence over element commands, so a
step costs its element commands plus four pivot commands, and never less than 20 cycles.

Solves
------

The forward solve runs right-looking: z_j, 16 bits down from its row sum, is gathered from its owner
and broadcast, and every lane subtracts l_ij z_j from its rows below j, the row j+1 first. The next
element can start six cycles later, when that row's sum is final. The back solve runs as dot products:
for row i every lane sums conj(l_ji) w_j over its own rows j > i, the owner of row i starting from
its u_i, and the hub's adder tree gives w_i exactly. The hub broadcasts w_i 16 bits down, which the
owner of row i takes as its held entry and the next element's critical command uses at once, and
then the full 80-bit sum in three segments, which the owner keeps as its row sum. One element takes
seven cycles.

Report tail
-----------

After the last subband of a report the lanes compute the DFT over the subbands for every port,
one (layer, bin) a round: per subband one command per slot multiplies the stored entry by the
twiddle, which the compressor returns two cycles after the sequencer's request. The last subband's
command leaves the rounded coefficient in the held register, and the next round gathers the 32
coefficients, one a cycle, for the compressor, starting eight commands in so that the last results
have landed. The first pass covers every bin, the compressor then picks the kept bins, and the
second pass covers those.

Sequencer
---------

The sequencer is one state machine with loop counters for slots, elements, steps and rounds, the
delay lines that send a command's C2, C4, C5 and C6 parts two, four, five and six cycles after its C0
part, a three-deep delay line for the hub's broadcast choice, and four- and one-cycle delay lines for the
scalar unit's pivot strobe, the aligner's request, the compressor's coefficient strobe and the twiddle
request. It holds the seed-valid flags (subband-0 copy and running, per layer), the report's crossing,
weak-reference and cold-seed flags, the layer strengths, and the counters of the register map. It
takes a subband's index, count, last flag and block exponent from ingest when it starts on the
subband, because ingest may accept the next header a few cycles later.

.. list-table:: Counters kept by the sequencer
   :header-rows: 1
   :widths: 28 72

   * - counter
     - definition
   * - SUBBAND_CYCLES
     - longest time since ``rst_n`` from the start of a subband's first layer to the end of its last
       layer
   * - REPORT_CYCLES
     - of the last report sent: from the cycle after its first covariance beat was accepted to the
       cycle after its last report beat was accepted
   * - REPORT_COUNT, CROSSING_COUNT, WEAK_REF_COUNT, COLD_SEED_COUNT
     - reports sent, positive pivots, vectors left unrotated, seeds replaced by the column
       (MALFORMED_COUNT is kept by ingest)

Ingest takes a new report's first header only while the sequencer's ``report_start_allowed`` is
high, that is while no report is open in the core or in its tail, so REPORT_CYCLES measures one
report's own work. STATUS.REPORT_OPEN is ingest's own view instead: it rises when a subband 0
header is accepted and falls at the transfer of the final subband's last data beat.

While the lanes use the covariance buffer that ingest fills, the sequencer holds ``cov_hold`` for
that buffer, from the first such command to eight cycles after the last, and ingest waits.

Cycle budget
------------

``model/cycles.py`` simulates the factorization command by command as the sequencer issues it and
counts the other phases from their command counts and waits. At 8 lanes it gives 15,268 cycles
a subband and 299,173 a 19-subband report; the RTL measures 15,411 for a warm subband, 15,685 for
the cold first subband and 302,126 for the first report of the workload case, against the ceiling
of 15,700 and the limit of 309,657. At 4 lanes a subband takes 23,813 cycles and at 10 lanes 17,437,
so only 8 lanes meet the budget.

.. list-table:: One warm subband at 8 lanes, as measured
   :header-rows: 1
   :widths: 60 20

   * - phase
     - cycles
   * - factorizations (8)
     - 9,360
   * - back solves (8)
     - 1,848
   * - forward solves (8)
     - 1,488
   * - matrix-vector passes (4)
     - 512
   * - deflations (3)
     - 384
   * - waits for reductions and writes
     - 786
   * - scalar-unit operations
     - 387
   * - everything else
     - 646
   * - total
     - 15,411

Size
----

Whole-design synthesis at 8 lanes (the flow's script, at the RTL of 05:00 UTC) gives 155,214 cells
and 25,724 registers: a lane about 16,300 (lane 0: 16,182 cells, 2,493 flops, 29 clock gates), the
hub 3,911 and the sequencer 4,653. Command registers reset only their valid bits. A lane is over its planned 6,500 because the schedule's
look-ahead keeps per slot a row sum, vector, held entry and two multipliers in registers (960 flops
at four slots), beside four 22 x 18 multipliers (about 1,400 cells each) and the rounding shifters
of the operand and write-back paths. A lane of about 10,000 cells would keep its per-slot state in
its memories and give up the look-ahead copies, which costs about 4,000 cycles a subband, over the
15,700-cycle ceiling; the leaner lane stays an open item.

