Layout of the mended RTL
========================

The RTL and constraints that mend the five faults of ``runs/interface_faults.rst`` were
synthesized and laid out again with the release flow (``make final FLOW_THREADS=8``). Timing
closed as before, but the new clock tree left clock nets over the 80 ps clock transition limit at
SS. The flow now mends clock nets on the routed wires (sections from *Clock nets mended on the
routed wires* on). The whole sign-off run of the first layout so mended failed one check, clocks,
on one leaf net; the layout of main mends that net too, and its whole sign-off run in both modes
ends SIGNOFF PASS (last section). Each flow run took 6 to 16 minutes from synthesis or from the
clock tree.

First layout
------------

The release flow on the mended RTL (DEF MD5 24c5084c6322fb75bf8ccbcdec96c9a5) gave:

- ``make timing-check`` (hand-off SPEF, which equals sign-off's extraction): setup +12.2 ps at SS
  and hold +6.5 ps at FF in ``func``, the shift mode met, no constraint matching nothing and no
  unconstrained end (the release read +12.1 ps and +4.6 ps here).
- ``make route-check``, ``make supply-check``, ``make check-floorplan``, ``make scan-check``,
  ``make reset-check``, ``make equiv`` (exit 0), ``make reset-release-check`` and
  ``make check-bad-inputs``: passed.
- ``make vt-mix``: 26.0% SLVT of 202,346 instances. ``make trunk-report``: 91.3% of the trunk wire
  on M6-M7 (pending, as before). ``make hold-classes``: 12,757 hold buffers.
- ``make clock-slew``: no register clock pin over 60 ps at TT, but one clock net at 150.2 ps at SS
  (108.7 ps at TT).

That net, ``clknet_6_12_0_clk``, is the input of a BUFx2 one stage above the leaves, onto which the
macro clock step of ``flow/cts.tcl`` hung four macro clock buffers about 45 um away. The tree
builder had sized that BUFx2's driver for the BUFx2 alone.

Macro feeders sized up
----------------------

``flow/cts.tcl`` now sizes every buffer that drives a macro clock buffer to at least a BUFx12f (19
buffers). With the hand-off SPEF the worst clock pins at SS then read:

====================================================  ========  ================================
pin                                                   slew ps   net
====================================================  ========  ================================
``clkbuf_2_2_0_clk/A``                                89.6      a 108 um trunk from one BUFx16f
``g_lane[2].u_lane.g_slot[1].row_value[28]`` CLK      81.0      a BUFx3 with 13 registers whose
                                                                net goes round the keep-out
``clkbuf_leaf_0_u_compressor_u_bin_select__0475_/A``  74.9      a BUFx6f
====================================================  ========  ================================

Both misses lie in the new tree: the release's tree, built for the release netlist, read 75.8 ps
worst. The DEF of this run (MD5 6428152464e6934d683bad1f7d495827) is what the committed flow
builds.

Trials that did not help
------------------------

================================================  ==================================================
change                                            worst clock pin at SS (hand-off SPEF)
================================================  ==================================================
tree wires under 80 um and no inverters in the    181.6 ps: the builder balanced with HB1xp67 delay
tree, plus BUFx6f for leaves of 12 registers      cells, and one of them drives a leaf buffer that
                                                  the leaf step had moved 46 um away
the same without the leaf rule                    182.0 ps, the same cause
the same with HB cells kept from the tree         95.7 ps at four macro clock buffers fed from one
                                                  net 70 um away
the router's repair with its extra rounds         no change: it repairs no clock net
================================================  ==================================================

None of them was kept.

A routed ECO, tried on a copy
-----------------------------

On a copy of the routed database before fill, the drivers of the three clock nets with a pin over
74 ps at SS (router's extraction) were sized two steps up, and the router placed the changed cells
and routed their nets again (0 violations, setup +6.6 ps and hold +8.9 ps by the flow's
extraction):

=============================================  ==============  ========  ===========
driver                                         sized           before    after
=============================================  ==============  ========  ===========
``clkbuf_1_0_0_clk`` (the 108 um trunk)        BUFx16f to x24  90.6 ps   87.0 ps
``clkbuf_leaf_4_g_lane_2__u_lane__02091_``     BUFx3 to x6f    84.3 ps   under 70 ps
``clkbuf_0_u_compressor_u_bin_select__0475_``  BUFx6f to x16f  74.9 ps   under 70 ps
=============================================  ==============  ========  ===========

Sizing mends the leaf nets but not the trunk, whose slew is mostly its wire. Moving the trunk's
driver 19 um towards its far load in the same ECO changed nothing, since the router keeps the
placement of cells that were only moved. The trunk needs a repeater near its far end, whose delay
the rest of the tree must then match, or a tree built with it.

In a second trial on a copy, the same sizing and a BUFx16f repeater 54 um along the trunk, driving
only ``clkbuf_2_2_0_clk``, left no clock pin over 70.2 ps at SS (router's extraction), with 0
router violations. The repeater's delay on that quarter of the tree cost setup and hold, though:
-14.3 ps of setup (TNS -402 ps) and -0.07 ps of hold by the flow's extraction, before any repair.
So the trunk needs the repeater with the timing repaired after it, or a tree that is built with
it. Neither trial ECO was kept; the next section makes the repeater and the sizing a stage of the
flow, with the repair after it. The scripts of the three trials are in ``tools/eco_trials/``, and
run at commit d22f866 on that commit's routed database before fill, outside the flow and CI.

Clock nets mended on the routed wires
-------------------------------------

The route stage's hook (``tools/route_repair.tcl``) now runs the routed repair, then the clock
repair of ``flow/clock_repair.tcl``, and the routed repair again when that made an edit. The clock
repair extracts the routed wires and takes every clock net with a pin at or over 72 ps at SS
(``CLOCK_REPAIR_SLEW``; the limit is 80): a sink more than 90 um from its driver
(``CLOCK_REPAIR_REACH``) gets a BUFx16f repeater halfway to it, and any other such net a driver
two sizes larger. The router places, routes and extracts the edits, and the nets are judged again,
up to three rounds. The flow of commit 3daf532 (``make final FLOW_THREADS=8``, the stages from the
netlist on run again, and the first routed repair logged the same figures as the run above) logged one
round:

=============================================  ==========================================  ==========
net (router's extraction, SS)                  edit                                        before
=============================================  ==========================================  ==========
``clknet_1_0_0_clk``                           ``clkbuf_repeater_0`` at (209.9, 114.8) um  90.6 ps
                                               drives ``clkbuf_2_2_0_clk/A``, 116 um from
                                               the driver
``clknet_leaf_4_g_lane_2__u_lane__02091_``     driver BUFx3 to BUFx6f                      84.3 ps
``clknet_0_u_compressor_u_bin_select__0475_``  driver BUFx6f to BUFx16f                    74.9 ps
=============================================  ==========================================  ==========

After the round no clock net had a pin at or over 72 ps, with 0 router violations. The repeater
delays a quarter of the tree, and setup fell to -16.1 ps (TNS -604.6 ps) with hold +1.2 ps by the
flow's extraction; the second routed repair brought them to +6.0 ps and +2.4 ps in two rounds.

The routed design (DEF MD5 964222c4141577037bdcf322c65c7b39) then gave:

- Worst clock-net pin at SS with the hand-off SPEF (sign-off's extraction): 70.0 ps at
  ``clkbuf_6_58_0_clk/A``, against 89.6 ps before. ``make clock-slew``: 0 of 25,772 register
  clock pins over 60 ps at TT, worst clock-net pin 70.2 ps at SS (router's extraction).
- ``make timing-check`` (hand-off SPEF): ``func`` setup +13.3 ps at SS and +266.3 ps at FF, hold
  +12.2 ps at SS and +0.8 ps at FF; ``shift`` hold +12.2 ps at SS and +0.8 ps at FF; no constraint
  matching nothing and no unconstrained end.
- ``make route-check``, ``make supply-check``, ``make check-floorplan``,
  ``make check-routed-floorplan``, ``make scan-check`` (16 chains, 0 mismatches),
  ``make reset-check``, ``make reset-release-check``, ``make equiv`` (exit 0),
  ``make timing-model-check`` (SS, TT, FF) and ``make check-bad-inputs``: passed.
- ``make vt-mix``: 27.3% SLVT of 201,154 instances. ``make trunk-report``: 91.5% of the trunk wire
  on M6-M7 (pending, as before). ``make hold-classes``: 11,744 hold buffers.

Whole sign-off of that layout
-----------------------------

``signoff run signoff/vaportrail.toml -j 3 --record --out build/signoff`` (sign-off 1.6d) on the
DEF of MD5 964222c4141577037bdcf322c65c7b39 took 8,212 s and ended SIGNOFF FAIL: 27 checks
passed and one failed. (A first start of it was killed by the machine's memory limit after 54
minutes, when two other sign-off and CI runs shared the machine; nothing else ran beside the
second.)

.. code-block:: text

    PASS  bench        16 of 16 items passed, 3204 s
    PASS  electrical   13 of 13 items passed, 3655 s
    PASS  slack        48 of 48 items passed, 3668 s
    PASS  gatesim      24 of 24 items passed, 6224 s
    PASS  routing      5 of 5 items passed, 6725 s
    FAIL  clocks       14 of 16 items passed, 7303 s
            fail slew/func/TT: 64.696 ps (at most 60), u_compressor.u_coefficient_pipe.imag_0[11]$_DFF_P_/CLK; 16 of 25772 pins over
            fail slew/shift/TT: 64.696 ps (at most 60), u_compressor.u_coefficient_pipe.imag_0[11]$_DFF_P_/CLK; 16 of 25772 pins over
    PASS  drc          3 of 3 items passed, 7952 s
    PASS  mutants      2 of 2 items passed, 8212 s
    SIGNOFF FAIL vaportrail (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures: setup +13.3 ps at SS and hold +3.2 ps at FF; worst data transition 113.4 ps at SS;
IR drop VDD 8.76 mV (1.25%) and VSS 11.6 mV (1.66%) and power 300.9 mW at TT (estimates: the SRAM
views are typical only); 0 router violations and 0 of 212,552 signal nets open; 154,920 cells
(buffers and ties aside) and 155,993 synthesized; coverage 99.3% of lines and 98.9% of branches;
mutants 29 of 30 and 17 of 20 in control. The record it wrote into ``runs/signoff.csv`` was not
kept, since the run did not sign off; the file holds the release's figures.

All 16 pins over belong to one net: ``clkbuf_0_u_compressor_u_coefficient_pipe__0229_``, a BUFx24
that drives 36 registers of the compressor's coefficient pipe, the farthest 58 um away. The
router's extraction before fill read 62.6 ps at SS on them, the clock-slew check (after fill,
router's extraction) under 60 ps at TT, and sign-off 64.7 ps at TT. Its slew is the wire's, which a
larger driver can not mend.

Wide leaf nets split
--------------------

The clock repair now also splits a net that drives registers alone, whose register clock pins
reach 60 ps at SS (``CLOCK_REPAIR_SINK_SLEW``) and whose farthest register lies more than 40 um
from its driver (``CLOCK_REPAIR_SPLIT``): the registers are halved along the net's longer side and
each half gets a BUFx12f amid its registers, driven from the old net. On this layout only the
coefficient-pipe net qualified (``clkbuf_split_0`` at (205.4, 61.6) um and ``clkbuf_split_1`` at
(204.3, 113.4) um, 18 registers each).

Sign-off's electrical and slack checks on that layout (DEF MD5 687d5c34f5d5fca2fed2d0ae645afcec,
``signoff run ... --only clocks,slack,electrical``) failed hold at FF by 0.7 ps on one path,
``u_hub.gathered[34]`` to ``u_compressor.u_coefficient_pipe.imag_0[16]``, a register behind the new
buffers, where the flow's extraction had read +2.7 ps of hold after the repair. The repair after
the clock edits therefore aims at 6 ps of hold (``ROUTE_CLOCK_HOLD_MARGIN``); the first repair
keeps its 2 ps. That run was stopped before its clocks check, which had been superseded.

The same run showed a fault of ``make timing-check``: it read the constraints before the
parasitics, so the port budgets, which the constraints place at the registers' mean clock arrival
as measured when they are read, came from arrivals without wire delay (a reference register at
168.8 ps at FF, where sign-off's was at 197.0 ps). It then read input hold misses of up to -5.2 ps
(``rpt_ready`` to ``u_report.stage_full``) that sign-off did not have. The check now reads the
parasitics first.

Layout of main
--------------

The flow of commit 94510ed (``make final FLOW_THREADS=8``) builds the DEF of MD5
d2c11fa28142a64886b4e0f39a5b1504. Its route stage logged the same clock edits as above (repeater,
two sized drivers, the split), 0 router violations, and after the second repair setup +6.1 ps and
hold +6.3 ps by the flow's extraction.

Sign-off's electrical and slack checks (``signoff run signoff/vaportrail.toml --only
clocks,slack,electrical -j 3 --out build/signoff-final``, sign-off 1.6d) passed:

.. code-block:: text

    PASS  electrical   13 of 13 items passed, 1044 s
    PASS  slack        48 of 48 items passed, 1046 s

with setup +14.5 ps at SS (``g_lane[2].u_lane.partial[32]``) and hold +5.5 ps at FF (an input of
``g_lane[1].u_lane.g_bank[0].u_working``). Its clocks check had not ended when these records were
written (its audits of the two modes at SS take about half an hour each), so it gave no verdict.
Its timing output at TT, read by hand, had no register clock pin over 60 ps, the worst at 53.0 ps
(``u_hub.group_carry_imaginary[1][27]``); the whole run below judged the same.

The project's own checks of that layout:

- ``make timing-check`` (hand-off SPEF): setup +14.5 ps at SS and hold +5.5 ps at FF in both
  modes, as sign-off reads them; no constraint matching nothing and no unconstrained end.
- ``make clock-slew``: 0 of 25,772 register clock pins over 60 ps at TT; worst clock-net pin
  70.3 ps at SS and 58.7 ps at TT (router's extraction).
- ``make route-check``, ``make supply-check``, ``make check-floorplan``,
  ``make check-routed-floorplan``, ``make scan-check`` (16 chains, 0 mismatches),
  ``make reset-check``, ``make reset-release-check``, ``make equiv`` (exit 0), ``make handoff``
  (abstract read back) and ``make timing-model-check`` (every arc within 5.0 ps at SS, TT and FF):
  passed.
- ``make vt-mix``: 27.3% SLVT of 201,186 instances. ``make trunk-report``: 91.5% of the trunk wire
  on M6-M7 (pending). ``make hold-classes``: 11,772 hold buffers.

Whole sign-off of main's layout
-------------------------------

``signoff run signoff/vaportrail.toml -j 3 --record --out build/signoff`` (sign-off 1.6d), at
commit b57a13f, whose flow is that of 94510ed, on the DEF of MD5
d2c11fa28142a64886b4e0f39a5b1504, with nothing else running on the machine, took 9,796 s and
ended SIGNOFF PASS in both modes at SS, TT and FF. Its verdict lines, times in seconds from the
start:

.. code-block:: text

    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 60 s
    PASS  design       14 of 14 items passed, 130 s
    PASS  structure    7 of 7 items passed, 134 s
    PASS  grid         7 of 7 items passed, 305 s
    PASS  placement    4 of 4 items passed, 473 s
    PASS  equiv        6 of 6 items passed, 511 s
    PASS  lvs          7 of 7 items passed, 1629 s
    PASS  crossings    8 of 8 items passed, 1663 s
    PASS  electrical   13 of 13 items passed, 3424 s
    PASS  parasitics   3 of 3 items passed, 3435 s
    PASS  slack        48 of 48 items passed, 3442 s
    PASS  corners      11 of 11 items passed, 3442 s
    PASS  bench        16 of 16 items passed, 3655 s
    PASS  coverage     3 of 3 items passed, 3906 s
    PASS  macros       15 of 15 items passed, 4896 s
    PASS  power        4 of 4 items passed, 5302 s
    PASS  rtl          7 of 7 items passed, 5531 s
    PASS  ir           2 of 2 items passed, 6597 s
    PASS  exceptions   3 of 3 items passed, 7811 s
    PASS  clocks       16 of 16 items passed, 7812 s
    PASS  constrained  19 of 19 items passed, 7812 s
    PASS  sdc          23 of 23 items passed, 7812 s
    PASS  gatesim      24 of 24 items passed, 7827 s
    PASS  routing      5 of 5 items passed, 8585 s
    PASS  drc          3 of 3 items passed, 9588 s
    PASS  mutants      2 of 2 items passed, 9796 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS vaportrail: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures (from its report; power and IR drop are estimates, since the SRAM views are typical
only):

=====================  ==========================================================================
item                   figure
=====================  ==========================================================================
setup                  +14.5 ps at SS (``g_lane[2].u_lane.stage_5_q[6]`` to ``partial[32]``),
                       +189.5 ps at TT, +253.1 ps at FF; ``shift`` +6,679.2 ps at SS
hold                   +5.5 ps at FF, +11.3 ps at TT, +12.4 ps at SS, the same in ``shift``
recovery, removal      recovery +92.5 ps at SS (``rst_n`` into ``u_report.u_port_gate.u_stage2``);
                       removal +22.6 ps at FF (``hresetn`` into ``u_registers.u_capture_valid``)
transition             no pin over at any corner; worst data pin 113.4 ps at SS
clock pins             0 of 25,772 register clock pins over 60 ps at TT, worst 53.0 ps; register
                       skew 80.8 ps at SS; port registers within 27.3 ps (``clk``) and 8.2 ps
                       (``hclk``) of the mean at SS
clock arrival (mean)   ``clk`` 329.1 ps at SS, 241.3 ps at TT, 197.0 ps at FF; ``hclk`` 153.9,
                       117.2 and 98.6 ps
power                  300.9 mW at TT in the workload run, 224.5 mW of it in the macros
IR drop                VDD 8.76 mV (1.25%), VSS 11.6 mV (1.66%)
routing                0 router violations, 0 of 212,584 signal nets open, 0 shorts; the DRC deck
                       passes on its 156 windows
size                   155,993 synthesized cells, 154,924 of them logic (buffers and ties aside),
                       25,772 registers; 201,186 placed cells; 65.5% utilization
function               the 12 bench runs pass; 15,685 cycles a subband and 302,247 a report;
                       99.3% of lines and 98.9% of branches covered; mutants 29 of 30 and 17 of 20
                       in control (survivors 20, 96, 103 and 109)
equivalence            sign-off's equiv (routed netlist to synthesized) and rtl pass; rtl rests
                       3,775 of 80,472 compare points on 20,000 random cycles, as its note says
=====================  ==========================================================================

Its record of 15 figures is in ``runs/signoff.csv``. The project's own checks of this layout are
those of the section above.
