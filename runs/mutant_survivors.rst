Mutant survivors
================

The sign-off mutant check of the frozen RTL (commit f93b705) draws 30 mutants over all modules and
20 in control logic, and four of them survive every run of the testbench. We looked for a port
that could show each of them, wrote each as a patch, tried to prove each one equal to the RTL
with the equivalence checker, and wrote a unit testbench for the one that a unit's ports can show.
None of the four is caught by the sign-off bench, and no proof ended with an answer, so all four
stay listed as misses. The mutant check itself passes (28 of 30 and 18 of 20).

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

``tools/mutants.mk`` builds a patched copy of ``rtl/`` and its reference, and proves the synthesized
netlist of the real RTL against it, from a reset of both domains (``rst_n`` and ``hresetn`` low for
six cycles), with registers free and ``scan_en`` held low. Registers that no reset sets may power
up to any value. The equivalence checker takes word-level cells only in the golden design, so the
mutant is the golden, and ``mutants-proof-real`` proves the same netlist equal to the real RTL to
close the chain. A control patch, ``id_value_bit.patch``, flips bit 0 of the ID register, which the
first read after reset shows, and its proof must not pass.

.. code-block:: text

    make -f tools/mutants.mk EQUIV_BUILD=/var/cache/vaportrail/h-mut/equiv \
        MUTANTS_BUILD=/var/cache/vaportrail/h-mut/mutants MUTANTS_THREADS=2 MUTANTS_BUDGET_S=600 \
        mutant-proof-report_gate_falling

    Verdict: INCONCLUSIVE (exit 2): budget-exhausted the wall budget ran out
    mutant report_gate_falling: exit 2 after 601 s

========================  =======  ==========  ========  =========================================
proof                     threads  budget s    exit      end
========================  =======  ==========  ========  =========================================
report_gate_falling       2        600         2         wall budget ran out
hub_value_reset           2        600         2         wall budget ran out
lane6_row_column          1        1500        2         no relation found, after 1,494 s
stamp_last_subband        1        1500        2         wall budget ran out, after 1,501 s
id_value_bit (control)    2        400         2         wall budget ran out, so it does not pass
========================  =======  ==========  ========  =========================================

The synthesis of the real RTL with its inner stages took 4 min 35 s (``tools/synth.tcl``, 4
threads). ``mutants-proof-real`` was not run, since no mutant proof passed that it would complete.

We also tried smaller proofs for 20 and 30, with every unit that the reasoning does not need as a
black box, compared at its pins: the report unit and the reset synchronizers for 20, the
sequencer and the hub for 30. Synthesis of the real RTL with the same boxes (effort 0) was proved
equal to its reference in 5 s and 16 s. The mutant proofs then ended with exit 2 after 512 s and
574 s (1 thread, 600 s budget): "the search for a relation used up its share", "no relation
between the registers was found". The checker's list of open goals for 20 names the missing step:

.. code-block:: text

    storage cells of A with no partner, in no map or inv line: u_report.u_port_stage2, u_report.u_port_stage1
    5797 of 5919 goals proved
    not proved: unmatched-registers: rpt_valid differs under a relation that names alone do not give

A second form of patch 20, which keeps the instance names of the gate, ended the same way (exit 2
after 500 s, 2 threads). The relation that would close it (the gates of the two designs differ
only while the output flip-flop is clear) has to be given to the checker as a hint, which we have
not written.

Results
-------

The closing sign-off run of the function group (``signoff run signoff/vaportrail.toml --only
lock,design,bench,coverage,mutants -j 4 --out /var/cache/vaportrail/h-mut/signoff-function``) was
not run. This work changes no file that sign-off reads (the bench sources, ``design.json`` and the
RTL are as at f93b705), so the figures below are those of the run before.

=========================  ==============================  ==============================
figure                     before (``--only mutants``)     after
=========================  ==============================  ==============================
all modules                28 of 30 caught (93.3%)         not run, no sign-off input changed
control logic              18 of 20 caught (90%)           not run
survivors                  20, 30, 97, 104                 not run
mutants check time         1,341 s                         not run
survivors with a proof     none                            none
survivors caught anywhere  none                            20 (unit testbench only)
=========================  ==============================  ==============================

The run before is ``signoff run signoff/vaportrail.toml --only mutants -j 4 --out
/var/cache/vaportrail/h-mut/signoff-base`` on the same commit, 22 min 25 s of wall time with
other runs on the machine. The unit testbench passes on the RTL and fails on the mutant
(``make unit-report-gate`` and ``make unit-report-gate-mutant``, 17 s each):

.. code-block:: text

    UNIT PASS report_gate
    ERROR at 43000 ps: rpt_valid back at the first rising edge after a release 0.3 ns after an edge
    UNIT FAIL report_gate (1 errors)

Open
----

- The closing sign-off run of lock, design, bench, coverage and mutants was not run.
- No survivor has a proof. Each stays a listed miss with its reasoning in ``tb/README.rst``.
- The control proof did not find the ID difference within 400 s either. It shows that the target
  does not pass a visible change, not that the checker would find one.
- Mutants 30, 97 and 104 have no unit testbench. The sequencer and a lane can only be brought to
  the mutated states by a command stream of a real subband, which the unit benches do not have.
