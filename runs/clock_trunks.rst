Clock trunks on M6-M7
=====================

The specification asks for at least 95% of the ``clk`` wire above the leaf buffers on M6 and M7.
This record covers the new definition of the tree's levels, the share of the signed layout under
it, and three attempts to lift the share by designing the trunk. All runs are from the placement
of the frozen netlist with the flow on 8 threads; the signed layout is the DEF with MD5
``3d4bec4de4cc25b9b2385a3aa2536ccf``, which ``make final FLOW_THREADS=8`` at commit c6e37bc gave
again on a new machine.

The measure
-----------

The trunk report used to call a net a trunk net only when it drove buffers or inverters of the
tree. A net that fed clock gates alone was counted as a leaf net, although the gates drive leaf
buffers below them. The specification now defines the three levels by what a net drives (section
Clock tree): a leaf net drives register clock pins, a macro clock net drives SRAM clock pins, and a
trunk net drives only buffers, inverters and clock gates. ``scripts/trunk_report.tcl`` follows it
and also lists the ten trunk nets with the most wire off M6-M7.

``tests/cases/trunk_gate_net.def`` is a tree of four cells whose buffer feeds a clock gate over a
long M3 wire. The old rule called that net a leaf and passed at 100%, the new rule fails it:

::

    FAIL trunk report: 54.7% of the trunk wire on M6-M7, below 95%

On the signed layout the share goes down under the new rule:

=========  ==========  ==================  =====
rule       trunk nets  on M6-M7 / all, um  share
=========  ==========  ==================  =====
old        548         16,741.0 / 18,121.4 92.4%
new        601         16,768.2 / 18,425.6 91.0%
=========  ==========  ==================  =====

The 53 nets that moved from leaf to trunk feed clock gates, and most of their wire is on M2-M5,
because the router gives the trunk layers only to clock nets that reach no clock pin of a register
or clock gate.

Why the router's net setting alone failed
-----------------------------------------

Holding the trunk nets that feed clock gates (122 under the new rule) to M6-M7 with the router's
``set_net_routing -layers`` lifts the share to 97-98%, but earlier trials left 7 to 12 pins over a
slew or load limit (``runs/clock_slew.rst``). That trial was run again with the current flow (D0
below) and each pin left over a limit was read. All five were the inputs of lane 6's leaf buffers
``clkbuf_leaf_6`` to ``clkbuf_leaf_10`` on net ``clknet_0_g_lane_6__u_lane__02087_`` (102 ps at
SS, 93 ps at FF, against 80 ps). Its BUFx12f stands at (222.9, 61.3) um, just under the keep-out's
south edge, with six leaf buffers to the south-west of the keep-out and five to its east at
x = 262-268, y = 88-93 um. The pins span 102 um, but the router took 205 um (148 um on the signed
layout): along the keep-out's south and east edges M6 and M7 were full, so the net went south to
y = 26 um, east to x = 278 um and back north.

Stage length on M6-M7
---------------------

How far a buffer can drive a trunk net before its far end passes 80 ps at SS follows from the
kit's M6 RC (0.0119 kOhm/um and 0.176 fF/um in the extraction rules) and the buffers' SS tables
(LVT, 40 ps input slew, 5 fF at the far end). The far-end slew is taken as the driver's table slew
at the net's load combined with the wire's step response, ``sqrt(s_driver^2 + (0.9 R C + 2.2 R
C_load)^2)``. Checked against the router's extraction, it gave 109 ps for the 205 um net above
(102 ps extracted) and 67 ps at 148 um (passes), so it errs slightly on the safe side.

===========  ========
buffer       80 ps at
===========  ========
BUFx4f       100 um
BUFx6f       130 um
BUFx8        145 um
BUFx10       150 um
BUFx12f      155 um
BUFx16f      160 um
BUFx24       165 um
===========  ========

Above about BUFx12f the wire, not the driver, sets the length, so a detour of 50 um along the
keep-out cannot be bought back by a bigger buffer: it needs a repeater.

Attempts
--------

Setup and hold are the flow's own extracted timing of the final database (``make final-timing``,
SS and FF); "limits" counts the clock pins over 80 ps at SS there; trunks is the trunk report with
the new rule.

=======================================================  =======  ======  ==========  ======  =====
run                                                      setup    hold    limits      trunks  DRC
=======================================================  =======  ======  ==========  ======  =====
signed layout (sign-off: setup +29.8 ps, hold +4.6 ps)   +20.2    +3.82   0           91.0%   0
D0: gate trunks held by the router's net setting         +7.0     +2.8    5, 102 ps   97.7%   0
A1: and a length bound per trunk net                     +9.95    +2.5    5, 102 ps   97.7%   0
A2: and a repeater for loads behind the keep-out         -4.46    +4.31   1, 94 ps    97.4%   0
A3: and trunk drivers near the keep-out sized            -31.1    +3.70   0 (388 data)  97.4%   0
=======================================================  =======  ======  ==========  ======  =====

