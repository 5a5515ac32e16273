Release run
===========

The release run is ``make signoff FLOW_THREADS=8`` in a fresh clone of commit cb14eed, with an
empty build folder, started at 15:37 UTC. Other runs of up to seven threads in all
shared the machine. Synthesis and the flow to the GDS took 22 minutes and gave the routed
DEF byte for byte as before (MD5 3d4bec4de4cc25b9b2385a3aa2536ccf). The whole sign-off run
(``signoff run signoff/vaportrail.toml -j 3 --record --out build/signoff``, sign-off 1.6d) then
took 14,433 s and ended SIGNOFF PASS. It wrote the same 15 figures into ``runs/signoff.csv``, so
the record is unchanged.

Cause and fix
-------------

The run before this one, at 7d9a280, gave no verdict on power and IR drop. Its workload simulation
of the 200,000-cell final netlist ran past sign-off's default limit of 40 minutes while the machine
was loaded, both in the whole run and alone. The configuration now sets ``patience = 2``, which
doubles every time-out of the sign-off command. In this run the power check ended after 6,514 s
of the run and the gate-level simulation after 10,242 s, with every check in time.

Sign-off log
------------

.. code-block:: text

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 126 s
    PASS  design       14 of 14 items passed, 197 s
    PASS  placement    4 of 4 items passed, 204 s
    PASS  structure    7 of 7 items passed, 221 s
    PASS  grid         7 of 7 items passed, 397 s
    PASS  crossings    8 of 8 items passed, 994 s
    PASS  lvs          7 of 7 items passed, 1302 s
    PASS  equiv        6 of 6 items passed, 1452 s
    PASS  rtl          7 of 7 items passed, 3928 s
    PASS  bench        14 of 14 items passed, 4432 s
    PASS  electrical   13 of 13 items passed, 6468 s
    PASS  parasitics   3 of 3 items passed, 6478 s
    PASS  slack        42 of 42 items passed, 6486 s
    PASS  corners      11 of 11 items passed, 6488 s
    PASS  power        4 of 4 items passed, 6514 s
    PASS  coverage     3 of 3 items passed, 6596 s
    PASS  macros       15 of 15 items passed, 7082 s
    PASS  ir           2 of 2 items passed, 7474 s
    PASS  gatesim      20 of 20 items passed, 10242 s
    PASS  routing      5 of 5 items passed, 10828 s
    PASS  exceptions   3 of 3 items passed, 13374 s
    PASS  constrained  19 of 19 items passed, 13374 s
    PASS  clocks       16 of 16 items passed, 13375 s
    PASS  sdc          23 of 23 items passed, 13375 s
    PASS  drc          3 of 3 items passed, 14268 s
    PASS  mutants      2 of 2 items passed, 14433 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vaportrail: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures
-------

=====================================  ===================================================
figure                                 release run
=====================================  ===================================================
setup at SS, ``func``                  +29.8 ps (lane 6, ``stage_6_q[11]`` to ``row_value[9]``)
hold at FF                             +4.6 ps (lane 6, ``row_value[0]`` to ``a_real_3[15]``)
worst data transition, SS              116.6 ps (at most 120)
register clock-pin slew, TT            53.9 ps (at most 60), 0 of 25,758 pins over
power, workload at TT                  301.1 mW, 224.5 mW of it in the macros (estimate)
static IR drop                         VDD 8.79 mV (1.26%), VSS 11.6 mV (1.66%), at most 2% (estimate)
coverage                               99.3% of lines, 98.9% of branches
mutants                                28 of 30, and 18 of 20 in control (survivors 20, 30, 97, 104)
bench                                  15,685 cycles a subband, 302,247 a report
cells                                  155,430 synthesized, 202,295 placed
router                                 0 violations, 0 of 213,656 signal nets open
=====================================  ===================================================

The power and IR figures rest on the typical-only SRAM views, as do the slack of paths that
touch a macro.

Hand-off views
--------------

The release commit differs from cb14eed in the sign-off target's list of own checks, the hand-off
and model-check scripts, the mutant proofs, a row of ``signoff/pending``, documents and run
records. None of them is read by the flow or judged by a sign-off check, so the layout
and every sign-off figure above stand for it. The views were built at commit 363bee4 from the
same DEF by ``make handoff`` with the report of this run (``SIGNOFF_REPORT``). The manifest
begins::

    commit 363bee4119f20d33aef30399aa359e19529e2342
    routed DEF build/flow/results/final.def MD5 3d4bec4de4cc25b9b2385a3aa2536ccf

and the abstract's read-back ends ``abstract read-back: passed``, with the keep-out open on M1 to
M7 and the implants and M8 and M9 blocked whole. ``make timing-model-check`` fails at every corner
on the clock-to-output arcs, which is listed in ``signoff/pending`` (``runs/handoff.rst``).

Not checked
-----------

After sign-off, ``make signoff`` ran the project's own checks of the routed design and the views
of cb14eed. The whole make call ended after 17,841 s with exit 2, because the trunk report fails,
as listed in ``signoff/pending``. Every other own check passed::

    route check: passed
    supply check: passed
    timing check func SS: passed        setup/func/SS: worst slack 29.8 ps, hold/func/SS: 10.2 ps
    timing check func FF: passed        hold/func/FF: worst slack 4.6 ps
    timing check shift SS: passed       setup/shift/SS: worst slack 5572.5 ps
    timing check shift FF: passed       hold/shift/FF: worst slack 4.6 ps
    FAIL trunk report: 91.0% of the trunk wire on M6-M7, below 95%
    Vt mix: passed                      SLVT share: 24.1% of 202295 instances, limit 32%
    floorplan check: passed
    chain 15:   88 flops, not inverting, 1924 bits checked, 0 mismatches PASS
    equivalence of build/equiv/layout/final.v: exit 0

The scan check shifted all 16 chains through the final netlist with no mismatch, and the reset
check passed for both resets together and each alone. The views of cb14eed in that clone were
replaced by those of 363bee4 for the hand-off, and ``make timing-model-check`` was run only there.
The CI script was not run on the release commit here; CI runs it on landing.
