Release 1.0
===========

Vaportrail-EVT 1.0 is the eigenvector tracking engine as one flat level, ``vaportrail``, on ASAP7
at 1105.92 MHz at SS with aged derates: 8 MAC lanes, 34 SRAM macros, the frozen RTL of commit
27a87c4, and the routed layout that the flow of this release builds from it.

Contents
--------

- The RTL (``rtl/``), the bit-exact and cycle models (``model/``), the top-level testbench
  (``tb/``) and the unit benches (``tests/``).
- The constraints of the functional and scan shift modes (``constraints/``), the layout settings
  and hooks (``flow/``), and the project's own checks (``scripts/``).
- The specification, interface, numerics, compression, microarchitecture and integration notes
  (``doc/``), and the run records (``runs/``).
- The hand-off views, which are built and not committed: merged GDS, abstract (LEF) with the
  keep-out open below M8, netlist, SPEF, timing models at SS, TT and FF, the constraints of each
  mode at each corner with that corner's derates, the trunk report and the macro power estimates
  (``doc/integration.rst``).

Sign-off
--------

The release run is ``make signoff FLOW_THREADS=8`` in a clean checkout of commit cb14eed. It
rebuilt the routed DEF byte for byte (MD5 ``3d4bec4de4cc25b9b2385a3aa2536ccf``), and the whole
sign-off run of its GDS in both modes at SS, TT and FF ended **SIGNOFF PASS** after 14,433 s:
28 checks passed, and frozen, antenna, rebuilt, levels, faults and record had nothing to judge.
Setup is +29.8 ps at SS and hold +4.6 ps at FF, the worst data transition 116.6 ps at SS, the worst
register clock-pin slew 53.9 ps at TT, power 301.1 mW and the static IR drop 1.66% at worst (both
estimates, since the SRAM views are typical only). The log and figures are in ``runs/release.rst``
and the record in ``runs/signoff.csv``.

The release commit, tagged ``v1.0``, differs from cb14eed only in the sign-off target's list of own
checks, the hand-off and model-check scripts, the mutant proofs, a row of ``signoff/pending``,
documents and run records, none of which the flow reads or a sign-off check judges. Its
hand-off views were built from the same DEF with ``make handoff``.

CI ran ``.ci/run`` on a clean checkout of the release commit and passed in 1,726 s
(``runs/ci_time.rst``).

Known misses
------------

Release 1.0 is not signed off at these targets of the project, each listed in ``signoff/pending``:

- Clock trunks: 91.0% of the ``clk`` wire above the leaf buffers is on M6-M7, against at least
  95%. Three designed-trunk attempts reached 97.4%, but none kept setup, hold and the clock
  transition at SS (``runs/clock_trunks.rst``).
- Size: 202,295 placed logic cells against about 78,000 planned (155,464 synthesized), most of
  them in the lanes' look-ahead factorization (``runs/cell_count.rst``).
- Timing models: their clock-to-output arcs leave out the derates and are optimistic against the
  block by up to 46.7 ps late and 22.1 ps early at SS, 22.3 and 16.2 ps at TT, and 19.9 and 13.0 ps
  at FF. The input setup and hold arcs agree within 0.1 ps. The integration notes give the margins
  to add until the top is timed flat (``runs/handoff.rst``).

Also open:

- Four mutants survive the testbench (the sign-off bars are met, 28 of 30 and 18 of 20). A unit
  testbench catches the report gate's falling-edge mutant, and the equivalence proofs of all four,
  with units boxed and hints given, ended undecided (``runs/mutant_survivors.rst``).
- Hold at FF has 4.6 ps to spare inside the block. The SRAM clock pins are not clocked a stage
  early as planned (``runs/hold_buffers.rst``).
- The route from the keep-out to the safety manager must still be agreed, since the block uses
  M1 to M7 all around it.
- Power and IR drop are estimates, since the SRAM views are typical only.

Rebuilding
----------

From a clean checkout, with the tools that ``tools/README.rst`` lists:

.. code-block:: sh

    make test       # model, unit benches, and sign-off's lock, design, bench, coverage, mutants
    make final      # synthesis, floorplan, placement, clock tree, routing, fill: final DEF, GDS, netlist
    make signoff    # the above, the whole sign-off run with its record, the own checks, the views
    make handoff    # the hand-off views alone, from the routed design, into build/handoff

``make final FLOW_THREADS=8`` gives the routed DEF with MD5 ``3d4bec4de4cc25b9b2385a3aa2536ccf``.
The flow repeats exactly only at that thread count.