D0 and A1 give setup and hold as the routed repair's last kept round (its extraction), as
``make final-timing`` was not run for them.

A1. The router's net setting also takes a maximum length. Each trunk net got a bound of the
smaller of its driver's stage length and 1.25 times its half-perimeter plus 10 um. The detailed
router reported that 20 nets missed their layers or lengths (DRT-9860, the first
``clknet_3_2__f_clk``) and routed net ``02087`` exactly as in D0. The bound is a cost, not a rule,
where the tracks are full, so the same five pins stayed at 101.9 ps.

A2. ``flow/cts.tcl`` finds, after the tree is built, every trunk net with at least two loads
behind the keep-out as seen from its driver (the box of driver and load overlaps the keep-out by
5 um or more both ways) and at least one load not behind it, and gives the loads behind their own
BUFx12f 2 um outside the keep-out corner that their way turns at. It found three nets:

::

    clock tree: clknet_leaf_6_clk drives 3 of its 9 loads behind the keep-out through clkbuf_keepout_0 at (262.7, 60.6), way 51 um
    clock tree: clknet_0_g_lane_6__u_lane__02087_ drives 5 of its 11 loads behind the keep-out through clkbuf_keepout_1 at (262.7, 60.6), way 73 um
    clock tree: clknet_0_g_lane_6__u_lane__02089_ drives 2 of its 4 loads behind the keep-out through clkbuf_keepout_2 at (262.7, 60.6), way 52 um

Net ``02087`` now routes 83 um and its repeater's net 43 um, and none of lane 6's leaf buffers is
over a limit. One new pin is: ``clkbuf_leaf_0_u_compressor_u_bin_select__0473_/A`` at 94.0 ps
(SS). Its net has a BUFx6f at (274.4, 109.2) um, east of the keep-out's north-east corner, and a
load north of the keep-out at (215.4, 120.6) um, 117 um of half-perimeter. It routed 130 um on the
signed layout and 167 um in A2, all on M6-M7: the extra 37 um are M7 jogs to find a free M6 track
along the keep-out's north edge, which now carries more clock nets. 167 um is past a BUFx6f's
130 um. Setup at SS fell to -4.46 ps in lane 6; the clock latencies of that path are those of the
signed layout within 1 ps at both ends, and the loss is in the data path (the CTS-stage repair took
another way through lane 6, and the routed repair's third round was undone), not in the tree.

A3. A2's repeaters, and in ``flow/cts.tcl`` every trunk driver of the tabled sizes whose net comes
within 15 um of the keep-out sized up until 0.7 of its stage length covers the pins'
half-perimeter (BUFx24 where none does). Ten drivers were sized: the two compressor nets at the
north-east corner (BUFx6f to BUFx24), three more of the compressor's gated nets, and five of the
top of the ungated tree (``clknet_1_0_0_clk``, ``clknet_2_1_0_clk``, ``clknet_3_2__f_clk``,
``clknet_3_3__f_clk``, ``clknet_4_1__f_clk``). No clock pin was over 80 ps at SS and the share
stayed at 97.4%, but the routed repair did not converge: it started from -50.0 ps (A2: -34.0 ps),
undid three of its five rounds and ended at -31.1 ps at SS, 159 ends failing in lane 6 and 34 in
lane 2, with 388 data pins over 120 ps. 283 of them lie in the 80 x 120 um around the keep-out
(x = 200-280, y = 40-160 um), where the trunk nets held to M6-M7 compete with the lanes' signal
nets for the same tracks. Whether the larger drivers at the top of the tree also moved the lanes'
clocks against each other was not read before the run was given up.

Result
------

None of the three attempts keeps everything that passes on the signed layout, so the signed
layout stays, with 91.0% of its trunk wire on M6-M7 under the specification's definition, and the
share stays in ``signoff/pending``. The best share that kept setup within 5 ps and all but one
clock pin within 80 ps is A2's 97.4%. What remains is the crowding of M6 and M7 along the
keep-out's edges: the trunk nets that feed clock gates need those tracks as much as the lanes'
long signal nets do, and a designed trunk there needs tracks set aside for it at the floorplan
(a routing blockage for signals, or the trunk taken round the keep-out on its own channel) before
placement, which was not tried.

The attempts' hooks are not in the flow. Their runs used the worktree of this record's commit with
the changes told above to ``flow/cts.tcl`` and ``flow/global_route.tcl``.
