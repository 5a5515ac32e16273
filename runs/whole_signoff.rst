Whole sign-off of the first routed design
=========================================

Layout: ``make final FLOW_THREADS=8`` from an empty build at commit 7662dad (the frozen RTL of
commit 27a87c4, the flow of 52ca9c4, the fixed outline of 386.10 x 193.05 um). The DEF is byte for
byte the one that an earlier build of the same commits gave. Sign-off: ``signoff run
signoff/vaportrail.toml -j 3``, started 19:46 UTC and done after 8,723 s, both modes, SS, TT and FF,
parasitics extracted from the routed wires, power from the workload, static IR drop fed at the M9
supply pins. Other runs shared the machine, and memory reached 47.8 GB of 48 at one point, so a
whole run should have the machine to itself.

Layout figures
--------------

- 155,464 synthesized cells; 203,393 placed logic cells and 34 macros in the final netlist (taps,
  fill and decap cells not counted), of which 12,436 are hold buffers.
- Router: 0 violations after the last pass. 214,546 nets routed, none without wire
  (``make route-check``).
- The flow's repair on extracted parasitics started at -19.3 ps setup and gained nothing.

Sign-off log
------------

.. code-block:: text

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 52 s
    PASS  placement    4 of 4 items passed, 111 s
    PASS  structure    7 of 7 items passed, 121 s
    PASS  design       14 of 14 items passed, 126 s
    PASS  grid         7 of 7 items passed, 389 s
    PASS  equiv        6 of 6 items passed, 397 s
    PASS  crossings    8 of 8 items passed, 634 s
    PASS  lvs          7 of 7 items passed, 1045 s
    PASS  bench        13 of 13 items passed, 2045 s
    PASS  rtl          7 of 7 items passed, 2606 s
    PASS  coverage     3 of 3 items passed, 3150 s
    PASS  macros       15 of 15 items passed, 3566 s
    OPEN  electrical   7 of 13 items passed, 3732 s
            fail slew/func/SS: 204 pins over; worst load_slew4572/A 0.2347 ns (at most 0.12), rebuffer16371/A 0.2342 ns (at most 0.12)
            (TT 67 and FF 51 pins over, and the same in the shift mode)
    PASS  parasitics   3 of 3 items passed, 3735 s
    OPEN  slack        41 of 42 items passed, 3740 s
            fail setup/func/SS: -0.00926 ns (at least 0), g_lane[6].u_lane.stage_2_q[1]$_DFF_P_/QN to g_lane[6].u_lane.pair_real_3[3]$_DFF_P_/D; 9 of 54255 endpoints miss, by 0.02987 ns in all
    PASS  corners      11 of 11 items passed, 3740 s
    PASS  power        4 of 4 items passed, 4216 s
    PASS  ir           2 of 2 items passed, 5060 s
    PASS  gatesim      18 of 18 items passed, 6195 s
    PASS  routing      5 of 5 items passed, 6566 s
    PASS  exceptions   3 of 3 items passed, 7825 s
    PASS  constrained  19 of 19 items passed, 7826 s
    FAIL  clocks       14 of 16 items passed, 7826 s
            fail slew/func/TT: 69.858 ps (at most 60), u_hub.group_carry_real[1][3]$_DFF_P_/CLK; 57 of 25758 pins over
            fail slew/shift/TT: 69.858 ps (at most 60), u_hub.group_carry_real[1][3]$_DFF_P_/CLK; 57 of 25758 pins over
    PASS  sdc          23 of 23 items passed, 7826 s
    PASS  drc          3 of 3 items passed, 8544 s
    PASS  mutants      2 of 2 items passed, 8723 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for vaportrail: run once with --record, and commit it
    SIGNOFF FAIL vaportrail (not signed off): 25 passed; failed: clocks, record; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

Figures of the run: 15,685 cycles a subband and about 302,250 a report in the bench, cell area
28,281 um2 in a core of 73,290 um2, 1.522 m of wire, 301.1 mW (an estimate, since the SRAMs have
typical views only), setup -9.26 ps and hold +1.8 ps.

What it showed
--------------

Setup at SS missed by 9.3 ps on 9 ends in lane 6, and 204 pins exceeded the 120 ps transition limit
at SS. Both were closed afterwards by the router's routed-timing repair (``runs/routed_closure.rst``).
The DRC deck, LVS, the mutants and every constraint check passed.

The clock tree misses the kit's 60 ps limit on clock-pin slew at TT on 57 of 25,758 register clock
pins, worst 69.9 ps on a hub register. The constraints hold clock transitions to 80 ps at SS, which
the tree meets, but that is not tight enough for 60 ps at TT. This is new: no earlier run had
reached this check.

The record check needs a row in ``runs/signoff.csv``, which a run with ``--record`` writes; this
run did not record, because its layout was not the one to keep.
