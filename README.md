# Vaportrail-EVT

Vaportrail-EVT is the eigenvector tracking engine of an NR modem. It takes one 32-port Hermitian
channel covariance per subband on a 256-bit stream link, tracks the four strongest eigenvectors
across the up to 19 subbands of a report with two Rayleigh-quotient iterations per layer, and sends
a compressed precoder report (DFT bins across subbands, 3-bit amplitude and 16-PSK phase) on a 64-bit
link. Software configures it over AHB-Lite. The block is one flat level, `vaportrail`, on ASAP7 at
1105.92 MHz at SS, with 8 MAC lanes and 34 SRAM macros.

![Routed layout](runs/vaportrail_routed.png)

The picture shows the routed layout that the flow of main builds (the mended RTL, not yet signed off as a whole) with its signal wires (the power grid on M8-M9 left out): the
two macro rows along the north and south edges (lanes 0-3 and 4-7, report buffers at the east
end), the keep-out for the aging monitor and thermal sensor, and the logic in the band between the
rows. `runs/vaportrail_placed.png` shows the placement.

## Status

**Main: five faults of release 1.0 mended, the mended design not yet signed off.** The release's
RTL wrote subband 0's layer 0 over with zeros when the last subband of a report had an empty
layer, formed a layer's strength with the next subband's block exponent, showed REPORT_OPEN late,
let a CONFIG write overwrite the value of the write before it, and its constraints left the
recovery and removal of the flop that `hresetn` clears directly untimed. The RTL, the
constraints, the integration notes and *Interface* are mended, and the bench runs `report_data`
and `bus_rules` and `make reset-release-check` fail on the release and pass now
(`runs/interface_faults.rst`). The specification's gaps in *Interface* and *Numerics* are closed
as well. Sign-off's function checks pass on the RTL and bench of commit 02a229d (`make function`, sign-off 1.6d): all 12 bench runs, 99.3% of lines and 98.9% of branches covered, mutants 29 of 30 and 17 of 20 in control (survivors 20, 96, 103 and 109), 15,685 cycles a subband and 302,247 a report, as before. The flow now mends clock nets on the routed wires (a repeater on a long trunk, larger
drivers, and a wide register leaf net split in two, `flow/clock_repair.tcl`). The whole sign-off
run of the first layout so mended (DEF MD5 964222c4141577037bdcf322c65c7b39) passed 27 of its 28
checks and failed clocks: 16 register clock pins of one leaf net at up to 64.7 ps at TT against
60. The layout that the flow of main builds (commit 94510ed, DEF MD5
d2c11fa28142a64886b4e0f39a5b1504) splits that net; on it sign-off's electrical and slack checks
pass (setup +14.5 ps at SS, hold +5.5 ps at FF, in a run of those checks alone), its timing output
at TT shows no register clock pin over 60 ps (worst 53.0 ps), and the own layout checks pass, but
**its whole sign-off run in both modes has not been made**, so the mended design is not signed off
(`runs/mended_layout.rst`). The table below gives release 1.0's figures, the signed ones.

**Release 1.0.** The release run is `make signoff FLOW_THREADS=8` in a clean checkout of commit
cb14eed with an empty build folder. The flow rebuilt the routed DEF byte for byte (MD5
3d4bec4de4cc25b9b2385a3aa2536ccf), and the whole sign-off run of its GDS in both modes, at SS, TT
and FF (`signoff run signoff/vaportrail.toml -j 3 --record`, sign-off 1.6d) ended **SIGNOFF PASS**:
28 checks passed, none failed, and frozen, antenna, rebuilt, levels, faults and record had nothing
to judge (`runs/release.rst`, record in `runs/signoff.csv`). The release commit, 9e60f70 (tagged `v1.0`),
differs from cb14eed only in the sign-off target's list of own checks, the hand-off and model-check
scripts, the mutant proofs, a row of `signoff/pending`, documents and run records, none of which
the flow reads or a sign-off check judges. Its hand-off views were built from the
same DEF at commit 363bee4. Every figure in the table comes from the release run unless its row
names another.

**Release 1.0 is not signed off at three of the project's own targets**, each listed in
`signoff/pending` with its figure: the clock trunk share on M6-M7 (91.0% against at least 95%),
the placed size (202,295 logic cells against about 78,000 planned) and the hand-off timing models,
whose clock-to-output arcs are up to 46.7 ps optimistic at SS. Four mutants survive the testbench,
within the specification's bars.

