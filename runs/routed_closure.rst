Closing the routed design: what was tried
=========================================

The routed design of the frozen RTL misses setup at SS by 9.3 ps on 9 ends and has 204 pins over
the 120 ps transition limit at SS (``runs/whole_signoff.rst``). We tried three repairs on the
routed database and one with larger margins after the global route. None of them improved the
design, so the flow stays as it was and both misses stay open in ``signoff/pending``. All runs
started from ``make final FLOW_THREADS=8`` at commit 7662dad, whose layout is the one that sign-off
judged, and each read the flow's own extraction.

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

What is left
------------

The cure has to make room at the corner before routing, not after it. The candidates are to keep
the compressor and lane 7 out of the band east of the keep-out, or to fence lane 6 into the room
under and east of the keep-out, and to balance the lane's free and gated clock branches. None of
these has been tried yet. The separate ECO stage is not part of the flow, since it did not help.
