Runs
====

=====  ============  ======  ========  ================  ===========  =======  =============  ===========================
RTL    stage         WNS ps  TNS ps    hold ps           overflow     DRC      size           record
=====  ============  ======  ========  ================  ===========  =======  =============  ===========================
02:00  placement     -343.9  -700,099  +2.6              not run      not run  274,657        ``first_placement.rst``
02:39  placement     -337.0  -831,369  not judged        not run      not run  265,266        ``placement_repair.rst``
02:39  placement     -283.8  -577,691  not judged        not run      not run  265,266        ``central_units_fence.rst``
03:23  placement     -195.2  -414,932  not judged        not run      not run  231,229        ``placed_timing.rst``
03:37  placement     +39.3   0         not judged        not run      not run  about 207,000  ``scan_enable_setup.rst``
03:46  global route  +39.9   0         not judged        1,345 edges  not run  207,717        ``global_route_check.rst``
04:03  placement     +31.3   0         +8.1              not run      not run  183,036        ``placement_buffers.rst``
04:30  placement     +27.2   0         not judged        not run      not run  175,072        ``synthesis_effort.rst``
04:36  placement     +42.1   0         not judged        not run      not run  176,879        ``threshold_swaps.rst``
04:36  clock tree    +0.36   0         +9.8 SS, +1.0 FF  not run      not run  205,361        ``first_clock_tree.rst``
05:00  placement     +30.3   0         +7.5              not run      not run  184,777        ``placed_timing.rst``
05:00  clock tree    +3.9    0         +4.5 SS, -4.1 FF  not run      not run  203,644        ``first_clock_tree.rst``
05:00  clock tree    +14.6   0         +5.0 with margin  not run      not run  193,954        ``macro_clock_pins.rst``
05:00  global route  -68.1   -13,795   met               2,682 trk    not run  194,775        ``first_route.rst``
05:00  routed        -44.7   -6,767    +3.7 SS, +0.4 FF  none short   0 (+4)   192,546        ``first_route.rst``
final  routed        -9.3    -29.9     met, all corners  none short   0        203,393        ``whole_signoff.rst``
final  routed, rep.  +19.1   0         +0.9 FF           none short   0        202,253        ``closed_signoff.rst``
final  routed, slew  +29.8   0         +4.6 FF           none short   0        202,295        ``slew_signoff.rst``
final  trunks D0     +7.0    not kept  +2.8 FF           not kept     0        not kept       ``clock_trunks.rst``
final  trunks A1     +9.95   not kept  +2.5 FF           not kept     0        not kept       ``clock_trunks.rst``
final  trunks A2     -4.46   not kept  +4.31 FF          not kept     0        not kept       ``clock_trunks.rst``
final  trunks A3     -31.1   not kept  +3.70 FF          not kept     0        not kept       ``clock_trunks.rst``
final  release       +29.8   0         +4.6 FF           none short   0        202,295        ``release.rst``
mend   routed        +12.2   0         +6.5 FF           not read     0        202,346        ``mended_layout.rst``
mend   routed, feed  +6.9    0         +4.5              not read     0        not judged     ``mended_layout.rst``
mend   clock repair  +13.3   0         +3.2 FF           not read     0        201,154        ``mended_layout.rst``
mend   split         +14.5   0         +5.5 FF           none short   0        201,186        ``mended_layout.rst``
=====  ============  ======  ========  ================  ===========  =======  =============  ===========================

The rows ``final`` are the frozen RTL of commit 27a87c4, timed by whole sign-off runs: the first
routed design, the same placement and tree after the router's routed-timing repair (``rep.``), and
the same placement with the slew-limited clock tree (``slew``), which signs off. The rows
``trunks`` are the designed-trunk attempts on that layout, timed by the flow's own extraction
(its figures read 10 to 20 ps below sign-off's), none of which was kept. The row ``release`` is the
clean-checkout rebuild of the signed layout and its whole sign-off run, SIGNOFF PASS. The rows
``mend`` are the RTL that mends the five faults of ``interface_faults.rst``, laid out with the
release flow (timed by ``make timing-check``) and with the macro feeders sized up (timed by the
flow's own extraction); neither was signed off, since clock nets exceed the clock transition limit.
The row ``clock repair`` is the layout with the clock repair on the routed wires, timed by its whole
sign-off run, which failed only the clock-pin slew at TT on one leaf net; the row ``split`` is the
layout of main, with that net split, timed by its whole sign-off run in both modes, SIGNOFF PASS.

The flow time of CI, which the design review asks to be recorded, is kept here from the CI runs of each landing.
The CI run of the landing at commit bc7fbe6 (the flow of commit 86fdc1b, with the routed-timing
repair) passed in 2,493 s (42 minutes), as the CI service reported it; its step times were not kept.
The whole ``.ci/run`` from an empty build in a fresh clone at commit b0c65ae (the flow and checks of
that landing) took 3,501 s (58 minutes), 12 of 12 steps passing, two of them as open misses listed
in ``signoff/pending`` (timing check, trunks): flow to GDS on 8 threads 915 s, route check 129 s,
supply check 275 s, timing check 786 s, equivalence 231 s, early sign-off run 568 s, floorplan
check 37 s, trunk report 30 s, Vt mix 27 s, then the scan and reset checks; the test command ran
beside them on 4 threads and took 3,489 s (of it the mutants 1,022 s).
The whole ``.ci/run`` from an empty build at commit 7bb38d6 took 26 minutes on 4 threads: the test
command 815 s (of it the mutants about 700 s), placement 146 s, the early sign-off run 298 s, the
floorplan check 19 s, the scan shift simulation 285 s and the reset check under a second.