**After the release** the hand-off timing models were mended at commit 242e7dc, on the same DEF:
they now carry the derates and the port wires that the model writer leaves out of the
clock-to-output arcs, and every arc is within 3.9 ps of the block at SS, TT and FF
(`runs/handoff.rst`). The main line therefore misses two of its own targets, the trunk share and
the size.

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
| function | bench against the bit-exact model | 10 of 10 runs pass (sign-off bench 14 of 14 items) | sign-off bench |
| subband time | at most 16,000 cycles | 15,685 | sign-off bench figures |
| report time | at most 309,657 cycles | 302,247 | sign-off bench figures |
| coverage | 90% of lines and branches | 99.3% of lines, 98.9% of branches | sign-off coverage |
| mutants | 26 of 30, and 14 of 20 in control | 28 of 30 and 18 of 20; survivors 20, 30, 97 and 104, 20, 30 and 104 proved invisible by the model checker, 97's stream proof open | sign-off mutants, `make formal`, `runs/mutant_survivors.rst` |
| equivalence | routed netlist equal to the RTL | sign-off equiv and rtl pass; `make equiv` exit 0 in the release run | sign-off equiv and rtl |
| core clock | 1105.92 MHz at SS, aged | setup +29.8 ps at SS, hold +4.6 ps at FF; the project's timing check reads the same | sign-off slack, `make timing-check` |
| max transition | 120 ps data, 80 ps clock at SS | no pin over at any corner; worst data pin 116.6 ps at SS; worst clock-net pin 75.8 ps at SS (router's extraction, earlier run on the same DEF) | sign-off electrical, `make clock-slew` (`runs/clock_slew.rst`) |
| clock-pin slew | 60 ps at TT | worst 53.9 ps, 0 of 25,758 register clock pins over | sign-off clocks |
| IR drop | static, at most 2% | VDD 8.79 mV (1.26%), VSS 11.6 mV (1.66%), estimate (SRAM views typical only) | sign-off ir |
| power | from the workload | 301.1 mW at TT, 224.5 mW of it in the macros, estimate (SRAM views typical only) | sign-off power |
| routing | no DRC, no unrouted net | 0 router violations, 0 of 213,656 signal nets open; the DRC deck passes | sign-off drc and routing, `make route-check` |
| LVS | traced layout | passes (no device deck for asap7: metal traced to cell pins) | sign-off lvs |
| size | about 78,000 placed instances | 155,430 synthesized, 202,295 placed logic cells (miss, pending) | sign-off size, `runs/cell_count.rst` |
| clock trunks | at least 95% of trunk wire on M6-M7 | 91.0% (miss, pending; three designed-trunk attempts reached 97.4% but broke timing or slew) | `make trunk-report`, `runs/clock_trunks.rst` |
| Vt mix | SLVT at most 32% | 24.1% of 202,295 instances | `make vt-mix` |
| hold buffers | recorded | 10,826, by class in `runs/hold_buffers.rst` | `make hold-classes` |
| timing models | consistent with the block | every arc within 3.9 ps of the block at SS, TT and FF (model check at 242e7dc; 46.7 ps optimistic at the release) | `make timing-model-check`, `runs/handoff.rst` |
| abstract | pins on their edges, M9 supply, keep-out open | read back: 278 pins west, 172 east, 22 straps a rail on M9, keep-out open below M8 | `make handoff` |
| scan | 16 domain-pure chains | 15 in clk, 1 in hclk; shift through the final netlist, 0 mismatches | `make scan-check` |
| reset | no control output unknown after reset | passes from an all-X start | `make reset-check` |
| CI | routes the design and proves equivalence, near 30 minutes | passed at 6c39c3b in 2,292 s (38.2 minutes, a sign-off run beside it), two steps open as listed; 2,078 s at b633235 | `runs/ci_time.rst` |

### Closed
- The specification, interface, numerics, compression, microarchitecture, integration notes and
  the review table in `doc/`; the bit-exact model and cycle model; the RTL at full size (8 lanes,
  34 macros), frozen.
- The testbench with its workload, gap, reset, buffer, malformed, register, crossing,
  report-stall, report-data and bus-rule runs, all twelve run by sign-off.
- The five faults of release 1.0 in the RTL, constraints and integration notes: an empty last
  layer, the layer strength's exponent, REPORT_OPEN, the CONFIG write wait and the release of
  `hresetn`, each shown by a run or check that fails on the release (`runs/interface_faults.rst`).
  Each lane asserts that a read and a write never meet on its single-port macros.
- Constraints by mode, floorplan, power grid, scan chains, clock tree (macro clock pins one stage
  above the leaves), global and detailed routing, the repair on the routed design, the clock-net
  repair on the routed wires (`flow/clock_repair.tcl`), fill, final DEF, netlist and merged GDS.
- The whole sign-off run of the release, SIGNOFF PASS (`runs/release.rst`).
- Timing correlation: the hand-off SPEF equals sign-off's, and the project's timing check reads
  setup +29.8 ps and hold +4.6 ps as sign-off does at the release (`runs/timing_correlation.rst`)
  and +14.5 ps and +5.5 ps on main's layout, now that it reads the parasitics before the
  constraints, whose port budgets measure the clock arrivals (`runs/mended_layout.rst`).
- The hand-off views from the signed layout (`make handoff`): GDS, abstract with the keep-out open
  below M8, netlist, SPEF, timing models and constraints of each mode at SS, TT and FF, trunk
  report and macro power estimates, each read back (`runs/handoff.rst`, `doc/integration.rst`).
- Timing models consistent with the block: the clock-to-output arcs carry the derates and port
  wires, and `make timing-model-check` passes at SS, TT and FF (`runs/handoff.rst`).
- The own checks, each seen to fail on a broken input (`make check-bad-inputs`, run in CI).
- The surviving mutants of release 1.0, 20, 30 and 104, proved invisible at every port by the model
  checker, each proof with a control that does not pass (`make formal`, part of `make test`,
  `runs/mutant_survivors.rst`). The draw of the mended RTL makes 20, 97 and 104 again as 20, 96
  and 103, and the proofs pass on it. For mutant 97 the miter of lane 6 and the proof of the hub hold,
  and a probe in the bench's workload run shows lane 6's taint set in every factorization and never
  used, but the proof of the block's command stream is open (see Open). The equivalence checker
  ended undecided on all four, so the model checker stands in for it there.
- The two reads in the sequencer that synthesis warns can pass the end of their arrays (the kept
  bin of the second DFT pass and the stamp of the report being sent) are proved in range from
  reset for any port inputs, with controls that fail (`formal-sequencer-index`,
  `tests/formal/README.rst`), so no RTL change is needed.

### Open
- The whole sign-off run of the mended design in both modes, on the layout of main. The run of the
  layout before it failed only the clock-pin slew at TT, on the leaf net that main's flow now
  splits; on main's layout sign-off's electrical and slack checks pass, but its clocks check and the
  rest have not been run as a whole (`runs/mended_layout.rst`). The whole run took 8,212 s
  (2.3 hours) at -j 3 with nothing else on the machine.
- Mutant 109 of the mended RTL's draw (the scalar unit's working register loaded in every cycle)
  survives the bench. The scalar unit bench catches it, but no top-level run reaches an operation
  that shows it (`tb/README.rst`, `runs/mutant_survivors.rst`).
