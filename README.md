# Vaportrail-EVT

Vaportrail-EVT is the eigenvector tracking engine of an NR modem. It takes one 32-port Hermitian
channel covariance per subband on a 256-bit stream link, tracks the four strongest eigenvectors
across the up to 19 subbands of a report with two Rayleigh-quotient iterations per layer, and sends
a compressed precoder report (DFT bins across subbands, 3-bit amplitude and 16-PSK phase) on a 64-bit
link. Software configures it over AHB-Lite. The block is one flat level, `vaportrail`, on ASAP7 at
1105.92 MHz at SS, with 8 MAC lanes and 34 SRAM macros.

![Routed layout](runs/vaportrail_routed.png)

The picture shows the signed layout, which the flow of main builds, with its signal wires (the
power grid on M8-M9 left out): the two macro rows along the north and south edges (lanes 0-3 and
4-7, report buffers at the east end), the keep-out for the aging monitor and thermal sensor, and
the logic in the band between the rows. `runs/vaportrail_placed.png` shows the placement.

## Status

**Main is signed off.** The whole sign-off run of main's layout in both modes, at SS, TT and FF
(`signoff run signoff/vaportrail.toml -j 3 --record`, sign-off 1.6d, at commit b57a13f, whose flow
is that of commit 94510ed), on the routed DEF of MD5 d2c11fa28142a64886b4e0f39a5b1504 that
`make final FLOW_THREADS=8` builds, ended **SIGNOFF PASS**: 28 checks passed, none failed, and
frozen, antenna, rebuilt, levels, faults and record had nothing to judge
(`runs/mended_layout.rst`, section *Whole sign-off of main's layout*; record in
`runs/signoff.csv`). Every figure in the table comes from that run unless its row names another;
the own checks named there ran on the same DEF.

This layout carries the mended RTL, constraints and integration notes: an empty last layer stores
the zero vector, each subband's layer strength uses its own block exponent, REPORT_OPEN is
ingest's view of an open report, a CONFIG write waits for the transfer of the write before it, and
`hresetn` is released synchronously to `hclk` with the recovery and removal of the flop it clears
timed (`runs/interface_faults.rst` gives the runs and checks that fail on release 1.0 and pass
now). The route stage mends clock nets on the routed wires (`flow/clock_repair.tcl`). Scripts of
the trial ECOs that this layout no longer needs are in `tools/eco_trials/`, and run at commit
d22f866 outside the build and CI.

**Main is not signed off at two of the project's own targets**, each listed in `signoff/pending`
with its figure: the clock trunk share on M6-M7 (91.5% against at least 95%) and the placed size
(201,186 logic cells against about 78,000 planned). Four mutants survive the testbench, within the
specification's bars.

**Release 1.0** (tag `v1.0`, commit 9e60f70, layout of commit cb14eed, DEF MD5
3d4bec4de4cc25b9b2385a3aa2536ccf) signed off with the RTL before the mends
(`runs/release.rst`, `doc/release-1.0.rst`).

**A leaner tree, scan and flops** (hold buffers fixing scan shift and SRAM inputs, inverters
behind the flip-flops, delay cells placed by the setup repairs, and clock trunk tracks along the
keep-out) is planned in the specification (sections Clock tree, Scan and Synthesis) with its
review in `doc/design_review.rst`. Only the plan, its budgets and the synthesis study
(`runs/flop_inverters.rst`) exist: none of its flow changes is built.

**RTL freeze: commit 27a87c4.** From then on every RTL change needs a reason from a report, a
review or a failing test. **Outline, fixed with the freeze:** die 386.10 x 193.05 um
(74,536.6 um2), core 383.94 x 190.89 um (73,290.3 um2), 61.9% utilization of the frozen netlist
(`flow/config.mk`). The level is flat, so sign-off timing is flat timing.

