# Vaportrail-EVT

Vaportrail-EVT is the eigenvector tracking engine of an NR modem. It takes one 32-port Hermitian
channel covariance per subband on a 256-bit stream link, tracks the four strongest eigenvectors
across the up to 19 subbands of a report with two Rayleigh-quotient iterations per layer, and sends
a compressed precoder report (DFT bins across subbands, 3-bit amplitude and 16-PSK phase) on a 64-bit
link. Software configures it over AHB-Lite. The block is one flat level, `vaportrail`, on ASAP7 at
1105.92 MHz at SS, with 8 MAC lanes and 34 SRAM macros.

![Routed layout](runs/vaportrail_routed.png)

The picture shows the routed design with its signal wires (the power grid on M8-M9 left out): the
two macro rows along the north and south edges (lanes 0-3 and 4-7, report buffers at the east
end), the keep-out for the aging monitor and thermal sensor, and the logic in the band between the
rows. `runs/vaportrail_placed.png` shows the placement.

## Status

**RTL freeze: commit 27a87c4.** From then on every RTL change needs a reason from a report, a
review or a failing test. **Outline, fixed with the freeze:** die 386.10 x 193.05 um
(74,536.6 um2), core 383.94 x 190.89 um (73,290.3 um2), 61.9% utilization of the frozen netlist
(`flow/config.mk`).

**State at landing (commit of this README).** A `make signoff` from a clean checkout at commit
7d9a280 rebuilt the same routed DEF byte for byte (MD5 3d4bec4de4cc25b9b2385a3aa2536ccf) and its
whole sign-off run passed lock, design, size, placement, structure, equiv, crossings, lvs, grid,
bench, rtl, coverage, electrical, parasitics, slack (setup +29.8 ps at SS, hold +4.6 ps at FF),
corners, macros, gatesim and routing before the landing; its remaining checks had not ended. Its
power check's workload simulation of the final netlist gave no verdict within sign-off's
40-minute limit, in the whole run and again alone (`--only power,ir`, SIGNOFF FAIL on power and
ir, 3,610 s), so that run is not a sign-off, and release 1.0 is not tagged. The last complete
whole run of this DEF (commit 66f366f) ended SIGNOFF PASS and its figures stand below. Also open:
the four mutant survivors (a unit bench catches the report gate's falling-edge mutant, and the
equivalence proofs of all four ended undecided, `runs/mutant_survivors.rst`); CI took 3,310 s on a
loaded machine, not yet near 30 minutes (`runs/ci_time.rst`); the timing check's lower setup
figure came from the hand-off extraction, which lacked the platform's via resistances; with them
its SPEF equals sign-off's and the check reads setup +29.8 ps and hold +4.6 ps as sign-off does
(`runs/timing_correlation.rst`), while the timing models still leave the derates out of their
clock-to-output arcs (`doc/integration.rst`);
hold buffers by class are in `runs/hold_buffers.rst`.

The design is routed to a GDS, and the whole sign-off run of the routed GDS in both modes ends
**SIGNOFF PASS**: every check of the sign-off command passes, among them slack (setup +29.8 ps at
SS, hold +4.6 ps at FF), electrical, clocks (worst register clock-pin slew 53.9 ps at TT against
60 ps), gatesim, drc, lvs, equiv, sdc, constrained, exceptions and mutants. Two of the project's own
targets still miss and stand in `signoff/pending`: the clock trunk share on M6-M7 (91.0% against
95%) and the placed size (202,295 cells against about 78,000). Layout figures come from
`make final FLOW_THREADS=8` with the flow of commit 5a3d21f (the current main's flow gives the same
DEF byte for byte), and the sign-off figures from `signoff run signoff/vaportrail.toml -j 3
--record` at commit 66f366f on that layout (`runs/slew_signoff.rst`, record in `runs/signoff.csv`).
The layout before the slew-limited clock tree and its whole run are in `runs/closed_signoff.rst`,
the first routed design's in `runs/whole_signoff.rst`. The level is flat, so sign-off timing is
flat timing.

