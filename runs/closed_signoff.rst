Sign-off of the closed layout
=============================

Layout: ``make final FLOW_THREADS=8`` with the flow of commit 86fdc1b, which adds the router's
routed-timing repair after the detailed route (``runs/routed_closure.rst``) to the flow of the first
routed design. The frozen RTL, the constraints, the placement and the clock tree are those of the
first routed design. The flow of the current main, whose repair also writes the router's violation
report, gives a DEF byte for byte the same. Sign-off: ``signoff run signoff/vaportrail.toml -j 3``,
started 21:47 UTC. It did not finish. A second, partial run with ``--record`` was started beside it
for the figures of the record, and at about 23:43 the machine ran out of memory and the kernel
killed the whole run's main process (16.3 GB) after its ir check. A whole run must have the machine
to itself. The checks that had printed are below, with the partial run's.

Layout figures
--------------

- 155,464 synthesized cells; 202,253 placed logic cells and 34 macros in the final netlist (taps,
  fill and decap cells not counted), of which 10,999 are hold buffers (12,436 before).
- SLVT 24.7% of the instances. 213,406 nets routed, none without wire, 0 router violations after
  the repair's last route (``make route-check``). Utilization 68.6% of the core less the keep-out,
  and no signal wire crosses the keep-out (``make check-routed-floorplan``).
- The 16 scan chains shift through the final netlist with 0 mismatches (``make scan-check``), and
  the final netlist is equal to the RTL with ``scan_en`` low (``make equiv``, 75 s).
- Clock trunk share on M6-M7 89.7% (14,942.0 of 16,651.0 um), below the 95% target.

Sign-off log
------------

Whole run, until it was killed:

.. code-block:: text

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 68 s
    PASS  placement    4 of 4 items passed, 115 s
    PASS  structure    7 of 7 items passed, 126 s
    PASS  design       14 of 14 items passed, 127 s
    PASS  crossings    8 of 8 items passed, 296 s
    PASS  grid         7 of 7 items passed, 317 s
    PASS  lvs          7 of 7 items passed, 940 s
    PASS  equiv        6 of 6 items passed, 1004 s
    PASS  coverage     3 of 3 items passed, 1198 s
    PASS  bench        14 of 14 items passed, 2181 s
    PASS  electrical   13 of 13 items passed, 2652 s
    PASS  parasitics   3 of 3 items passed, 2659 s
    PASS  slack        42 of 42 items passed, 2663 s
    PASS  corners      11 of 11 items passed, 2664 s
    PASS  rtl          7 of 7 items passed, 3298 s
    PASS  power        4 of 4 items passed, 4822 s
    PASS  macros       15 of 15 items passed, 5092 s
    PASS  ir           2 of 2 items passed, 5616 s

Partial run (``--only size,placement,routing,power,slack,bench,constrained,exceptions,record
--record -j 2``):

.. code-block:: text

    PASS  size         2 of 2 items passed, 46 s
    PASS  placement    4 of 4 items passed, 92 s
    PASS  bench        14 of 14 items passed, 1190 s
    PASS  power        4 of 4 items passed, 2610 s
    PASS  slack        42 of 42 items passed, 3029 s
    PASS  routing      5 of 5 items passed, 3799 s

It was stopped before its constrained, exceptions and record checks printed, so it wrote no row
for the record.

Static IR drop, fed at the 22 M9 pin shapes of each net: VDD 8.79 mV worst (1.26%), 1.31 mV on
average; VSS 11.6 mV worst (1.66%). Both are estimates, because the SRAMs have typical views only.

Timing by mode and corner (from the run's reports):

======  ======  ===========  =========
mode    corner  setup ps     hold ps
======  ======  ===========  =========
func    SS      +19.1        +5.8
func    TT      +181.0       +9.8
func    FF      +241.3       +0.9
shift   SS      +6,747       +5.8
shift   TT      +6,954       +9.8
shift   FF      +7,055       +0.9
======  ======  ===========  =========

Not judged on this layout
-------------------------

The checks gatesim, clocks, sdc, drc, mutants, goals, levels and faults did not run on the closed
layout, because the whole run was killed. On the first routed design, which has the same placement,
clock tree and constraints, gatesim, sdc, drc and mutants passed and clocks failed (57 clock pins
over 60 ps at TT, ``runs/clock_slew.rst``). The repair added and resized cells and rerouted their
nets, so the gate-level runs and the DRC deck have to be run again on this layout before any of
it counts. The next whole run must have the machine to itself.
