Timing check against sign-off
=============================

The project's timing check read setup +12.1 ps (``func``, SS) on the signed layout, where
sign-off reads +29.8 ps, and on the closed layout before it the check missed by 1.1 ps while
sign-off passed. The hand-off SPEF and the timing models come from the same extraction as the
check, so a chip team timing the block from the hand-off would have seen the lower figure.

Layout: ``build/flow/results/final.def`` of the slew-limited clock tree, rebuilt by
``make final FLOW_THREADS=8`` at commit f93b705 (MD5 3d4bec4de4cc25b9b2385a3aa2536ccf, the DEF
that the whole sign-off run of ``runs/slew_signoff.rst`` passed). Sign-off's side comes from
``signoff run signoff/vaportrail.toml --only slack -j 1`` (signoff 1.6d, same commit, 7,157 s):
its SPEF, its timing scripts and its reports of each mode and corner.

Cause
-----

The two sides time the same netlist with the same constraints: the same Liberty views, derates
(1.09 late and 0.95 early on cells, 1.05 and 0.95 on nets, 1.14 and 0.90 on the macros at SS),
uncertainty (27 ps setup on ``clk``), propagated clocks with clock reconvergence pessimism
removal, and the same port budgets. They differ in the parasitics:

===========================  ==============================  ===============================
                             hand-off SPEF (before)          sign-off
===========================  ==============================  ===============================
extractor                    the router's own extraction     OpenROAD's OpenRCX
rules                        ``rcx_patterns.rules``, model 0 ``rcx_patterns.rules``, model 0
via resistance               none in the technology LEF, so  the platform's ``setRC.tcl``
                             guessed from the via sizes      values (17.2 ohm on V1-V3, 11.8
                                                             on V4-V5, 8.2 on V6-V7)
corners                      one file for every corner       one file for every corner (the
                                                             SS, TT and FF files are equal)
===========================  ==============================  ===============================

Over the 213,420 nets that both files hold, the router's extraction has 31% more resistance
(median net 1.37 times) and 9.5% more capacitance (median net 1.15 times), with 73% of it to
ground where OpenRCX puts 53% into couplings. With the platform's via resistances set, the
router's extraction comes within 2% of OpenRCX in resistance, but keeps the 9.5% of extra
capacitance. The timer counts couplings as grounded in both cases.

To separate the parasitics from the rest, we ran ``scripts/timing_check.tcl`` with sign-off's own
SPEF in place of the hand-off one. It then read setup +29.8 ps at SS and +254.6 ps at FF in
``func`` (sign-off: +29.8 and +254.0). So the whole setup gap lies in the extraction.

Worst setup path at SS
----------------------

The check's worst path (``g_lane[6].u_lane.stage_2_q[1]`` to ``pair_real_3[15]``), timed once
with each SPEF in the same session setup. Sign-off's own worst path (+29.8 ps, to
``g_lane[6].u_lane.g_slot[0].row_value[9]``) starts in the same lane, and this path is +33.1 ps
there. Trimmed, ps::

    point                                   hand-off SPEF        sign-off SPEF
                                            incr     time        incr     time
    clk (in)                               21.52    21.52       21.89    21.89
    clkbuf_1_0_0_clk/A (wire)              10.73    61.94       11.54    63.01
    clkbuf_5_28__f_clk/A (wire)            13.61   231.14       11.40   227.52
    clkbuf_leaf_364_clk/Y                  52.38   379.99       51.08   372.54
    stage_2_q[1]/CLK                        1.87   381.86        1.37   373.91
    stage_2_q[1]/QN                        65.37   447.23       65.03   438.94
    rebuffer56295/A (wire)                 14.25   508.59        0.68   485.69
    remap95204/B1 (wire)                   10.73   548.57        2.74   518.28
    remap95204/Y                           34.78   583.36       27.95   546.23
    _18021_/A2 (wire)                       6.32   622.66       12.99   593.38
    remap200404/Y                          28.88   682.38       42.92   672.14
    remap31116/Y                           34.37   763.46       29.68   746.27
    _21665_/Y                              67.32  1182.89       64.32  1155.47
    pair_real_3[15]/D                      10.51  1193.41       10.40  1165.87
    data arrival                                  1193.41              1165.87
    capture: u_mac_gate.u_cell/GCLK        21.78  1117.37       21.33  1114.88
    pair_real_3[15]/CLK                     1.32  1217.03        0.99  1211.38
    clock uncertainty                     -27.00  1190.03      -27.00  1184.38
    clock reconvergence pessimism          32.17  1222.21       31.54  1215.92
    library setup time                    -16.74  1205.47      -16.96  1198.97
    slack                                           12.07                33.10

By part of the path, the wires make the difference, while the cells, which see the loads, move
by 1 to 2 ps:

=================  ================  ================  ==========
part               cells (hand-off,  wires (hand-off,  difference
                   sign-off)         sign-off)
=================  ================  ================  ==========
launch clock       322.0, 320.2      59.9, 53.7        +8.0
data               752.5, 751.6      59.1, 40.4        +19.6
capture clock      265.3, 264.3      47.5, 42.9        +5.7
=================  ================  ================  ==========

The capture clock's extra delay and its larger pessimism removal give 6.3 ps back, which leaves
21.0 ps on this path. Derates, uncertainty, latency and the check are the same to within the
cells' small change in slew.

Worst hold path at FF
---------------------