- Clock trunks, 91.0% against 95% (pending). The trunk nets that also feed clock gates take the
  signal layers, and holding them to M6-M7 crowds the tracks along the keep-out's edges.
- Size, 202,295 placed logic cells against about 78,000 planned (pending).
- Hold at FF has 5.5 ps to spare on main's layout (4.6 ps at the release), and the SRAM clock pins
  are not clocked a stage early as planned (`runs/hold_buffers.rst`).
- The route from the keep-out to the safety manager, since the block uses M1 to M7 around it.
- The stream proof of mutant 97. It held vacuously, because its stubs kept some outputs at a
  constant instead of leaving them free (a cover run of the old stubs never leaves the sequencer's
  idle state). With free outputs the cover is reached and the control fails, but the proof had no
  answer after 25 minutes, so 97 rests on its lane and hub proofs and the bench probe. It runs in CI
  as its own step within 900 s, listed in `signoff/pending` (`runs/mutant_survivors.rst`).
- The leaner tree, scan and flops of the plan, every target open: hold buffers at most 3,000
  (1.0: 10,826), inverters behind the flip-flops at most 6,400 in the synthesized netlist (1.0:
  12,801; the planned complement flip-flops reach about 10,996 by a count on 1.0's netlist,
  `runs/flop_inverters.rst`), placed cells at most 190,000, no HB delay cells in the setup and
  slew repairs, and the trunk share above. None of the flow changes of the plan is built yet.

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
