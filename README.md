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

The design is routed to a GDS and has had its first whole sign-off run; it is **not signed off**
(the run's verdict is not SIGNOFF PASS). Layout figures come from `make final` at commit 52ca9c4
with the RTL of 27a87c4 (same RTL, constraints and flow as the current main), and the sign-off
figures from `signoff run signoff/vaportrail.toml -j 3` on that layout (`runs/whole_signoff.rst`).
The level is flat, so sign-off timing is flat timing.

| target | specification | measured | run |
|---|---|---|---|
| mutants | 26 of 30, and 14 of 20 in control | both bars met, 4 survivors listed below | `make test` (sign-off mutants) |
| function | bench against the bit-exact model | 10 of 10 runs pass in Verilator and in four states | `make test`, sign-off bench 13 of 13 |
| subband time | at most 16,000 cycles | 15,691 | workload run |
| report time | at most 309,657 cycles | 301,983 | workload run |
| coverage | 90% of lines and branches | sign-off coverage passes (99.3% lines, 98.9% branches at b8876a7) | sign-off coverage |
| equivalence | routed netlist equal to the RTL | equal (sign-off equiv; `make equiv` 101 s) | `runs/whole_signoff.rst` |
| core clock | 1105.92 MHz at SS, aged | setup -9.3 ps on 9 of 54,255 ends (miss, pending); hold met at every corner | sign-off slack |
| max transition | 120 ps | 204 pins over at SS, worst 234.7 ps (miss, pending) | sign-off electrical |
| IR drop | static, at the M9 pins | VDD 8.79 mV worst, 1.26% (estimate: SRAM views typical only); check passes | sign-off ir |
| power | from the workload | check passes (estimate: SRAM views typical only) | sign-off power |
| routing | no DRC, no unrouted net | 0 router violations, 214,546 nets routed | `make route-check` |
| LVS | traced layout | passes (no device deck for asap7: metal traced to cell pins) | sign-off lvs |
| size | about 78,000 placed instances | 155,464 synthesized, 203,393 placed logic cells (miss, pending) | `runs/cell_count.rst` |
| CI | routes the design and proves equivalence | 12 of 12 steps, 58 minutes from an empty build at b0c65ae | `.ci/run`, `runs/README.rst` |
| hold buffers | recorded | 12,436 in the final netlist | `runs/whole_signoff.rst` |
| clock trunks | at least 95% of trunk wire on M6-M7 | 89.8% (miss, pending) | `make trunk-report` |
| Vt mix | SLVT at most 32% | 24.2% of 203,393 instances | `make vt-mix` |
| scan | 16 domain-pure chains | 15 in clk, 1 in hclk; shift through the final netlist, 0 mismatches | `make scan-check` |
| reset | no control output unknown after reset | passes from an all-X start | `make reset-check` |

### Closed
- The specification, interface, numerics, compression, microarchitecture, integration notes and
  the review table in `doc/`; the bit-exact model and cycle model; the RTL at full size (8 lanes,
  34 macros), frozen.
- The testbench with its workload, gap, reset, buffer, malformed, register, crossing and
  report-stall runs. The report-stall run failed on the RTL before the freeze (REPORT_CYCLES wrong
  when a stalled link holds three reports), which the last RTL change mended.
- Constraints by mode, floorplan, power grid, scan chains, clock tree (macro clock pins one stage
  above the leaves), global and detailed routing, fill, final DEF, netlist and merged GDS.
- In the whole sign-off run: lock, size, design, structure, placement, equiv, grid, crossings,
  bench, coverage, lvs, rtl, parasitics, corners, macros, power, ir and gatesim pass; antenna is N/A.

### Open
Every miss stands in `signoff/pending`:
- Setup at SS misses by 9.3 ps on 9 ends in lane 6, and 204 pins exceed the 120 ps transition
  limit at SS; both wait for an ECO stage on the routed database.
- The clock trunk share on M6-M7 is 89.8% against 95%.
- Size: 203,393 placed logic cells against about 78,000 planned (the lanes' look-ahead state).
- The project's timing check disagrees with sign-off on hold at FF (-0.5 ps against met) and calls
  23,401 shift-mode ends unconstrained; the cause is not yet found, and CI lists it as open.
- The checks drc, mutants, clocks, sdc, constrained, exceptions, goals, record, levels and faults
  had not printed their verdicts on this layout when the figures above were written (gatesim passed
  18 of 18).
- Own checks not yet seen to fail on a bad input: Vt mix, route check and supply check (the trunk
  report fails on the design itself). The floorplan check reads only the placed DEF, because the
  routed DEF's wires need a call that this OpenROAD lacks.
- Mutant survivors (sign-off mutants passes both bars with 4 survivors): the report port's reset
  synchronizer with its first stage on the falling edge, the sequencer's hub value pipeline without
  its reset hold, lane 6's column write into row 25 without the row test, and the report stamp
  written all through a report's last subband. `tb/README.rst` argues for each that it cannot
  change a port (not proved; simulated beside the real RTL, no port differed), so the bench has no
  check for them. The hub_carry case kills the hub's carry
  mutant.
- Hand-off views (`make handoff`: LEF, netlist, SPEF, SDC, Liberty by corner) are scripted but not
  yet run.

## Using the repository

`make test` is the test command: the model's accuracy check and the committed cases against the
model, the unit benches, and the sign-off command's lock, design and bench checks (the top-level
testbench on the RTL in all its runs). `make place` synthesizes and places the design at full size,
`make check-floorplan` holds the placement to the floorplan and scan targets, `make early` gives the
placed design to the sign-off command's early run, and `make final` carries it through the clock
tree, routing and fill to the final DEF, netlist and GDS. `make route-check`, `make supply-check`,
`make timing-check`, `make trunk-report`, `make vt-mix`, `make scan-check` and `make equiv` check the
routed design. `make signoff` rebuilds the level to GDS and runs the whole sign-off and these
checks. `.ci/run` runs the test command beside the flow through detailed routing and the checks,
and ends with a pass and fail count; a check of our own whose miss is listed in `signoff/pending`
counts as open, not passed.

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