| target | specification | measured | run |
|---|---|---|---|
| mutants | 26 of 30, and 14 of 20 in control | both bars met (28 of 30, 18 of 20), 4 survivors (listed below) | sign-off mutants (whole run) and `make test` |
| function | bench against the bit-exact model | 10 of 10 runs pass (sign-off bench 14 of 14) | sign-off bench |
| subband time | at most 16,000 cycles | 15,685 | sign-off bench figures |
| report time | at most 309,657 cycles | about 302,250 | sign-off bench figures |
| coverage | 90% of lines and branches | sign-off coverage passes | sign-off coverage |
| equivalence | routed netlist equal to the RTL | sign-off equiv and rtl pass; `make equiv` EQUIVALENT | `runs/slew_signoff.rst` |
| core clock | 1105.92 MHz at SS, aged | setup +29.8 ps at SS; hold +4.6 ps at FF | sign-off slack |
| max transition | 120 ps data, 80 ps clock at SS | no pin over, every corner; at SS worst data pin 116.6 ps (sign-off electrical, run at 7d9a280), worst clock-net pin 75.8 ps (`make clock-slew`, router's extraction) | sign-off electrical |
| clock-pin slew | 60 ps at TT | none of 25,758 register clock pins over, worst 53.9 ps | sign-off clocks |
| IR drop | static, at the M9 pins | 11.6 mV worst (1.66%, VSS); estimate (SRAM views typical only); check passes | sign-off ir |
| power | from the workload | 301.1 mW, check passes (estimate: SRAM views typical only) | sign-off power |
| routing | no DRC, no unrouted net | 0 router violations, 213,420 nets routed; the DRC deck passes | sign-off drc and routing, `make route-check` |
| LVS | traced layout | passes (no device deck for asap7: metal traced to cell pins) | sign-off lvs |
| size | about 78,000 placed instances | 155,464 synthesized, 202,295 placed logic cells (miss, pending) | `runs/cell_count.rst` |
| CI | routes the design and proves equivalence | passed at bc7fbe6 in 2,493 s (42 minutes); step times last kept at b0c65ae | `runs/README.rst` |
| hold buffers | recorded | 10,826 in the final netlist | `runs/slew_signoff.rst` |
| clock trunks | at least 95% of trunk wire on M6-M7 | 91.0% under the specification's level rule (miss, pending; three designed-trunk attempts reached 97.4% but broke timing or slew, `runs/clock_trunks.rst`) | `make trunk-report` |
| Vt mix | SLVT at most 32% | 24.1% of 202,295 instances | `make vt-mix` |
| scan | 16 domain-pure chains | 15 in clk, 1 in hclk; shift through the final netlist, 0 mismatches | `make scan-check` |
| reset | no control output unknown after reset | passes from an all-X start | `make reset-check` |

### Closed
- The specification, interface, numerics, compression, microarchitecture, integration notes and
  the review table in `doc/`; the bit-exact model and cycle model; the RTL at full size (8 lanes,
  34 macros), frozen.
- The testbench with its workload, gap, reset, buffer, malformed, register, crossing and
  report-stall runs, all ten now run by sign-off.
- Constraints by mode, floorplan, power grid, scan chains, clock tree (macro clock pins one stage
  above the leaves), global and detailed routing, the repair on the routed design, fill, final DEF,
  netlist and merged GDS, and the hand-off views (`runs/handoff.rst`).
- Setup and slew on the routed design: the router's routed-timing repair took setup at SS from
  -9.3 ps to +19.1 ps and the pins over 120 ps from 204 to none (`runs/routed_closure.rst`).
- The own checks, each seen to fail on a broken copy of the routed DEF (`make check-bad-inputs`,
  run in CI): Vt mix, route check, supply check and the floorplan check, which now reads the routed
  DEF's wires too. The project's timing check times the shift mode through the clock gates.
- The clock tree keeps every register clock pin under the kit's 60 ps at TT: the tree builder's
  slew limit at the registers splits the wide leaf clusters of the hub, and leaf buffers that stood
  far from their registers are placed amid them (`runs/clock_slew.rst`).
- The whole sign-off run of the routed GDS in both modes, SS, TT and FF, with extracted
  parasitics, power from the workload and static IR drop at the M9 pins, passes every check and
  wrote the record (`runs/slew_signoff.rst`, `runs/signoff.csv`).

### Open
The misses stand in `signoff/pending`; the rest is work still to do.
- The clock trunk share on M6-M7 is 92.4% against 95%. The trunk nets that also feed clock gates
  take the signal layers; holding them to M6-M7 reaches 97-98%, but each such trial left pins over
  slew or load limits after the routed repair (`runs/clock_slew.rst`).
- Size: 202,295 placed logic cells against about 78,000 planned (the lanes' look-ahead state).
- The project's timing check, which reads the hand-off SPEF with OpenROAD's timer, reads less
  slack than sign-off (setup at SS +12.1 ps where sign-off reads +29.8 ps); it passes on this layout,
  but missed by 1.1 ps on the closed one, so a margin near zero may show up as a miss there first.
- Mutant survivors: the report port's reset synchronizer with its first stage on the falling edge,
  the sequencer's hub value pipeline without its reset hold, lane 6's column write into row 25
  without the row test, and the report stamp written all through a report's last subband.
  `tb/README.rst` argues for each that it cannot change a port (not proved; simulated beside the
  real RTL, no port differed), so the bench has no check for them.
- Hold at FF has 4.6 ps to spare.

## Using the repository

`make test` is the test command: the model's accuracy check and the committed cases against the
model, the unit benches, and the sign-off command's lock, design, bench, coverage and mutants
checks (the top-level testbench on the RTL in all its runs). `make place` synthesizes and places
the design at full size, `make check-floorplan` holds the placement to the floorplan and scan
targets, `make early` gives the placed design to the sign-off command's early run, and `make final`
carries it through the clock tree, routing, the repair on the routed wires and fill to the final
DEF, netlist and GDS. `make route-check`, `make supply-check`, `make timing-check`,
`make trunk-report`, `make vt-mix`, `make check-routed-floorplan`, `make scan-check` and
`make equiv` check the routed design, `make clock-slew` reads its register clock-pin slew at TT, `make check-bad-inputs` shows that the layout checks fail on
broken copies of it, and `make handoff` writes the hand-off views. `make signoff` rebuilds the level
to GDS and runs the whole sign-off and these checks. `.ci/run` runs the test command beside the
flow through detailed routing and the checks, and ends with a count of passed, open and failed
steps; a check of our own whose miss is listed in `signoff/pending` counts as open.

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
