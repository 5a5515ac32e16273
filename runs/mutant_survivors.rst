Mutant survivors
================

The sign-off mutant check of the frozen RTL (commit f93b705) draws 30 mutants over all modules and
20 in control logic, and four of them survive every run of the testbench. We looked for a port
that could show each of them, wrote each as a patch, tried to prove each one equal to the RTL
with the equivalence checker, and wrote a unit testbench for the one that a unit's ports can show.
None of the four is caught by the sign-off bench. The equivalence checker ended without an answer
on all four, in three rounds. The third round proved 20, 30 and 104 invisible with a model
checker instead (section *Model-checker proofs*), and a fourth proved 97 (section *Mutant 97*),
so all four have a proof. The mutant check itself passes (28 of 30 and 18 of 20).

Draw of the current RTL
-----------------------

The RTL that mends the five faults of ``runs/interface_faults.rst`` changes the draw. A sign-off
run of the function checks at commit 7da205e (``signoff run signoff/vaportrail.toml --only
lock,design,bench,coverage,mutants -j 4``) passed the mutant check with five survivors:

.. code-block:: text

    survivor 20 (all): rtl/vt_reset_sync.v:12: g_lane[0].u_lane.g_bank[0].u_covariance_0.clk inverted at pin CLK of u_report.u_port_gate.u_stage1
    survivor 26 (all): rtl/vt_ingest.v:453: '!report_closed' stuck at 1, in the logic of u_ingest.report_open
    survivor 96 (control): rtl/vt_lane.v:1259: g_lane[6].u_lane.active_7 stuck at 1 in 'active_7 & (slot_7 == slot_index)', in the logic of g_lane[6].u_lane.g_slot[3].row_column
    survivor 103 (control): rtl/vt_sequencer.v:1565: the case match for 'S_SUBBAND_END: begin' stuck at 1, in the logic of u_sequencer.stamp_sending
    survivor 109 (control): rtl/vt_scalar.v:717: 'run_root & ~sum_zero' stuck at 1 in '(run_root & ~sum_zero) | (run_update & ~norm_zero)', in the logic of u_scalar.load_work

20, 96 and 103 are the mutations that the sections below call 20, 97 and 104, and their patches
and proofs stand (``make formal`` passes on the current RTL, with the patch of 104 moved to the
renamed report flag). Mutant 30 is no longer drawn.

With the bench of commit 49c6d20 the same check (at commit 02a229d) passes with 29 of 30 and 17 of
20 caught and four survivors, 20, 96, 103 and 109: mutant 26 is caught.

Mutant 26 lets REPORT_OPEN fall with the last data beat's writes instead of at its transfer. The
run ``bus_rules`` then read STATUS back to back only, so the first read wholly after the last
beat could start too late to see it. Its reads now start again at the first ``hclk`` edge after
the last data beat, and a copy of the RTL with the mutation fails that run at 8 of 8 seeds.

Mutant 109 loads the scalar unit's working register in every cycle. The scalar unit bench
(``tests/unit/scalar_tb.sv``) fails on a copy with the mutation, with 24,264 mismatches, the first
in the norm mantissa of an OP_NORM (0 where 0x1FFFF is expected). No run of the top-level bench
reaches such an operation, and no proof or port-level reason for it has been worked out yet, so
it stays a listed miss of the bench.

Survivors
---------

The mutant report (``mutants/mutants.csv`` of the sign-off run below) gives them as follows. The
net names are those of one alias of each net.

.. code-block:: text

    20,all,survived,,rtl/vt_reset_sync.v:12: g_lane[0].u_lane.g_bank[0].u_covariance_0.clk inverted at pin CLK of u_report.u_port_gate.u_stage1
    30,all,survived,,"rtl/vt_sequencer.v:578: g_lane[0].u_lane.g_slot[0].u_held_gate.reset_n stuck at 1 in 'if (!reset_n) begin', in the logic of u_sequencer.h_value"
    97,control,survived,,"rtl/vt_lane.v:1251: g_lane[6].u_lane.active_7 stuck at 1 in 'active_7 & (slot_7 == slot_index)', in the logic of g_lane[6].u_lane.g_slot[3].row_column"
    104,control,survived,,"rtl/vt_sequencer.v:1544: the case match for 'S_SUBBAND_END: begin' stuck at 1, in the logic of u_sequencer.stamp_sending"

Each patch in ``tools/mutants/`` was checked against the mutated netlist of that run
(``mutants/mutated.v``), where every mutant is one gate on a select bit:

