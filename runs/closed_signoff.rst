Sign-off of the closed layout
=============================

Layout: ``make final FLOW_THREADS=8`` with the flow of commit 86fdc1b, which adds the router's
routed-timing repair after the detailed route (``runs/routed_closure.rst``) to the flow of the first
routed design. The frozen RTL, the constraints, the placement and the clock tree are those of the
first routed design. The flow of the current main gives a DEF byte for byte the same (MD5
1b4d1356...).

Sign-off: ``signoff run signoff/vaportrail.toml -j 3 --record --out build/signoff`` (signoff 1.6d)
at commit bc7fbe6, started 01:11 UTC with the machine to itself, 8,720 s. Verdict **SIGNOFF OPEN**:
27 checks passed, the one open check is clocks (the clock-pin slew at TT, listed in
``signoff/pending``), and none failed. The run wrote the record, ``runs/signoff.csv``.

An earlier whole run of this layout, beside a partial run, was killed when the machine ran out of
memory after its ir check; its checks agreed with this run's as far as they went.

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

.. code-block:: text

    signoff 1.6d: vaportrail (block, asap7)
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 53 s
    PASS  placement    4 of 4 items passed, 114 s
    PASS  design       14 of 14 items passed, 124 s
    PASS  structure    7 of 7 items passed, 125 s
    PASS  grid         7 of 7 items passed, 164 s
    PASS  crossings    8 of 8 items passed, 584 s
    PASS  lvs          7 of 7 items passed, 784 s
    PASS  equiv        6 of 6 items passed, 874 s
    PASS  rtl          7 of 7 items passed, 2664 s
            note: not a full proof: 3583 of 80430 compare points rest on 20000 random cycles
    PASS  coverage     3 of 3 items passed, 3042 s
    PASS  bench        14 of 14 items passed, 3270 s
    PASS  power        4 of 4 items passed, 3540 s
    PASS  macros       15 of 15 items passed, 3846 s
    PASS  ir           2 of 2 items passed, 3876 s
    PASS  electrical   13 of 13 items passed, 4242 s
    PASS  parasitics   3 of 3 items passed, 4246 s
    PASS  slack        42 of 42 items passed, 4250 s
    PASS  corners      11 of 11 items passed, 4250 s
    PASS  gatesim      20 of 20 items passed, 5574 s
    PASS  routing      5 of 5 items passed, 6378 s
    PASS  drc          3 of 3 items passed, 8377 s
            note: the deck ran on 156 of the die's 780 windows; --seed draws others
            note: 185002 markers lie in 17 rules that stock blocks break too, and are not judged
    PASS  exceptions   3 of 3 items passed, 8491 s
    PASS  constrained  19 of 19 items passed, 8492 s
    OPEN  clocks       14 of 16 items passed, 8492 s
            fail slew/func/TT: 69.846 ps (at most 60), u_hub.group_carry_real[1][3]$_DFF_P_/CLK; 57 of 25758 pins over
            fail slew/shift/TT: 69.846 ps (at most 60), u_hub.group_carry_real[1][3]$_DFF_P_/CLK; 57 of 25758 pins over
    PASS  sdc          23 of 23 items passed, 8492 s
    PASS  mutants      2 of 2 items passed, 8720 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN vaportrail (not signed off): 27 passed; open: clocks; not applicable: frozen,
    antenna, rebuilt, levels, faults, record

Lines shortened; the notes on estimates are in the figures below.

Figures from report.json
------------------------

- Setup slack +19.1 ps (func, SS), hold +0.9 ps (FF); clock skew 60.8 ps; worst register clock-pin
  slew 69.8 ps at TT (limit 60 ps).
- Power 301.14 mW from the workload (macros 224.48 mW, clock 10.13 mW, leakage 5.08 mW); an
  estimate, since the SRAM views are typical only and the activity comes from a run without cell
  delays.
- Static IR drop 11.6 mV worst (1.66%), fed at the 22 M9 pin shapes of each supply; an estimate
  for the same reason.
- Coverage 99.3% of lines and 98.9% of branches; mutants 93.3% killed (28 of 30), 90% in control
  (18 of 20).
- 155,430 synthesized cells, 25,758 registers, 202,253 placed cells, utilisation 66.0% by
  sign-off's count; wire 1,523,773 um on M2-M7, 2,281,420 vias, 0 router violations.
- Subband 15,685 cycles, report 302,247 cycles on the bench.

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