| target | specification | measured | run |
|---|---|---|---|
| function | bench against the bit-exact model | 12 of 12 runs pass (sign-off bench 16 of 16 items) | sign-off bench |
| subband time | at most 16,000 cycles | 15,685 | sign-off bench figures |
| report time | at most 309,657 cycles | 302,247 | sign-off bench figures |
| coverage | 90% of lines and branches | 99.3% of lines, 98.9% of branches | sign-off coverage |
| mutants | 26 of 30, and 14 of 20 in control | 29 of 30 and 17 of 20; survivors 20, 96, 103 and 109: 20 and 103 proved invisible by the model checker, 96 by its lane and hub proofs with its command-stream proof open, 109 caught by a unit bench only (listed miss) | sign-off mutants, `make formal`, `runs/mutant_survivors.rst` |
| equivalence | routed netlist equal to the RTL | sign-off equiv and rtl pass; `make equiv` exit 0 on the same DEF | sign-off equiv and rtl |
| core clock | 1105.92 MHz at SS, aged | setup +14.5 ps at SS, hold +5.5 ps at FF; the project's timing check reads the same | sign-off slack, `make timing-check` |
| max transition | 120 ps data, 80 ps clock at SS | no pin over at any corner; worst data pin 113.4 ps at SS; worst clock-net pin 70.3 ps at SS (router's extraction) | sign-off electrical, `make clock-slew` |
| clock-pin slew | 60 ps at TT | worst 53.0 ps, 0 of 25,772 register clock pins over | sign-off clocks |
| IR drop | static, at most 2% | VDD 8.76 mV (1.25%), VSS 11.6 mV (1.66%), estimate (SRAM views typical only) | sign-off ir |
| power | from the workload | 300.9 mW at TT, 224.5 mW of it in the macros, estimate (SRAM views typical only) | sign-off power |
| routing | no DRC, no unrouted net | 0 router violations, 0 of 212,584 signal nets open; the DRC deck passes | sign-off drc and routing, `make route-check` |
| LVS | traced layout | passes (no device deck for asap7: metal traced to cell pins) | sign-off lvs |
| size | about 78,000 placed instances | 155,993 synthesized, 201,186 placed logic cells (miss, pending) | sign-off size, `runs/cell_count.rst` |
| clock trunks | at least 95% of trunk wire on M6-M7 | 91.5% (miss, pending; three designed-trunk attempts on the release layout reached 97.4% but broke timing or slew) | `make trunk-report`, `runs/clock_trunks.rst` |
| Vt mix | SLVT at most 32% | 27.3% of 201,186 instances | `make vt-mix` |
| hold buffers | recorded | 11,772, 8,789 of them on scan shift paths | `make hold-classes` |
| timing models | consistent with the block | every arc at most 4.8 ps optimistic against the block at SS, TT and FF (the late arc of `rpt_data` at SS; the check allows 5 ps) | `make timing-model-check`, `runs/handoff.rst` |
| abstract | pins on their edges, M9 supply, keep-out open | read back: 278 pins west, 172 east, 22 straps a rail on M9, keep-out open below M8 | `make handoff` |
| scan | 16 domain-pure chains | 15 in clk, 1 in hclk; shift through the final netlist, 0 mismatches | `make scan-check` |
| reset | no control output unknown after reset | passes from an all-X start | `make reset-check` |
| CI | routes the design and proves equivalence, near 30 minutes | passed at ed77afa in 2,111 s (35.2 minutes), the signed DEF rebuilt byte for byte, two steps open as listed | `runs/ci_time.rst` |

### Closed
- The specification, interface, numerics, compression, microarchitecture, integration notes and
  the review table in `doc/`; the bit-exact model and cycle model; the RTL at full size (8 lanes,
  34 macros), frozen.
- The testbench with its workload, gap, reset, buffer, malformed, register, crossing,
  report-stall, report-data and bus-rule runs, all twelve run by sign-off.
- The five faults of release 1.0 in the RTL, constraints and integration notes (empty last layer,
  the layer strength's exponent, REPORT_OPEN, the CONFIG write wait, the release of `hresetn`),
  each with a run or check that fails on the release and passes now (`runs/interface_faults.rst`).
  Each lane asserts that a read and a write never meet on its single-port macros.
- Constraints by mode, floorplan, power grid, scan chains, clock tree (macro clock pins one stage
  above the leaves), global and detailed routing, the repair on the routed design, the clock-net
  repair on the routed wires (`flow/clock_repair.tcl`), fill, final DEF, netlist and merged GDS.
- The whole sign-off run of main's layout, SIGNOFF PASS (`runs/mended_layout.rst`).
- Timing correlation: the hand-off SPEF equals sign-off's extraction, and the project's timing
  check reads setup +14.5 ps and hold +5.5 ps as sign-off does (`runs/timing_correlation.rst`,
  `runs/mended_layout.rst`).
- The hand-off views from the signed layout (`make handoff`): GDS, abstract with the keep-out open
  below M8, netlist, SPEF, timing models and constraints of each mode at SS, TT and FF, trunk
  report and macro power estimates, each read back (`runs/handoff.rst`, `doc/integration.rst`).
- Timing models consistent with the block: the clock-to-output arcs carry the derates and port
  wires, and `make timing-model-check` passes at SS, TT and FF (`runs/handoff.rst`).
- The own checks, each seen to fail on a broken input (`make check-bad-inputs`, run in CI).
- Mutants 20 and 103 of the current draw (20 and 104 of release 1.0's, with 30, which the current
  draw no longer makes) proved invisible at every port by the model checker, each proof with a
  control that does not pass (`make formal`, part of `make test`, `runs/mutant_survivors.rst`).
  The equivalence checker ended undecided on them, so the model checker stands in for it there.
- The two reads in the sequencer that synthesis warns can pass the end of their arrays (the kept
  bin of the second DFT pass and the stamp of the report being sent) are proved in range from
  reset for any port inputs, with controls that fail (`formal-sequencer-index`,
  `tests/formal/README.rst`), so no RTL change is needed.

### Open
- Clock trunks, 91.5% against 95% (pending). The trunk nets that also feed clock gates take the
  signal layers, and holding them to M6-M7 crowds the tracks along the keep-out's edges.
- Size, 201,186 placed logic cells against about 78,000 planned (pending).
- Mutant 96 of the current draw (97 of release 1.0's): the miter of lane 6 and the proof of the
  hub hold, and a probe in the bench's workload run shows lane 6's taint set in every
  factorization and never used, but the proof of the block's command stream gives no answer within
  its 900 s once its stubs' outputs are free (with the earlier stubs it held vacuously). It runs
  in CI as its own step, listed in `signoff/pending` (`runs/mutant_survivors.rst`).
- Mutant 109 (the scalar unit's working register loaded in every cycle) survives the bench. The
  scalar unit bench catches it, but no top-level run reaches an operation that shows it, a listed
  miss (`tb/README.rst`, `runs/mutant_survivors.rst`).
- Hold at FF has 5.5 ps to spare, and the SRAM clock pins are not clocked a stage early as planned
  (`runs/hold_buffers.rst`).
- The route from the keep-out to the safety manager, since the block uses M1 to M7 around it.
- The leaner tree, scan and flops of the plan, every target open: hold buffers at most 3,000
  (main: 11,772; 1.0: 10,826), inverters behind the flip-flops at most 6,400 in the synthesized
  netlist (1.0: 12,801; the planned complement flip-flops reach about 10,996 by a count on 1.0's
  netlist, `runs/flop_inverters.rst`), placed cells at most 190,000, no HB delay cells in the
  setup and slew repairs, and the trunk share above. None of the flow changes of the plan is built.
- CI takes 35.2 minutes against the aim of about 30 (`runs/ci_time.rst`).

## Using the repository

`make test` is the test command: the model's accuracy check and the committed cases against the
model, the unit benches, the model-checker proofs of the four surviving mutants (`make formal`), and
the sign-off command's lock, design, bench, coverage and mutants checks (the top-level testbench
on the RTL in all its runs). `make place` synthesizes and places
the design at full size, `make check-floorplan` holds the placement to the floorplan and scan
targets, `make early` gives the placed design to the sign-off command's early run, and `make final`
carries it through the clock tree, routing, the repairs of timing and clock nets on the routed wires and fill to the final
DEF, netlist and GDS. `make route-check`, `make supply-check`, `make timing-check`,
`make trunk-report`, `make vt-mix`, `make check-routed-floorplan`, `make scan-check` and
`make equiv` check the routed design, `make reset-release-check` holds the constraints to timing the release of `hresetn` into the flop it clears (and fails on constraints that do not), `make clock-slew` reads its register clock-pin slew at TT, `make check-bad-inputs` shows that the layout checks fail on
broken copies of it, `make handoff` writes the hand-off views, and `make timing-model-check` holds the timing models to the block's own timing. `make signoff` rebuilds the level
to GDS and runs the whole sign-off and these checks. `.ci/run` runs the test command beside the
flow through detailed routing and the checks, and ends with a count of passed, open and failed
steps; a check of our own whose miss is listed in `signoff/pending` counts as open.

| folder | contents |
|---|---|
| rtl/ | the RTL, one module per file (`rtl/files.f` lists them in compile order) |
| tb/ | the top-level testbench, and tb/macros/ with our models of the three SRAM macros |
| model/ | the bit-exact reference model, the cycle model and the accuracy check |
| tests/ | cases the project generates (tests/cases/, with their generator), the unit benches and the model-checker proofs (tests/formal/) |
| constraints/ | the SDC of the functional and scan shift modes |
| flow/ | the layout settings and hooks (floorplan, macros, pins, power grid, scan chains, repair) |
| scripts/ | the project's own checks (floorplan and scan, cell count by unit, Vt mix) |
| signoff/ | the sign-off configuration and the locked limits |
| doc/ | the specification, interface, numerics, compression, microarchitecture, integration notes and the design review |
| runs/ | the run table and the records of the runs that decided something |
| tools/ | everything that names our synthesis, layout, simulation and equivalence tools |

## Tools

The project needs the sign-off command `signoff` (it judges the design; nothing here wraps or
replaces it), OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, OpenROAD, Verilator,
Python 3 with NumPy, Yosys with its SystemVerilog front end read_slang, SymbiYosys with Yices and
ABC (the model-checker proofs), and the team's synthesis, layout, simulation and equivalence tools. `tools/`
holds everything that names those four tools, with their versions and which one runs each step
(`tools/README.rst`).
