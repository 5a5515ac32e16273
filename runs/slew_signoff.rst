Sign-off of the layout with the slew-limited clock tree
=======================================================

Layout: ``make final FLOW_THREADS=8`` with the flow of commit 5a3d21f: the flow of the closed
layout (``runs/closed_signoff.rst``) with the tree builder's limit on the slew at register clock
pins (72 ps, so that it aims at 57.6 ps) and the leaf buffers that stood far from their registers
placed amid them (``runs/clock_slew.rst``). The frozen RTL, the constraints and the placement are
those of the closed layout. A rebuild of the whole flow from the synthesized netlist at commit
5a3d21f gave the same DEF byte for byte (MD5 3d4bec4de4cc25b9b2385a3aa2536ccf), and later commits
change no input of the flow.

Layout figures
--------------

- 155,464 synthesized cells; 202,295 placed logic cells and 34 macros (taps, fill and decap cells
  not counted), of which 10,826 are hold buffers (instances named ``hold*`` in the final netlist).
- SLVT 24.1% of the instances (``make vt-mix``). 213,420 nets routed, none without wire, 0 router
  violations after the repair's last route (``make route-check``). Utilization 68.5% of the core
  less the keep-out, and no signal wire crosses the keep-out (``make check-routed-floorplan``).
- The routed repair's last kept round: setup +20.2 ps at SS, hold +4.9 ps at FF, no pin at or over a
  slew or load limit.
- Register clock-pin slew at TT by ``make clock-slew``: none over 60 ps, worst 55.8 ps.
- The 16 scan chains shift through the final netlist with 0 mismatches (``make scan-check``), no
  control output is unknown after reset (``make reset-check``), the supplies reach every cell
  (``make supply-check``), and the final netlist is equal to the RTL with ``scan_en`` low
  (``make equiv``, EQUIVALENT).
- The project's timing check on the hand-off SPEF passes in both modes at SS and FF: setup
  +12.1 ps (func, SS), hold +4.1 ps (func, FF) and +3.9 ps (shift, FF).
- Clock trunk share on M6-M7 92.4% (16,741.0 of 18,121.4 um), below the 95% target
  (``make trunk-report``).

Sign-off
--------

``signoff run signoff/vaportrail.toml -j 3 --record --out build/signoff`` (signoff 1.6d) at commit
66f366f, started 03:54 UTC, 8,650 s, with the flow's rebuild and the own checks beside it for the
first hour. Verdict **SIGNOFF PASS**: 28 checks passed, none open or failed. The run wrote the
record, ``runs/signoff.csv``. The pending row of the clock-pin slew was removed before the run.

.. code-block:: text

    signoff 1.6d: vaportrail (block, asap7)
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 58 s
    PASS  structure    7 of 7 items passed, 133 s
    PASS  design       14 of 14 items passed, 134 s
    PASS  placement    4 of 4 items passed, 144 s
    PASS  crossings    8 of 8 items passed, 298 s
    PASS  grid         7 of 7 items passed, 580 s
    PASS  equiv        6 of 6 items passed, 878 s
    PASS  lvs          7 of 7 items passed, 905 s
    PASS  bench        14 of 14 items passed, 910 s
    PASS  coverage     3 of 3 items passed, 1378 s
    PASS  rtl          7 of 7 items passed, 1717 s
    PASS  macros       15 of 15 items passed, 2843 s
    PASS  electrical   13 of 13 items passed, 2856 s
    PASS  parasitics   3 of 3 items passed, 2860 s
    PASS  slack        42 of 42 items passed, 2863 s
    PASS  corners      11 of 11 items passed, 2863 s
    PASS  power        4 of 4 items passed, 3212 s
    PASS  ir           2 of 2 items passed, 3691 s
    PASS  routing      5 of 5 items passed, 5206 s
    PASS  gatesim      20 of 20 items passed, 6470 s
    PASS  exceptions   3 of 3 items passed, 7788 s
    PASS  constrained  19 of 19 items passed, 7788 s
    PASS  clocks       16 of 16 items passed, 7788 s
    PASS  sdc          23 of 23 items passed, 7788 s
    PASS  drc          3 of 3 items passed, 8344 s
    PASS  mutants      2 of 2 items passed, 8554 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_subband_cycles=15685 bench_report_cycles=3.0225e+05 synth_cells=1.5543e+05 die_area_u
    SIGNOFF PASS vaportrail: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Lines shortened and notes left out: the rtl check's note that 3,615 of 80,430 compare points rest
on 20,000 random cycles; the drc check's note that the deck ran on 156 of the die's 780 windows and
that 182,766 markers lie in 17 rules that stock blocks break too and are not judged; the lvs
check's note that the kit has no LVS deck, so metal and vias were traced to the cells' pins; and
the notes on estimates below.

Figures from report.json
------------------------

- Setup slack +29.8 ps (func, SS), hold +4.6 ps (FF); clock skew 71.2 ps; worst register clock-pin
  slew 53.9 ps at TT (limit 60 ps), none over.
- Power 301.14 mW from the workload (macros 224.48 mW, clock 9.85 mW, leakage 5.08 mW); an
  estimate, since the SRAM views are typical only and the activity comes from a run without cell
  delays.
- Static IR drop 11.6 mV worst (1.66%), fed at the 22 M9 pin shapes of each supply; an estimate
  for the same reason.
- Coverage 99.3% of lines and 98.9% of branches; mutants 93.3% killed (28 of 30), 90% in control
  (18 of 20), the same four survivors as before.
- 155,430 synthesized cells by sign-off's count, 25,758 registers, 202,295 placed cells,
  utilisation 65.9% by sign-off's count; wire 1,532,037 um, 2,267,365 vias, 0 router violations.
- Subband 15,685 cycles, report 302,247 cycles on the bench.

Timing by mode and corner (from the run's figures):

======  ======  ===========  =========
mode    corner  setup ps     hold ps
======  ======  ===========  =========
func    SS      +29.8        +10.2
func    TT      +195.0       +10.1
func    FF      +254.0       +4.6
shift   SS      +6,690       +10.2
shift   TT      +6,923       +10.1
shift   FF      +7,036       +4.6
======  ======  ===========  =========

Still open
----------

The sign-off command judges none of the project's own targets that miss: the clock trunk share on
M6-M7 (92.4% against 95%) and the placed size (202,295 cells against about 78,000). Both stand in
``signoff/pending`` under keys of the project's own.
