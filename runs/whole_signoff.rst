Whole sign-off of the first routed design
=========================================

Layout: ``make final FLOW_THREADS=8`` from an empty build at the RTL of commit 27a87c4 (the frozen
RTL) with the flow of commit 52ca9c4, outline 386.10 x 193.05 um; synthesis to GDS took about
14 minutes. Sign-off: ``signoff run signoff/vaportrail.toml -j 3``, started 14:36 UTC, both modes,
SS, TT and FF, parasitics extracted from the routed wires, power from the workload, static IR drop
fed at the M9 supply pins. Memory peaked at about 29 GB (logged every 30 s).

Layout figures
--------------

- 155,464 synthesized cells; 203,393 placed logic cells and 34 macros in the final netlist (taps,
  fill and decap cells not counted), of which 12,436 are hold buffers.
- Router: 0 violations after the last pass; the antenna check found nothing (the kit's LEF has no
  antenna rules). 214,546 nets routed, none without wire (``make route-check``).
- The flow's repair on extracted parasitics started at -19.3 ps setup and gained nothing
  (``RSZ-0062``).

Excerpt of the sign-off log (the checks that had printed when this record was written; the run went
on with the rest):

.. code-block:: text

    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 110 s
    PASS  design       14 of 14 items passed, 176 s
    PASS  structure    7 of 7 items passed, 203 s
    PASS  placement    4 of 4 items passed, 292 s
    PASS  equiv        6 of 6 items passed, 484 s
    PASS  grid         7 of 7 items passed, 644 s
    PASS  crossings    8 of 8 items passed, 704 s
    PASS  bench        13 of 13 items passed, 991 s
    PASS  coverage     3 of 3 items passed, 1115 s
    PASS  lvs          7 of 7 items passed, 2446 s
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  rtl          7 of 7 items passed, 5629 s
    FAIL  electrical   7 of 13 items passed, 5909 s
            fail slew/func/SS: 204 pins over; worst load_slew4572/A 0.2347 ns (at most 0.12), rebuffer16371/A 0.2342 ns (at most 0.12)
            fail slew/func/TT: 67 pins over; worst rebuffer16371/A 0.2282 ns (at most 0.12), rebuffer32721/A 0.2199 ns (at most 0.12)
            fail slew/func/FF: 51 pins over; worst rebuffer16371/A 0.2265 ns (at most 0.12), rebuffer32721/A 0.2179 ns (at most 0.12)
            (the same three for the shift mode)
    PASS  parasitics   3 of 3 items passed, 5919 s
    FAIL  slack        41 of 42 items passed, 5926 s
            fail setup/func/SS: -0.00926 ns (at least 0), g_lane[6].u_lane.stage_2_q[1]$_DFF_P_/QN to g_lane[6].u_lane.pair_real_3[3]$_DFF_P_/D; 9 of 54255 endpoints miss, by 0.02987 ns in all
            note: paths that touch fakeram7_256x32, fakeram_256x64, fakeregfile_128x64 are estimates: the timing views are typical only
    PASS  corners      11 of 11 items passed, 5928 s
    PASS  macros       15 of 15 items passed, 6080 s
    PASS  power        4 of 4 items passed, 6554 s
            note: ... power and IR drop are estimates
    PASS  ir           2 of 2 items passed, 7665 s
            note: static, with ideal supplies: VDD over its 22 pin shapes on M9; VSS over its 22 pin shapes on M9
    PASS  gatesim      18 of 18 items passed, 10288 s

Hold passes in both modes at every corner, and the whole setup miss is 9 ends in lane 6 beside the
keep-out, 9.3 ps at worst. The static IR drop of VDD is 8.79 mV worst (1.26%), 1.31 mV on average;
it is an estimate, since the SRAMs' power comes from their typical views only. The slew misses sit
on nets behind buffers that the placement's repair inserted and that routing lengthened.

The checks drc, mutants, clocks, sdc, constrained, exceptions, goals, record, levels and faults had
not printed when this record was written, so their verdicts are not known from this run. Of them,
the CI run of the same commits passed sdc (23 of 23) in the early run on the placed design, and
mutants (2 of 2, 4 survivors) on the RTL.

Own checks on the same layout
-----------------------------

============  ===========================================================================  ======
check         result                                                                       verdict
============  ===========================================================================  ======
trunk report  89.8% of the trunk wire on M6-M7 (14,973.9 of 16,671.6 um), target 95%        fails
Vt mix        SLVT 24.2% of 203,393 instances, limit 32%                                    passes
route check   214,546 nets routed, 34 macros placed, 0 router violations                    passes
supply check  768,020 supply pins connected, 3,564 macro supply shapes on M4                passes
scan check    16 chains shift through the final netlist, 0 mismatches                       passes
equivalence   final netlist equal to the RTL with scan_en low, 101 s, 4.2 GB                passes
timing check  setup func SS -23.3 ps, hold func FF -0.5 ps, 23,401 ends called              fails
              unconstrained in shift (see signoff/pending, ``timing_check``)
============  ===========================================================================  ======

The project's timing check reads the hand-off SPEF with OpenROAD's own derates and reads a worse
setup figure than sign-off (-23.3 against -9.3 ps), and a hold miss of 0.5 ps that sign-off finds
met. Sign-off's figures are the ones that count; the difference is not yet explained.