- ``report_gate_falling.patch`` (20): ``clk ^ on[20]`` drives the CLK pin of
  ``u_report.u_port_gate.u_stage1`` and of no other cell. The patch gives the report unit its own
  two flops with ``~clk`` on the first, as the earlier guess had it.
- ``hub_value_reset.patch`` (30): ``reset_n | on[30]`` enters the write enable of exactly one
  ``h_value[0]`` assignment, the one of state 4 (S_DEFLATE_SCALE, sign-extended
  ``lambda_operand``). The patch writes that value in that state outside the reset branch. There
  was no earlier patch for this mutant.
- ``lane6_row_column.patch`` (97): ``active_7 | on[97]`` ANDed with ``slot_7 == 3`` and the
  DEST_COLUMN test drives the row gate enable of ``g_lane[6].u_lane.g_slot[3]``. The earlier
  patch is right.
- ``stamp_last_subband.patch`` (104): ``(state == S_SUBBAND_END) | on[104]``, ANDed with
  ``last & status_report_open`` and the reset, enables the ``stamp_sending`` write. The earlier
  patch, which writes the stamp in every state of the else branch under ``last &
  status_report_open``, is right.

The headers of the three earlier patches lost their time stamps, and nothing else changed in
them.

Why no port shows them
----------------------

``tb/README.rst`` gives the reasoning for each. In short, 20 lets ``rpt_valid`` rise one edge
early only while the output flip-flop is still held clear by the synchronized core reset, 30
changes a hub value that travels with SELECT_HOLD, 97 writes a row sum that is rewritten before
it is read, and 104 writes the same stamp earlier into an entry whose report has already been
sent. The bench may not reach inside the design, so no sign-off run can catch them.

Mutant 20 shows at the ports of the report unit when its port reset is driven alone. The new unit
testbench ``tests/unit/report_gate_tb.sv`` holds the core reset high, pulses the port reset with
a beat waiting, releases it 0.3 ns and 1.4 ns after a rising edge (2 ns clock) and wants the beat
back at the second rising edge after the release, as a two-stage synchronizer gives it. At the top
level both resets come from ``rst_n``, so this case never arises there.

Proofs
------

The first proofs compared the whole design. ``tools/mutants.mk`` built a patched copy of ``rtl/``
and its reference and proved the synthesized netlist of the real RTL against it, from a reset of
both domains (``rst_n`` and ``hresetn`` low for six cycles), with registers free and ``scan_en``
held low. Registers that no reset sets may power up to any value. The equivalence checker takes
word-level cells only in the golden design, so the mutant is the golden. Every proof ended with
exit 2:

========================  =======  ==========  ========  =========================================
proof of the whole        threads  budget s    exit      end
========================  =======  ==========  ========  =========================================
report_gate_falling       2        600         2         wall budget ran out
hub_value_reset           2        600         2         wall budget ran out
lane6_row_column          1        1500        2         no relation found, after 1,494 s
stamp_last_subband        1        1500        2         wall budget ran out, after 1,501 s
id_value_bit (control)    2        400         2         wall budget ran out, so it does not pass
========================  =======  ==========  ========  =========================================

