# Vaportrail-EVT

Vaportrail-EVT is the eigenvector tracking engine of an NR modem. It takes one 32-port Hermitian
channel covariance per subband on a 256-bit stream link, tracks the four strongest eigenvectors
across the up to 19 subbands of a report with two Rayleigh-quotient iterations per layer, and sends
a compressed precoder report (DFT bins across subbands, 3-bit amplitude and 16-PSK phase) on a 64-bit
link. Software configures it over AHB-Lite. The block is one flat level, `vaportrail`, on ASAP7 at
1105.92 MHz at SS, with 8 MAC lanes and 34 SRAM macros.

![Placed layout](runs/vaportrail_placed.png)

The picture shows the placed design: the two macro rows along the north and south edges (lanes 0-3
and 4-7, report buffers at the east end), the keep-out for the aging monitor and thermal sensor, and
the logic in the band between the rows.

## Status

Figures come from commit 048b498 (the same RTL, constraints and flow as the current main), run from
an empty build in a fresh clone exactly as CI runs it; coverage comes from the RTL of commit b8876a7. The design is placed, not yet routed, and it is
not signed off.

| target | specification | measured | run |
|---|---|---|---|
| function | bench against the bit-exact model | 9 of 9 runs pass, every report beat equal | `make test` (sign-off bench) |
| subband time | at most 16,000 cycles | 15,685 | workload run, `FIGURE subband_cycles` |
| report time | at most 309,657 cycles | 302,245 | workload run, `FIGURE report_cycles` |
| mutants | 26 of 30, and 14 of 20 in control | both bars met (5 survivors listed below) | `make test` |
| coverage | 90% of lines and branches | 99.3% of lines, 98.9% of branches | `make test` (sign-off coverage) |
| accuracy | bar in *Numerics* | warm layers within 4.4e-5 (bar 1e-4) | `make model-check` |
| core clock | 1105.92 MHz at SS, aged | placed WNS +30.3 ps, TNS 0, hold +7.5 ps (ideal clocks) | `make place place-timing` |
| size | about 78,000 placed instances | 155,180 synthesized, 184,777 placed (miss) | `runs/cell_count.rst` |
| Vt mix | SLVT at most 32% | 29.5% of placed cells | `make check-floorplan` |
| utilization | 62% at the start | outline 386.1 x 193.05 um from 62% of the synthesized area; 66.7% placed | `make check-floorplan` |
| floorplan | keep-out, pin sides, macro rows, layers | check passes | `make check-floorplan` |
| scan | 16 domain-pure chains | 15 x 1,708-1,709 in clk, 88 in hclk, shift simulation passes | `make scan-check` |
| reset | no control output unknown after reset | passes from an all-X start | `make reset-check` |
| constraints | both modes, by the limits | sign-off early run: taps, exceptions, constrained and sdc pass | `make early` |
| clock tree, routing, IR drop, DRC, LVS, trunks, max transition after routing | see *Specification* | not reached yet | |

The whole `.ci/run` took 26 minutes from an empty build at commit 7bb38d6, with 6 of 6 steps passing.

### Closed
- The specification, interface, numerics, compression, microarchitecture, integration notes and
  the review table (R1 to R19) in `doc/`.
- A bit-exact reference model with its accuracy check against double precision, a cycle model,
  and the RTL of every unit at full size (8 lanes, 34 macros), which matches the model on every
  report beat and meets both cycle limits. The pivot loop takes 13 cycles at 8 lanes, measured by an
  assertion on every pivot.
- The testbench (written from the interface document) with its workload, gap, reset, buffer,
  malformed, register and crossing runs, and the mutant bars.
- Constraints by mode with the aging derates, the floorplan, macro rows, keep-out, power grid and
  scan chains, and a placed design that meets the clock at SS.

### Open
- Size (`signoff/pending`): the lanes hold about 16,200 cells each against 6,500 planned, because
  the look-ahead factorization keeps its per-row state in flip-flops. Only 8 lanes meets the cycle
  limits, and a leaner lane costs about 4,000 cycles a subband. At this size the whole sign-off run
  does not fit this machine (about 110,000 synthesized cells), so the lane has to shrink before the
  first whole sign-off.
- The clock tree is built by `make cts` but not finished: the gated and free branches differ by
  about 240 ps of skew, which costs about 13,600 hold buffers, and FF hold misses by 4 ps
  (`runs/first_clock_tree.rst`). Nothing is routed, so routing, antennas, parasitic timing, power,
  IR drop, DRC, LVS and the trunk report have not been run.
- Mutant survivors that the bench does not yet catch: a carry bit of the hub's adder tree below
  the report's resolution, the report port's reset synchronizer clocked on the wrong edge, a clock
  gate's reset in lane 0, a lane-6 row select and one sequencer state match.
- Gate-level simulation, equivalence and the RTL freeze with its fixed outline come with the routed
  design.

## Using the repository

`make test` is the test command: the model's accuracy check and the committed cases against the
model, the unit benches, and the sign-off command's lock, design and bench checks (the top-level
testbench on the RTL in all its runs). `make place` synthesizes and places the design at full size,
`make check-floorplan` holds the placement to the floorplan and scan targets, `make early` gives the
placed design to the sign-off command's early run, and `make signoff` runs the whole sign-off.
`.ci/run` runs all of these and ends with a pass and fail count.

| folder | contents |
|---|---|
| rtl/ | the RTL, one module per file (`rtl/files.f` lists them in compile order) |
| tb/ | the top-level testbench, and tb/macros/ with our models of the three SRAM macros |
| model/ | the bit-exact reference model, the cycle model and the accuracy check |
| tests/ | cases the project generates (tests/cases/, with their generator) and the unit benches |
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
Python 3 with NumPy, and the team's synthesis, layout, simulation and equivalence tools. `tools/`
holds everything that names those four tools, with their versions and which one runs each step
(`tools/README.rst`).