The check's worst hold path in ``func`` at FF was +4.1 ps into the write data of a working-matrix
macro (``g_lane[0].u_lane.write_data_7[61]`` to ``g_bank[0].u_working.u_macro/wdata_in[61]``),
which sign-off reads at +6.7 ps. Sign-off's worst hold, +4.6 ps, ends at a scan input
(``g_lane[6].u_lane.a_real_3[15]/SI``) and stands in both modes. The check had left every
``SI`` pin out of ``func`` with a false path, on the belief that sign-off times them in
``shift`` alone. Sign-off's ``func`` reports show otherwise (its worst ``func`` hold at SS, +10.2
ps, is an ``SI`` pin too), and the timer keeps those checks whatever the select holds, so we took
the false path out. The check now times scan inputs in both modes, like sign-off.

Fix
---

- ``scripts/handoff.tcl`` sets the platform's via resistances on the cut layers before the
  extraction, and ``tools/handoff.mk`` writes the SPEF view with OpenROAD's own extraction, the
  one that sign-off runs. The new hand-off SPEF is sign-off's file line for line, all but its
  date (MD5 44ed7b55..., against 07832255... before), and was written in 4 minutes 20 seconds in
  under 1 GB.
- ``scripts/timing_check.tcl`` no longer puts a false path on the scan inputs in ``func``.

The check with the new SPEF, beside sign-off (ps):

=====  ======  ==============  ==============  ==============  ==============  =============
mode   corner  setup before    setup after     setup sign-off  hold after      hold sign-off
=====  ======  ==============  ==============  ==============  ==============  =============
func   SS      +12.1           +29.8   +29.8           +10.2    +10.2
func   FF      +249.1          +254.6   +254.0          +4.6    +4.6
shift  SS      not rerun       +5,572.5  +6,690.3        +10.2   +10.2
shift  FF      not rerun       +6,405.3  +7,036.0        +4.6   +4.6
=====  ======  ==============  ==============  ==============  ==============  =============

Each figure is one run of ``scripts/timing_check.tcl`` as ``run-timing-%`` calls it, with
``SPEF`` set to the new hand-off SPEF (the "before" column: the old SPEF and the old check,
``func`` only). Every run passed with no unmatched name and no unconstrained endpoint. Setup in
``shift`` stays below sign-off's on purpose: the check holds ``scan_en`` at the scan flops' select
pins rather than at the port, so that gated registers are timed, and times the enables of the
clock gates as data. The check still fails on negative slack that ``signoff/pending`` does not
list, code that this change does not touch.

Timing models
-------------

The hand-off record found the models' input setup arcs within 0.1 ps of the block, but
clock-to-output arcs up to 49 ps short at SS and hold arcs up to 24 ps optimistic. We built a
four-cell case (an input buffer, two flip-flops on a two-buffer clock tree and an output buffer,
ASAP7 SS Liberty, no parasitics) and wrote its model once without derates and once with the
block's SS derates. In the router's ``write_timing_model`` the setup and hold tables changed with
the derates (the hold table at zero slew matched the derated block to 0.01 ps: 50.32 ps), but the
clock-to-output tables and the clock tree path arcs were the same byte for byte. We then gave the
derates on every instance, on every library cell, on every net and by rise and fall, and none of
them reached the clock-to-output arcs. OpenSTA's own ``write_timing_model`` (``openroad``)
leaves the derates out of every arc, so neither writer can carry them into these arcs, and the
views state the difference instead (*Integration*, section Timing).

The SS model was written again from the new SPEF (``VIEW=liberty CORNER=SS``) and checked with
``scripts/model_check.tcl``. The input setup arcs still agree within 0.1 ps, and the
clock-to-output and hold arcs are off as before:

=============  =====  ==============  ==============  ==============
port           arc    model / block   model / block   margin after
                      before          after
=============  =====  ==============  ==============  ==============
cov_data       setup  -29.7 / -29.7   -34.5 / -34.4   0.1
cov_data       hold   223.3 / 237.5   219.0 / 235.2   22.2
cov_last       hold   228.0 / 241.6   227.5 / 241.8   14.3
cov_ready      late   516.8 / 562.1   509.0 / 553.5   44.5
rpt_valid      late   490.8 / 532.9   483.7 / 525.5   41.8
rpt_data       late   492.6 / 535.1   484.7 / 526.6   41.9
ahb_hrdata     late   466.4 / 515.0   454.9 / 501.6   46.7
ahb_hreadyout  late   441.6 / 479.9   433.9 / 471.7   37.8
cov_ready      early  473.2 / 451.1   467.4 / 445.3   22.1
rpt_valid      early  455.6 / 433.7   449.9 / 428.3   21.6
=============  =====  ==============  ==============  ==============

The late clock-to-output arcs are short by the derates of the clock and data path (about 8% of
the arc at SS), which the writer leaves out. The hold arcs carry derates in the four-cell case,
but on the block they are still 14 to 22 ps short at SS on ``cov_data`` and ``cov_last`` while
``cov_valid`` and ``rpt_ready`` are 17 ps long. The error lay in the model check, not the model:
it added the capture register's library hold time where it should subtract it, so each port was off
by twice its register's hold time. With that corrected, the hold arcs agree within 0.1 ps at every
corner (``runs/handoff.rst``, section Model writers).

Not checked
-----------

- The TT and FF models were not written again from the new SPEF here; the hand-off record gives
  them as rebuilt by ``make handoff``.
- The TT corner was not rerun by the check, which times SS and FF only.
- The check reads the constraints before the SPEF, and sign-off reads the SPEF first, so the two
  may choose different reference registers for the port budgets. On this layout the I/O paths
  are far from the worst and the figures above agree, but we have not compared the chosen pins.
- The closed layout, on which the check missed by 1.1 ps, was not rebuilt.