The checker found no relation between registers that names alone do not give, and its open goals
for 20 named the missing step ("storage cells of A with no partner, in no map or inv line:
u_report.u_port_stage2, u_report.u_port_stage1"). So each proof now gets that relation as hints,
in ``tools/mutants/NAME.lec``, and runs on a smaller design.

How a proof runs now
~~~~~~~~~~~~~~~~~~~~

For each mutant, ``mutant-proof-NAME`` keeps the units that the mutant cannot reach as black boxes
(``MUTANTS_BOXES_NAME``), in the mutant's reference and in a synthesis of the real RTL with the
same boxes (``tools/mutants/boxed_synth.tcl``, effort 0, with the register settings of
``tools/synth.tcl``). It first proves that boxed netlist equal to the boxed real RTL (the chain
check), and then the boxed mutant against the boxed netlist with the hints. Both checks use the
job above. A box is compared at its pins in every cycle, so the boxing assumes that the two copies
of a unit start alike and answer alike to alike inputs. Registers without a reset inside a box are
then taken to power up alike in both designs. This is sound here because the boxed modules are
the same source in both designs.

A hint file holds ``word``, ``map`` and ``inv`` lines. A word names registers of the mutant (A) or
flops of the netlist (B), a map gives a flop of B as a function of registers of A, and an inv line
is a relation that must hold in every state. The netlist's flops are named by register in the
file, and ``tools/mutants/resolve_hints.tcl`` puts in their output nets, which synthesis numbers.
The checker proves every line as part of the run (its help: "files or folders that guide the
search; nothing in them is believed"). We use none of the keys that rest on the job's word
(``lean_proved``, ``lean_judge``), so a pass with hints would be a proof. Only exit 0 passes.

=====================  ==========================================  ===================================================
mutant                 kept (the rest are boxes)                    hint in words
=====================  ==========================================  ===================================================
20                     top, report unit, reset synchronizers        The real gate equals the core synchronizer. The
                                                                    mutant's gate opens no later than the core
                                                                    synchronizer and no earlier than its first stage,
                                                                    and the two differ only while ``output_valid`` is 0.
30                     sequencer, hub                               Each stage of ``h_value`` equals the real one
                                                                    unless its ``h_select`` is not SELECT_SEQUENCER,
                                                                    and bits 35 to 22 are a sign or zero extension.
97                     sequencer, hub, lanes                        Row 25's sum and held entry in lane 6 equal the
                                                                    real ones except in S_FACTOR and S_FORWARD_INIT.
104                    sequencer, ingest, compressor, report unit   A stamp entry differs only while its report is
                                                                    open, the entry is the write one and not the read
                                                                    one.
id_value_bit           register unit                                False on purpose: the read data register equals
                                                                    the real one whenever the bus is ready.
=====================  ==========================================  ===================================================

The runs below used 2 threads (pinned to two cores) and a budget of 300 s a check, 600 s for 97,
on commit cb14eed with this work tree:

.. code-block:: text

    taskset -c 13,14 make -f tools/mutants.mk EQUIV_BUILD=/var/cache/vaportrail/h-mut2/equiv \
        MUTANTS_BUILD=/var/cache/vaportrail/h-mut2/mutants MUTANTS_THREADS=2 MUTANTS_BUDGET_S=300 \
        mutant-proof-report_gate_falling

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode reset, ...
    .../report_gate_falling/chain: exit 0 after 2 s
    Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 264 s; no-proof no relation between the registers was found
    .../report_gate_falling/check: exit 2 after 264 s

========================  ============  =============  ==========  =========  =====================================
proof                     chain exit    chain time s   proof exit  proof s    end
========================  ============  =============  ==========  =========  =====================================
report_gate_falling       0             2              2           264        hint relation false at one step
hub_value_reset           0             6              2           275        budget, 8480 of 12162 goals proved
lane6_row_column          0             103            2           601        budget, 54666 of 93464 goals proved
stamp_last_subband        0             12             2           295        budget, 16441 of 20484 goals proved
id_value_bit (control)    0             2              1           12         difference found, so it does not pass
========================  ============  =============  ==========  =========  =====================================

For 20 the checker takes the hints and proves all goals but one group: "false under this
relation: next A:u_rst_clk.u_stage2". The state that the checker prints for the failing step (its open command),
on the same job, has the mutant's gate open while its first stage is back in reset, with the core
synchronizer open. That breaks our own line that the gate opens only after its first stage, so we
read it as the state after the step. Reaching it would take a reset that clears the falling-edge
first stage and none of the rising-edge flops. The checker models the falling edge as a clock of its
own (its log lists ``clk`` twice, rising and falling), and we found no line that rules that step
out, so the proof stays undecided.

For 30, 97 and 104 the hints cover the mutated registers, but with hints the checker wants every
register without a partner in some line, and the netlist merges registers that the hints do not
name: bits 47 to 40 of ``u_hub.sum_imaginary`` for 30, ``u_compressor.peak`` with four registers
of the bin selection for 104, and many registers of the lanes and the hub for 97 (the report
cuts the list short). The budget
ran out with the goals above still open. The lines of 104 also rest on the read entry never being
the write one while a report is open, which follows from the report flow through ingest and the
report unit and is not stated in them. The held-entry line of 97 allows a difference only until
the forward solve, while the reasoning has the back solve rewrite that entry, so it is likely too
strong. The proof of 97 peaked at 4.9 GB.

The control proof with the same style of hint ended with exit 1 after 12 s, with the checker's
diagnosis at the read data register: "suspect: u_registers.read_data_q[0]$_SDFF_PP0_
(DFFHQNx1_ASAP7_75t_L) net at its data, may have to be the complement of the golden's _239_[0]".
A false hint did not make that proof pass.

A first try of the boxed synthesis by command-line flags (without ``set_keep_registers`` and the
kept hierarchy) left the chain checks open: exit 2 after 395 s for 30, and exit 1 after 144 s for
104 with a one-cycle difference at the hub box pin ``u_hub.gather_lane[3]`` and 288 registers
without a partner ("witness_complete": false). We did not look further into that difference,
because the netlist of ``boxed_synth.tcl`` then passed both chain checks in 6 s and 12 s.
``mutants-proof-real`` was not run, since no mutant proof passed.

A map for every register
~~~~~~~~~~~~~~~~~~~~~~~~

A second round read why the hinted proofs stall. Every flop of the boxed netlists holds its
register on QN (the synthesis ladder marks all 2,289 of 30 and all 4,049 of 104 as inverted). Once
a hint file is given, the checker pairs registers only where a line says so, so each register
without a line came out "false under this relation" and the failures cascaded to the box pins.
The registers left without a partner in the first round were not merged, as that record guessed,
but dropped as unread (bits 47 to 40 of ``u_hub.sum_imaginary``, bit 0 of the compressor's peaks,
and 89 bits of the lanes, hub, sequencer and ingest for 97). Three of the hand-written lines were
false as well:

- 20: "the core synchronizer's first stage passes no earlier than the gate's" fails when
  ``rst_n`` rises while ``clk`` is low, since the core's rising-edge stage then passes first.
- 104: "the read entry is never the write entry while a report is open" fails when no report is
  outstanding, because the two pointers are then equal.
- 97: the held entry may differ until the back solve's capture of element 24, not only until the
  forward solve.

``tools/mutants/register_maps.py`` now writes a word pair and a map for each kept register of the
boxed netlist that the hand-written file does not name, from the ladder of the boxed synthesis,
ahead of that file, for 30, 97 and 104 (``MUTANTS_MAPPED``). Its maps pair exactly the registers
that the round's own hint files paired (182, 343 and 905 netlist words). The hand-written lines
are:

- 30: the value pipeline as a map, the real value being the mutant's or zero where the select is
  SELECT_HOLD, the stamp pointers below 3, and the imaginary group sums and carries as sign
  extensions, which bound the dropped top byte.
- 104: a count of reports outstanding (the ``report_begin`` pulse, a busy compressor, the commit
  pulse, the two buffers' full bits and the ``report_sent`` pulse) that steps the write pointer
  ahead of the read pointer modulo 3, at most 3 and at most 2 while a report is open, with the
  sequencer, compressor and report-unit facts that keep it, and a stamp entry that may differ only
  while it is the write entry with at most two reports outstanding.
- 97: the corrected row-sum and held-entry windows, lane 6's gather and multiplier registers,
  the sequencer's position, and the hub never reading lane 6 from step 26 on.
- 20: the corrected order of release.

Confirmation runs of the committed files (3 threads each, side by side on their own cores, in a
fresh build folder, ``make -f tools/mutants.mk MUTANTS_THREADS=3 MUTANTS_BUDGET_S=N
mutant-proof-NAME``):

========================  ======  ==========  ==========  =====================================  ========
proof                     budget  chain exit  proof exit  end                                    peak
========================  ======  ==========  ==========  =====================================  ========
hub_value_reset (30)      900     0 (2 s)     2 (500 s)   every goal of the step proved (12,162  1.6 GB
                                                          of 12,162), then no relation found
stamp_last_subband (104)  900     0 (8 s)     2 (873 s)   17,746 of 20,536 goals proved, then    2.2 GB
                                                          the relation search's share ran out
lane6_row_column (97)     600     0 (72 s)    2 (590 s)   76,765 of 93,464 goals proved, wall    5.0 GB
                                                          budget out (first round: 54,666)     
report_gate_falling (20)  300     0 (2 s)     2 (237 s)   5,704 of 5,919 goals proved,           1.0 GB
                                                          ``output_valid`` false at one step
========================  ======  ==========  ==========  =====================================  ========

Each ended with the same goal counts as the run of the same hints before the maps moved into the
script. A longer run of 97 at 3,600 s gave 78,374 of 93,464 goals with one false, lane 6's
``gather``, so its window is still too narrow (peak 12.6 GB). 104's open goals are compressor
registers and the report buffers' box pins, and bit 0 of ``report_cycles`` is not shown from the
lines. For 30, the checker's open command says that the step holds but that it is not shown
that every power-up of the candidate leads into the relation. The same message came on a small
design of our own whose full proof the checker did find unaided, so it does not name the cause,
and we did not find it.

For 20 no hint can close the proof. The checker models the falling edge of ``clk`` as a clock of
its own, and after the first reset it leaves ``rst_n`` free. In its step a reset pulse that spans
only a falling edge clears the falling-edge first stage of the mutant's gate and none of the
rising-edge flops. Two flops on ``rst_n``, one feeding the other, showed the same: the line "the
second stage passed implies the first passed" is proved when both are on one edge and fails when
they are on opposite edges. In the design ``rst_n`` clears all four synchronizer flops at once,
and the interface holds each reset low for at least four cycles with the clock running
(*Interface*, section Resets), but the job can state neither, and hint lines name only storage.

Each round's control, a hint line made false on purpose (the value map without its SELECT_HOLD
term for 30, the row sum equal throughout for 97, the gate's first stage passed only while the core
synchronizer is open, for 20), ended with exit 2, so a false hint did not make a proof pass.

Model-checker proofs
~~~~~~~~~~~~~~~~~~~~

A third round first tried the equivalence checker's remaining settings, on the same inputs as the
confirmation runs:

- ``unset_registers: coupled``, under which like registers power up alike, is refused beside
  ``golden_x: dont_care`` (exit 4). With ``golden_x: free`` the proof of 30 ended with exit 2
  after 331 s ("a difference rests on an open bit of the golden", the x of an out-of-range read
  of the three-entry stamp array), and that of 104 with exit 2 after 704 s.
- For 20, a design of seven cells (the core synchronizer, both gates and the output flop with a
  free next value) gives the same exit 2 as the whole design, also with ``race: hold`` and with
  ``clears: timed``. ``clears: at_edge`` ends with exit 1 there, as it should, since it samples a
  clear only at the flop's own edge.
- With the value pipeline's lines left out, the proof of 30 no longer holds its step; with the
  sum lines left out, the step holds and the start is still not shown. We did not find which line
  the start misses.

The equivalence checker can therefore neither state the reset of 20 nor decide the others, so the
model checker SymbiYosys stands in for it (SBY v0.68 with Yosys 0.69, Yices 2.7.0 and ABC's PDR).
``make formal`` (``tests/formal/``) runs five proofs, each with a control that must not pass:

- ``tests/formal/write_miter.py`` writes a miter of two copies of a unit from its flattened
  register list: the same inputs, one power-up state for both (assumed for every register, latch
  and memory word in the first cycle), and every register and output equal in every cycle, except
  where a ``--when`` condition narrows it. Both copies read an x of the RTL as zero. k-induction
  at depth 2 then proves the whole set of equalities.
- Mutant 30 (``hub_value_reset.sby``): the real sequencer against the patched one. Every one of
  the 113 registers, 42 memory words and 35 outputs is equal, except a value pipeline stage whose
  select is SELECT_HOLD and the value port while the broadcast select is not SELECT_SEQUENCER.
- The hub (``hub_select.sby``): two real hubs, the second with a value input of its own wherever
  the broadcast select is not SELECT_SEQUENCER, are equal in every register, latch and port. The
  hub's own simulation check of the pivot loop is left out, because its inputs are free here.
  Since the top wires the sequencer's value port to the hub alone, the two proofs together give
  equal ports for the whole design from any power-up that both designs share, by induction over
  the cycles.
- Mutant 20 (``report_gate.sv``, ABC's PDR with clock and reset free in every step): the real
  gate, the mutant's gate and the core synchronizer, with the report unit's output flop cleared
  by the core reset and otherwise given a free next value, drive equal ``rpt_valid`` after a
  power-up in reset. The port enable reaches nothing else in the report unit, so the unit's other
  registers follow equal inputs. The synchronizer flop is our own model of the kit cell
  (``tests/unit/cells``), whose clears act at once on their level. A reset released in the same
  step as a clock edge is taken alike by every flop there. By the reasoning of ``tb/README.rst``,
  a different outcome per flop still leaves ``rpt_valid`` equal, but the proof does not cover it.
- Mutant 104 (``sequencer_miter.sby`` on the patched sequencer): a report is outstanding from its
  begin to its ``report_sent``, and ``report_count.svh`` counts those reports from the stamp
  pointers. Every register and port of the two sequencers is equal, except a stamp entry that
  belongs to no outstanding report, after a reset and given three properties of the report flow
  around the sequencer: at most three reports outstanding, at most two while one is open, and no
  ``report_sent`` with none outstanding. The mutant writes the entry of the open report early, which
  is then not outstanding, and ``report_cycles`` reads only the oldest outstanding entry.
- The report flow (``report_flow.sby``): those three properties hold in the real design, after a
  reset with scan off. The proof keeps the top, ingest, sequencer, compressor and report unit as
  written, and the other units and the compressor's datapath (registers, hub, scalar unit, lanes,
  aligner, twiddle table, coefficient pipe, bin selection and code packer) as stubs whose outputs
  are free in every cycle, so it covers whatever those units do. 22 assertions carry the
  induction: where a begun report is (the begin pulse, the compressor's work, its commit pulse, a
  full buffer or the pulse of its end), the sequencer's states around the report and the report
  unit's read engine. The synchronizer flop here is a second model of the kit cell
  (``tests/formal/cells``), with its two clears as one, because the front end takes one
  asynchronous control a flop. That is exact where the two are never low together, as in every
  use in the design.

=========================  ==========================  ===========  ======  =================================
proof                      control                     engine       time s  result
=========================  ==========================  ===========  ======  =================================
mutant 30, sequencer       equality everywhere         k-induction  10      proved; control fails at
                                                                            ``h_value[0]`` in step 1
hub reads the value only   second value under          k-induction  7       proved; control fails at
under SELECT_SEQUENCER     SELECT_SEQUENCER                                 ``broadcast`` in step 1
mutant 20, report gate     gate of one falling-edge    PDR          1       proved; control fails in step 2
                           stage
mutant 104, sequencer      equal stamp entries         k-induction  12      proved; control fails at
                           throughout                                       ``stamp_sending[0]`` in step 3
report flow of the design  at most two reports         k-induction  3       proved; control not accepted
                           outstanding                                      (induction fails, exit 4)
=========================  ==========================  ===========  ======  =================================

Three changes to the harness of 20, made in scratch copies, each changed the verdict as expected: comparing the gates alone fails (the mutant's opens one edge earlier),
taking the output flop's clear away fails, and a property that every flop on ``rst_n`` is cleared
while it is low passes. Times are from ``make -j 10 formal`` at commit 9cb5267 (about 16 s in
all). The control of the report flow cannot fail with a trace within the induction's depth, since
three outstanding reports take thousands of cycles to reach, so it must end undecided with the
control's assertion named. A cover run of the same proof (``formal-report-flow-reach``) reaches
the sequencer idle with the reset released in step 5, so its assumptions leave the block
running.

Mutant 97
~~~~~~~~~

Mutant 97 rests on the command stream of a whole factorization: the look-ahead commands of steps
25 to 30 pass row 25 by, and the forward and back solves rewrite what they wrote. A miter of the
lane with free commands does not hold that, so the fourth round splits the proof in three, joined
by a taint module (``tests/formal/lane_taint.sv``). It follows lane 6's command pipeline from the
lane's inputs alone and keeps a bit for every register that the mutant's write can reach: the row
sum, the held entry that each step command copies from it, the gather register, the multiplier
operands, partial products and products, the accumulator's start, each slot's next multiplier and
multiplier (which take the products in reset and under scan, where every gate is open) and the
write-back word. A bit is set where its register may take a differing value and cleared where
both lanes write it from equal sources. Three uses would carry a difference into the rest of the
lane: tainted products in an active command's sum or scaled row, a tainted start in a sum, and a
tainted write-back word in a memory write.

- ``formal-lane-miter``: the real lane 6 against its mutant, with the taint module on their
  common inputs, given that none of the three uses happens. Every register and port is equal in
  every cycle, each tainted register wherever its bit is clear, the gather port wherever the
  gather bit is clear, and the taint module's copy of the pipeline equals the lane's own. The
  slot's row gate latch is left out of the comparison, since the mutant changes its enable; the
  gated clock that it drives is covered through the row sum. The memory macros are views with
  free read data, the same in both lanes, whose controls and addresses must be equal, and their
  write data wherever they write. The multipliers and the rounding, operand, saturation and
  magnitude functions are views whose outputs are free and equal in both lanes wherever both take
  equal inputs, so the proof holds for any such functions, the real ones among them. k-induction
  at depth 2.
- ``formal-lane-stream``: the real top, sequencer and hub, with every other unit a stub whose
  outputs are free in every cycle, after a reset with scan off and later resets free. No command
  that reaches lane 6 makes one of the three uses, and the hub's gather select is never lane 6
  while lane 6's gather register is tainted. ABC's PDR with seed 2.
- ``formal-hub-gather``: two hubs, the second with lane 6's gather input free wherever the hub
  does not select lane 6, equal in every register, latch and port. k-induction at depth 2.

Lane 6's gather port goes to the hub alone. From one power-up state, by induction over the
cycles, every unit but lane 6 then sees the same inputs in both designs, lane 6's other ports are
equal, and the hub takes its gather port only where it is equal; so the block's ports are equal.

The stream proof could be vacuous if the block never reached the states that it is about. The
probe ``tests/formal/lane_taint_probe.sv`` binds the taint module into the block beside the
bench's workload run (``formal-lane-probe``, not a proof): the taint is set and never used. Its
control follows row 0 (lane 0, slot 0) instead, whose passed-by column entry the loop of pivot 1
reads from the pair of rows 0 and 15, and fails:

.. code-block:: text

    PROBE lane 6 slot 3: 604344 cycles; taint set on the row 304 times, the held entry 304, the gather register 1520, the products 304; 45872 gathers of the lane; 0 uses
    PROBE PASS
    PROBE lane 0 slot 0: 604344 cycles; taint set on the row 304 times, the held entry 304, the gather register 3344, the products 40432; 292331 gathers of the lane; 41648 uses
    PROBE FAIL

The same probe, built by hand, saw no use in four more bench runs (gaps with seed 1, reset_core,
buffers, report_stall). In reset_core the row was tainted 17 times and the products 15 times, as
core resets cut factorizations short.

=========================  ================================  ============  ======  ================================
proof                      control                           engine        time s  result
=========================  ================================  ============  ======  ================================
mutant 97, lane            the row sum of slot 3 compared    k-induction;  181     proved; control fails at the
                           in every cycle                    control BMC           row sum in step 3 (90 s)
mutant 97, stream          the hub a stub too, so that the   PDR           16      proved; control fails in step 9
                           lanes' commands are free                                (2 s)
hub reads lane 6's gather  lane 6's gather free while the    k-induction   17      proved; control fails at
only when it selects it    hub selects it                                          ``gathered`` in step 1 (4 s)
=========================  ================================  ============  ======  ================================

Times are from ``make formal-NAME`` and ``make formal-NAME-control`` with the committed files,
with other runs on the machine; the hub's ran within ``make -j 4 formal``.

How it got there, each run on this machine with others beside it:

- With the real arithmetic in the lane miter, the solver had not closed the first step after 30
  minutes; with the multiplier view alone, not after 10. With every function a view, the proof
  took 224 s with Yices and 238 s with Z3. Its first induction runs failed three times, on what
  the taint module had missed or compared: under scan the accumulator's gate is open and takes a
  tainted start, in reset the next multipliers' gates are open and take tainted products, and the
  slot's row gate latch differs by design.
- The stream proof's first traces were of short resets. The command delay lines, whose fields are
  not reset, carry power-up values to lane 6 after a reset ends, so the mutant can write row 25
  in the first cycles after it. A second reset then showed a tainted start counted as used,
  although the accumulator is cleared in reset (our error), and next the tainted products taken
  into the next multipliers, which no reset clears. The next multipliers, the multipliers and the
  write-back word got bits of their own, and with them the proof passed.
- PDR's time depends on the model's order and its seed: with four separate claims one run took
  237 s and the same claims from another file order had not ended after 17 minutes. With the four
  uses as one claim it came down, but SymbiYosys's default anytime schedule gives each claim time
  limits, so a run's course depends on the machine's load: one seed took 27 s alone and 259 s
  beside other runs. With that schedule off, PDR repeats step for step (the same blocked cubes,
  obligations and clauses in every run); on the committed model seeds 2, 3, 4 and 1 took 14, 24,
  34 and 78 s, and the default seed, seed 5 and the flop-priority option had not ended after 90 s.
  The committed proof runs seed 2 with the schedule off. A first version raced seeds 2, 3 and 4
  as three engines of one task; under make's job server in CI, SymbiYosys then printed its answer
  and did not exit (the proof's and the control's runs both stayed for over ten minutes after
  their answers), so that CI run was stopped and the race dropped.
- ABC's ``pdr -t`` (abstraction) reported the stream claim proved in 0.6 s, and also an earlier
  form of the claim for row 0 (the probe's control), which the probe shows false. We did not find
  why, and no proof here uses it.
- k-induction of the stream claim at depth 20 did not close: the taint bits last for thousands of
  cycles, so it would need invariants of the sequencer's factorization loops, which PDR finds by
  itself.

Results
-------

The function group of sign-off was run again at commit 52472f3 on a new machine (``signoff run
signoff/vaportrail.toml --only lock,design,bench,coverage,mutants -j 4 --out
build/signoff-function``, 13 min 4 s, every check passed, SIGNOFF PARTIAL as the layout checks were
left out). No file that sign-off reads changed since f93b705, and the mutant figures are the same.

=========================  ==============================  ==============================
figure                     first round, mutants only       function group at 52472f3
=========================  ==============================  ==============================
all modules                28 of 30 caught (93.3%)         28 of 30 caught (93.3%)
control logic              18 of 20 caught (90%)           18 of 20 caught (90%)
survivors                  20, 30, 97, 104                 20, 30, 97, 104
mutants check time         1,341 s                         780 s
survivors with a proof     none                            20, 30 and 104 by the model
                                                           checker (third round), 97 by it
                                                           in the fourth; none by the
                                                           equivalence checker
survivors caught anywhere  none                            20 (unit testbench only)
control proof              exit 2, does not pass           exit 1 or 2, does not pass
=========================  ==============================  ==============================

The first round's run is ``signoff run signoff/vaportrail.toml --only mutants -j 4 --out
/var/cache/vaportrail/h-mut/signoff-base`` on the same commit, 22 min 25 s of wall time with
other runs on the machine. The unit testbench passes on the RTL and fails on the mutant
(``make unit-report-gate`` and ``make unit-report-gate-mutant``, 17 s each):

.. code-block:: text

    UNIT PASS report_gate
    ERROR at 43000 ps: rpt_valid back at the first rising edge after a release 0.3 ns after an edge
    UNIT FAIL report_gate (1 errors)

Stub outputs held at x
----------------------

A later proof of the sequencer's array reads (``tests/formal/README.rst``, section Sequencer array
reads) found that a stub output declared as ``reg`` in its unit's port list reaches the model
checker as a constant x, not as a free input, so it stays fixed. Ingest's ``subband_ready`` is such
an output. With the stubs as they were, a cover run of the stream proof (``reach``, 12 steps, the
sequencer out of its idle state) ended with the cover unreached, so the stream proof of 97 held
without the block ever starting a factorization. ``stub_units.py`` now writes every output as a
plain net and stops if one is still a ``reg``. With those stubs the cover is reached and the
control still fails, but the proof no longer closes:

.. code-block:: text

    [reach] summary:   reached cover statement lane_stream_proof._witness_.check_2898 at lane_stream.sv:86.7-86.47 step 7
    [control] summary:   failed assertion lane_stream_proof._witness_.check_2569 at lane_stream.sv:77.7-77.68 step 9

With the old stubs the same cover run ends ``unreached cover statements``. The proof (PDR, seed 2)
had no answer after 1,490 s on one core (ABC's PDR at frame 32 when the run's time limit stopped it), where it had passed in 16 s with the old stubs. The
stream claim of mutant 97 is therefore open again, and 97 rests on the lane and hub proofs and on
the bench probe, which shows the taint set and never used in the workload run but proves nothing
for other inputs. ``formal-lane-stream`` now runs apart from ``make formal`` within a budget of
900 s, in CI as its own step, and its miss is listed in ``signoff/pending``. The reach and control
runs stay in ``make formal``.

The report-flow proof of 104, whose stubs came from the same script, still passes with plain
outputs, its reach run still reaches its cover, and its control still ends undecided with a failed
induction step, as before.

Open
----

- The proofs of all four are the model checker's, not the equivalence checker's, which ended
  without an answer on each. They assume one power-up state for the real and the mutated design
  (20: a power-up in reset) and read an x of the RTL as zero in both. The report-flow and stream
  proofs hold ``scan_en`` low, as the function modes do; the hub and lane proofs leave it free.
  The proof of 104 rests on the report-flow proof, and that of 97 on the stream proof, whose
  stubs cover every behaviour of the units they stand for. Until the stubs' outputs were made
  plain nets, the stream proof held vacuously (section Stub outputs held at x), and with free
  outputs it has not closed, so the proof of 97 is open.
- The lane proof of 97 holds for any arithmetic functions and memory contents, through views of
  the multipliers, the rounding, operand, saturation and magnitude functions and the macros
  (``tests/formal/README.rst``); it does not prove the real arithmetic itself, which it needs only
  to be a function of its inputs.
- The stream proof of 97 rests on PDR finding an invariant. Its time depends on the order of the
  model, from under a minute to more than 17 minutes in the runs above, so four seeds race.
- The control proof finds the ID difference in 12 s with its boxes and a false hint (exit 1).
- Mutants 30, 97 and 104 have no unit testbench. The sequencer and a lane can only be brought to
  the mutated states by a command stream of a real subband, which the unit benches do not have.
