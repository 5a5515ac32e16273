Closing the routed design
=========================

The routed design of the frozen RTL missed setup at SS by 9.3 ps on 9 ends and had 204 pins over
the 120 ps transition limit at SS (``runs/whole_signoff.rst``). Four repairs of our own on the
routed database failed, and the router's own routed-timing repair then closed both misses on the
same placement and clock tree. All runs started from ``make final FLOW_THREADS=8`` at commit 7662dad,
whose layout is the one that the whole sign-off run judged.

Cause
-----

The misses sit where the logic of lane 6 wraps around the south-east corner of the keep-out. Lane 6
has 4,576 cells under the keep-out, 4,603 east of it and 4,718 in the south-east corner, and the
band east of the keep-out also holds lane 7 (9,241 cells), lane 3 (3,716) and the compressor
(3,696). The router detours there. Of the 346 nets longer than 20 um whose wire exceeds 2.5 times
their half-perimeter, 199 lie between x 240 and 280 um and y 40 and 120 um. Examples from the final
DEF:

.. code-block:: text

    3.2x 208.3 um (hpwl 65.4) net75665 at 262.1 77.4
    3.6x 204.6 um (hpwl 57.1) net75515 at 267.8 60.6
    5.3x 176.1 um (hpwl 33.0) net81107 at 261.5 72.0

Those nets are the ones behind the placement repair's slew buffers (``load_slew*``) that sign-off
finds too slow, and the worst setup path crosses the same corner. Its clock reaches the launching
flop 64 ps after the capturing one (369 against 305 ps), because below their last common buffer the
launch branch runs through four small buffers and the capture branch through a clock gate and three
large ones. The path ends on a BUFx2 that drives 12 fF with 79 ps of slew.

Attempts
--------

=============================================  ==============================  ===================================
repair                                         flow's figures after it         outcome
=============================================  ==============================  ===================================
ECO stage on the routed database (own          setup -42.3 ps estimated; 513   router left 633 violations, 184
session): slew and load margins 20%, setup     buffers and 2,518 hold          shorts stopped the extraction
10 ps, hold 5 ps                               buffers added
ECO stage as above, margins 5%, 0%, 0 and      setup -30.1 ps estimated, then  routed clean, but the changed nets
2 ps, the router run to 64 iterations          -138.2 ps and 176 slew misses   detoured (net115035: pins 17 um
                                               extracted                       apart, 185.7 um of wire)
repair after the detailed route (same          WNS -19.3 ps before, -72.0 ps   router left 8 violations after 9
session): slew margin 5%, setup 5 ps, more     after the slew repair, -33.2    rounds; 15 shorts stopped the
area allowed per percent of the period         ps after setup repair           final extraction
repair after the global route with margins     -63.7 ps at the end of the      stopped before routing: the
of 20% on slew and 20 ps on setup              repair, against -26.5 ps        stock margins did better
=============================================  ==============================  ===================================

In every attempt the slew repair inserted a few hundred buffers into the congested corner and made
setup worse, and the setup repair could not win back what that cost: it stops when a step's area
outweighs its gain, and on the routed design it stopped short even with more area allowed. The incremental
routes around the new buffers detoured further or did not close.

The repair that closed
----------------------

The router has a repair of its own for routed designs. It repairs slew, load, setup and hold on
extracted parasitics, routes and extracts the changed nets again, and keeps a round only if it does
not make things worse. It places new buffers where their wires went round. Three rounds were kept:

.. code-block:: text

    Round 1 kept: setup slack -3.405, total -7.596, hold slack 2.630, pins at or over limits 24.
    Round 2 kept: setup slack 4.678, total 0.000, hold slack 2.630, pins at or over limits 0.
    Round 3 kept: setup slack 10.453, total 0.000, hold slack 2.630, pins at or over limits 0.

Sign-off's slack and electrical checks on the result (``signoff run --only slack,electrical``):

==========================  ================  ==================
item                        before            after
==========================  ================  ==================
setup, func, SS             -9.3 ps, 9 ends   +19.1 ps
setup, func, TT / FF        met               +181.0 / +241.3 ps
hold, func, FF              met               +0.9 ps
slew at SS                  204 pins over     none over
electrical, slack           fail, fail        pass (only the two pending rows left to remove)
==========================  ================  ==================

Shift mode reads the same hold figures, and setup there has over 6.7 ns to spare. The sign-off log
of that run, whose only failures are the two pending rows that had nothing left to list:

.. code-block:: text

    FAIL  electrical   13 of 14 items passed, 1582 s
            fail pending/slew/*: nothing fails under the pending row vaportrail:electrical:slew/*: remove the row
    FAIL  slack        42 of 43 items passed, 1584 s
            fail pending/setup/func/SS: nothing fails under the pending row vaportrail:slack:setup/func/SS: remove the row
    figures: period_ns=0.90422 setup_slack_ns=0.019072 hold_slack_ns=0.000923

The flow now runs this repair after the detailed route (``tools/route_repair.tcl``), aiming at 5 ps
of setup slack. Hold at FF has only 0.9 ps to spare. We also tried holding the 512 clock trunk nets
to M6-M7 from the global route on, for the trunk share, but the router then left 383 violations
after its first pass and setup fell to -24.9 ps before the repair, so that was dropped.
