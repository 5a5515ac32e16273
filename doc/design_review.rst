Design review
=============

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it and reported
only faults they could show. R1 to R12 come from the review of the
architecture. R13 to R18 come from a second review of the working plan after
those fixes. R19 comes from the synthesis of the full RTL. Every fix is now
part of the *Specification* and the *Interface*.

The last column names the testbench run, model check or flow run that covers
the case. The testbench runs are described in *Top-level testbench*.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - Wrong-sign pivots were replaced by the negative floor, so every solve
       used a different matrix. A 2x2 case stalled 0.45 degrees off the true
       vector, and 32-port cases diverged with entries of L up to 1e17.
     - blocking
     - A small pivot keeps its sign and only its magnitude is clamped to a
       floor relative to the matrix scale. A positive pivot is counted as an
       eigenvalue crossing.
     - accuracy check on channels with crossing eigenvalues, testbench run
       crossing
   * - R2
     - With the corrected rule the forward-solve vector grows to about 2^15
       and the solution to about 2^22 of the seed in the second iteration.
       Fixed 18-bit operands into a 40-bit accumulator either clipped the
       direction or lost the seed's precision.
     - serious
     - Solve vectors are held in block floating point, 18-bit mantissas with
       one exponent per vector, renormalized from a maximum-magnitude
       reduction. The floor is chosen so that L fits its word and the 22-bit
       operand.
     - accuracy check with seeds near convergence, testbench runs workload
       and crossing, renormalization cycles in the cycle model
   * - R3
     - Seeds came from SRAM that no reset touches, so random and all-ones
       start states gave different first reports, and a zero vector stayed
       zero for ever. Seeding subband 0 from subband 18 picked the wrong layer
       in up to 124 of 160 cases.
     - serious
     - Subband 0 is seeded from the previous report's subband 0. Per-layer
       seed-valid flip-flops are cleared by reset and by a small stored norm,
       and an invalid seed is replaced by the column with the largest
       diagonal. The aligner leaves a vector unrotated below a reference
       threshold.
     - testbench runs reset_core and crossing (case zero_ref), netlist
       simulation from random start states
   * - R4
     - ``cov_ready`` and ``rpt_valid`` were flip-flops with a synchronous
       reset, so a beat could be counted as taken and then dropped up to one
       period after ``rst_n`` fell. The bus side learned of a core reset two
       or three cycles late and answered OKAY to a lost write. Registers
       behind a closed clock gate saw no reset edge.
     - serious
     - Both handshake outputs are ANDed with the asynchronously asserted
       synchronizer output. An ``hclk`` flag is set asynchronously by
       ``rst_n``. Every clock-gate enable is ORed with the reset.
     - testbench runs reset_core and reset_bus with a transfer on the reset
       edge, four-state reset simulation
   * - R5
     - A core reset alone returned the core's copy of the configuration to
       its defaults while the registers kept the written values, and an AHB
       write could change a word while the core sampled it.
     - serious
     - One transfer scheme with a held copy, request and acknowledge, a full
       resend after either reset, and ``cov_ready`` held low for the first
       header until the configuration has landed.
     - testbench runs reset_core and reset_bus with a configuration write in
       flight, then a report checked against the model
   * - R6
     - With the covariance buffer chosen by subband index mod 2, subband 0 of
       the report after a 19-subband report went into the buffer that
       subband 18 was still using, and one-subband reports used one buffer.
     - serious
     - A pointer that toggles on every subband taken, with an owner bit per
       buffer.
     - testbench run buffers, back-to-back reports of 19 and of 1 subband at
       full rate
   * - R7
     - The 14-cycle pivot loop ended at the multiplier's operand register,
       before the scaled value exists, so the loop really took 16 cycles.
     - serious
     - The pivot lane keeps the next diagonal in a register (look-ahead), the
       broadcast lands in the operand register, and the loop is counted to
       the product.
     - RTL assertion on every pivot, in every testbench run
   * - R8
     - Rows dealt in i mod 8 order gave lane 7 (rows 7, 15, 23, 31) 996 of
       the 5,952 MACs of a factorization against a mean of 744, about 1,140
       cycles a factorization.
     - serious
     - Zigzag row order, which brings the largest lane down to 814 MACs.
     - testbench run workload (subband cycles)
   * - R9
     - About 2,500 macro inputs need about 58 ps of hold at FF against about
       28 ps of flip-flop clock-to-output, so two or three hold buffers each.
       That is 5,000 to 9,000 cells and a placed count of 85,000 or more.
     - serious
     - Macro clock pins one buffer stage above the leaves (about 35 ps
       early), and the working matrix's write mask tied high.
     - placed and routed hold at FF with the hold-buffer count, and the
       placed count against 78,000 (flow runs)
   * - R10
     - A design at 15,900 cycles a subband passes the 16,000 limit but
       misses the report limit of 309,657 (19 x 15,900 plus about 10,000 of
       tail and ingest).
     - minor
     - The design ceiling is about 15,700 cycles a subband. The limits stay
       as the requirements state them.
     - testbench run workload, both figures
   * - R11
     - A beat can carry nine writes for one lane. A queue shallower than that
       deadlocks if the beat is taken whole, and nine-deep queues for eight
       lanes cost several thousand flip-flops.
     - minor
     - Ingest holds the beat and issues at most one write per lane per cycle,
       with ``cov_ready`` low until the last write has issued.
     - testbench runs workload and gaps at full rate (every subband starts
       with four row-0 beats)
   * - R12
     - A flat level of this size was scaled from a slow open router to about
       100 minutes, too long for CI.
     - minor
     - No change. The team's place-and-route tool takes a few minutes for
       80,000 cells to GDS, and a flat level keeps sign-off timing flat.
     - flow time of every CI run in the run table
   * - R13
     - One seed-valid flag per layer guarded two stored seeds, the running
       seed and the subband-0 copy. A layer of subband 0 whose copy was never
       written could be marked valid by a later subband and stay zero for
       ever.
     - serious
     - A separate subband-0 flag per layer, written only with the copy and
       tested only when it seeds subband 0.
     - testbench run crossing (case review_rank), accuracy check
   * - R14
     - A near-zero pivot before the last one made the solve return its old
       seed. With R of all ones the result was a vector on port 31, and
       nothing was counted or flagged.
     - serious
     - The shift is mu plus a residual bound, so the shifted matrix is
       normally negative semidefinite and every pivot negative. Only a
       positive pivot is counted.
     - accuracy check, testbench run crossing (case review_silent)
   * - R15
     - An AHB write in the first cycle after ``hresetn`` ended was answered
       OKAY while the internal reset was still asserted, and lost.
     - serious
     - An address-phase capture register runs during the internal reset and
       holds ``ahb_hreadyout`` low until the captured transfer is performed.
     - testbench run reset_bus, access in the first cycle after the reset
   * - R16
     - The asynchronously set core-reset flag drove the AHB response
       directly, so a response could change mid-transfer or go metastable.
     - serious
     - The flag passes two ``hclk`` flip-flops before any logic uses it, and
       each core-register access decides its response once.
     - testbench run reset_core, sign-off's clock-domain-crossing check
   * - R17
     - A configuration write while the core was in reset waited for an
       acknowledge that never came, which hung the bus.
     - serious
     - A core reset cancels the request. Writes during a core reset complete
       OKAY, and the configuration is resent after the core leaves reset.
     - testbench run reset_core, configuration write in flight
   * - R18
     - The pivot loop scaled one entry a cycle and took 16 cycles for a full
       column of four rows a lane.
     - serious
     - The real reciprocal uses the MAC's four real multipliers to scale two
       entries a cycle. The cycle model gives 13 cycles at 8 lanes and 15 at
       4 lanes. The assertion measures the last entry in every lane.
     - RTL assertion on every pivot, in every testbench run
   * - R19
     - The lanes synthesize to about 16,300 cells each against the planned
       6,500, so the block is 155,180 cells synthesized and 184,777 placed
       against about 78,000 planned. That is over the 156,000 placed cells of
       the limits and over the about 110,000 synthesized cells that one
       sign-off run fits on the build machine.
     - blocking
     - None yet. The look-ahead factorization keeps five registers a row in
       flip-flops, and a lane with that state in its memories would cost
       about 4,000 cycles a subband, over the design ceiling. The schedule
       is kept and a smaller lane is open.
     - synthesized and placed counts (flow runs), sign-off's size check
