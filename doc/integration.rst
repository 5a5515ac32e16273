Integration
===========

Vaportrail-EVT is handed to chip integration as one hardened block,
``vaportrail``, of 386.10 x 193.05 um in ASAP7. The modem has one instance.
Its signal pins stand on M4 on the west and east edges, its supply pins are
straps on M9, and it uses every metal layer from M1 to M9 over its whole area
but the keep-out, which it leaves free below M8.
The ports, registers and reset behaviour are specified in *Interface*, and the
sizes and floorplan are derived in *Specification*. This document gives what
the chip team needs to place, power, constrain, time and test the block.

The figures below come from the routed layout that the whole sign-off run
judged (signoff 1.6d, whole run at commit 66f366f, SIGNOFF PASS in both
modes at SS, TT and FF), and the views are built from that same DEF by
``make handoff``.

Outline and pins
----------------

The abstract is a ``CLASS BLOCK`` macro with its origin at the lower left
corner. The macros stand in two rows along the north and south edges, and the
pins keep to the band between the rows, from y = 45.07 um to y = 147.94 um on
both edges. Every signal pin is a 0.192 x 0.024 um shape on M4 at the die
edge.

.. list-table::
   :header-rows: 1
   :widths: 10 10 80

   * - edge
     - pins
     - ports
   * - west
     - 278
     - ``cov_data[255:0]``, ``cov_valid``, ``cov_last``, ``cov_ready``,
       ``clk``, ``rst_n``, ``scan_en``, ``scan_in[15:0]``
   * - east
     - 172
     - ``rpt_data[63:0]``, ``rpt_valid``, ``rpt_last``, ``rpt_ready``,
       ``ahb_*``, ``irq``, ``hclk``, ``hresetn``, ``scan_out[15:0]``

The west pins are about 0.37 um apart and the east pins about 0.60 um, so the
top should place the block with its west edge facing the channel estimator
and its east edge facing the report consumer and the AHB fabric. ``clk``
stands near the middle of the west edge.

Power
-----

The block's grid has rails on M1 and M2, straps on M5 over the macros, straps
on M6 and M7, and a mesh on M8 and M9. The M9 straps are the supply pins, 22
for each rail:

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - pin
     - use
     - shapes
   * - ``VDD``
     - power
     - 22 vertical straps on M9, 1.6 um wide, 17.28 um apart, x = 6.88 to
       371.36 um, each from y = 1.071 to 191.979 um
   * - ``VSS``
     - ground
     - the same, 2.6 um west of each ``VDD`` strap (x = 4.28 to 368.76 um)

The abstract blocks M9 over the whole block, so the chip's grid cannot run
its own M9 over the block. It reaches the straps from above instead:
horizontal straps on the Pad layer cross every ``VDD`` and ``VSS`` strap, and
V9 vias join them. Neither V9 nor Pad is blocked in the abstract.

In the workload run the block draws 300.9 mW at TT, 95.0 mW of it the macro
estimates below, which is about 430 mA on each rail at 0.70 V. The figure is
an estimate, because the SRAM views are typical only.

The block's static IR-drop limit is 2% of the supply on each rail, measured
from its M9 pins to its cells. Sign-off computed the drop at the typical
supply of 0.70 V, with the macro estimates added to each macro's own power
from the workload, and with every M9 strap held at the ideal supply:

.. list-table::
   :header-rows: 1
   :widths: 12 16 16 16 40

   * - rail
     - drop
     - share
     - limit
     - left inside the block's share
   * - ``VDD``
     - 8.76 mV
     - 1.25%
     - 2% (14.0 mV)
     - 5.2 mV
   * - ``VSS``
     - 11.6 mV
     - 1.66%
     - 2% (14.0 mV)
     - 2.4 mV

The drops are estimates for the same reason as the power. The chip's drop
from its bumps to the block's M9 pins adds to the block's own, so the chip's
limit for the whole path must be 2% plus whatever the top grid is allowed. If
the chip holds the whole path to 2%, nothing is left for the top grid, and
the block's share has to be lowered, which needs a new drop analysis of the
block against the lower limit. At the measured 1.66% a share of 1.7% would
still hold on both rails.

Clocks
------

The block has two clocks with no phase relation between them. ``clk`` runs at
1105.92 MHz (904.224 ps), nine times the 122.88 MHz sample rate, and must
come from the modem's sample-rate PLL. ``hclk`` is the 400 MHz (2.5 ns) fabric
clock of the AHB-Lite bus and is asynchronous to ``clk``. Neither is divided
inside the block, and every port is timed to its own undivided clock. Every
signal between the two domains passes a synchronizer inside the block, so
the top needs no constraint of its own for these paths. The top should treat
the two clocks as asynchronous groups.

Each clock has its own tree inside the block. The port budgets count from the
mean arrival of the clock at the block's registers, so the top should clock
its senders and receivers at that time, that is, deliver the edge to the
block's clock pin this much earlier than to its own flip-flops:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - clock
     - SS
     - TT
     - FF
   * - ``clk``
     - 329.1 ps
     - 241.3 ps
     - 197.0 ps
   * - ``hclk``
     - 153.9 ps
     - 117.2 ps
     - 98.6 ps

The register skew inside the block is 81 ps on ``clk``, and at SS the
registers on the ports are within 27 ps of the mean on ``clk`` and 8 ps on
``hclk``.

Resets
------

``rst_n`` belongs to ``clk`` and ``hresetn`` to ``hclk``. Both are active low,
can be asserted at any time, and are released through a two-stage
synchronizer in their own domain. ``rst_n`` can come straight from the chip's
reset controller. ``hresetn`` must be released synchronously to ``hclk``, as
AHB-Lite requires, because it also clears the address-phase capture flip-flop
directly. Each must stay low for at least four cycles of its own clock, with
that clock running, because the flip-flops below the synchronizer reset
synchronously. The logic behind a port leaves reset on the second or third
rising edge of its clock after the reset pin rises.

The two resets are independent. A reset of one domain alone does the
following at the ports (*Interface*, section Resets, gives the whole
behaviour):

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - reset
     - seen at the ports
   * - ``rst_n`` alone
     - ``cov_ready`` and ``rpt_valid`` go low at once, without waiting for a
       clock, because each is ANDed after its flip-flop with a reset
       synchronizer beside its pin. A report being sent is cut off without
       ``rpt_last``. The bus side keeps running: CORE_RESET is set,
       core-register reads get ERROR, and CONFIG writes complete OKAY.
   * - ``hresetn`` alone
     - ``ahb_hreadyout`` is high, ``ahb_hresp`` is OKAY, ``ahb_hrdata`` is
       zero, ``irq`` is low and no address phase takes effect. The core
       finishes the report in flight, so both stream links keep running.

After ``rst_n`` rises, the covariance link takes no beat until the
configuration has landed (within 32 ``hclk`` cycles). After ``hresetn``
rises, a transfer offered at the first ``hclk`` edge is captured and served.

``rst_n`` has no recovery or removal check. The constraints bound it to one
``clk`` period to its synchronizers, the core-reset flag and the two gated
outputs, with no hold check, so the chip's reset tree can deliver it without a
relation to ``clk``. ``hresetn`` has the budget of the other AHB inputs (an
input delay of 1,100 ps against ``hclk``), and the recovery and removal of the
capture flip-flop are timed against it. Only its paths into the two
synchronizers (the ``hclk`` reset and the bus-reset flag in ``clk``) are
bounded to one ``hclk`` period without a hold check. The chip must therefore
release ``hresetn`` from a flip-flop on ``hclk``, as an AHB-Lite reset
controller does.

Constraints
-----------

The block is signed off in two modes at the SS, TT and FF corners. In
``func`` both clocks run at their own frequency and ``scan_en`` is held low.
In ``shift`` both clock ports carry the 10 ns (100 MHz) test clock and
``scan_en`` is held high.

.. list-table::
   :header-rows: 1
   :widths: 14 34 34 18

   * - mode
     - ``clk``
     - ``hclk``
     - ``scan_en``
   * - ``func``
     - 904.224 ps, uncertainty 27 ps setup, 8 ps hold
     - 2.5 ns, uncertainty 75 ps setup, 8 ps hold
     - 0
   * - ``shift``
     - 10 ns, uncertainty 75 ps setup, 8 ps hold
     - the same test clock
     - 1

In both modes every input is driven by ``BUFx4_ASAP7_75t_L`` and every output
is loaded with 5 fF, which the chip replaces by its own drivers and loads.
The maximum transition at SS is 120 ps on data and 80 ps on clock nets.

Port budgets
~~~~~~~~~~~~

The external delays are what the chip may spend outside the block, counted
from the mean clock arrival given above. The internal budget is what remains
of the period after the uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 32

   * - ports (``func``)
     - input delay
     - output delay
     - internal budget
   * - ``cov_valid``, ``cov_data``, ``cov_last``, ``cov_ready``
     - 360 ps
     - 450 ps
     - 517 ps in, 427 ps out
   * - ``rpt_ready``, ``rpt_valid``, ``rpt_data``, ``rpt_last``
     - 360 ps
     - 450 ps
     - 517 ps in, 427 ps out
   * - AHB-Lite slave
     - 1.1 ns
     - 1.1 ns
     - 1.325 ns each way
   * - ``irq``
     -
     - 1.1 ns
     - 1.325 ns
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 226 ps (``clk``), 625 ps (``hclk``)
     - 226 ps (``clk``), 625 ps (``hclk``)
     - 651 ps (``clk``), 1.8 ns (``hclk``)

The scan ports get a quarter of the period of their clock, against ``clk``
for chains 0 to 14 and against ``hclk`` for chain 15, and ``scan_en`` against
both. In ``shift`` every port has 2.5 ns each way against the 10 ns test
clock.

``cov_ready``, ``rpt_valid``, ``rpt_data`` and ``rpt_last`` leave from
flip-flops, ``cov_ready`` and ``rpt_valid`` through their reset gates.
``rpt_ready`` reaches the report buffers' enables as well as flip-flops, and
that path to a macro is the worst setup path of the block at TT, so its
timing is an estimate.

Derates by corner
~~~~~~~~~~~~~~~~~

The 15-year mission profile is applied as derates on top of the 5% OCV, and
they differ by corner. The hand-off therefore holds one constraint file for
each mode and corner, each with that corner's derates, and a top level reads
the file of the corner it times:

.. list-table::
   :header-rows: 1
   :widths: 8 30 22 10 14 16

   * - corner
     - files
     - late cell
     - early cell
     - nets (late, early)
     - macros (late, early)
   * - SS
     - ``vaportrail_func_SS.sdc``, ``vaportrail_shift_SS.sdc``
     - 1.09 (OCV and 4% aging on all cells)
     - 0.95
     - 1.05, 0.95
     - 1.14, 0.90
   * - TT
     - ``vaportrail_func_TT.sdc``, ``vaportrail_shift_TT.sdc``
     - 1.05
     - 0.95
     - 1.05, 0.95
     - 1.10, 0.90
   * - FF
     - ``vaportrail_func_FF.sdc``, ``vaportrail_shift_FF.sdc``
     - data 1.05, clock 1.08 (3% aging on clock cells)
     - 0.95
     - 1.05, 0.95
     - 1.10, 0.90

The macros take a wider window because their views are typical only. The
files are written by the timer from the constraints of the repository, so
their port budgets name the block's reference register pins, and they read
without a warning beside the routed design and the hand-off SPEF. The derates
in them are written for the whole design. A chip that ages its own logic
differently must apply them to the block's cells only.

Timing
------

The block's sign-off timing is flat timing of its netlist with the SPEF. Both
are handed over, and the chip's own sign-off should time the block the same
way, at each corner with that corner's constraint file above. The SPEF is one
extraction of the routed wires by OpenROAD's extractor, with the platform's
via resistances, which is exactly the extraction that sign-off times, and it
serves every corner.

The timing models (``vaportrail_SS.lib``, ``vaportrail_TT.lib`` and
``vaportrail_FF.lib``) are for placement and early timing at the top. Each was
written in a session of its own, from the same SPEF and from the functional
constraints without their driving cells, so that no arc counts the clock
port's driver. The model writer leaves the derates out of the clock-to-output
arcs and ends them at the port's driver, so the hand-off scales each of those
tables by its path's derate and adds the wire to the port, both taken from the
block's own timing at that corner. Compared with the block's own timing of the
same paths, every arc of the models is then within 5 ps of the block on the
optimistic side at every corner (4.8 ps at worst, the late arc of
``rpt_data`` at SS), and the input setup and hold arcs within 0.1 ps.
A top timed on the models should allow 5 ps on the clock-to-output arcs,
later for setup and earlier for hold. The
clock tree arcs give the insertion delay without derates, for the top's tree
builder.

The hand-off's model check allows a model arc to be at most 5 ps optimistic
against the block, and ``make timing-model-check`` fails beyond that.

The arcs of ``rpt_ready``, which ends at a report buffer macro, and every
macro figure inside the models rest on the typical-only SRAM views and are
estimates. The port-by-port comparison is in the hand-off files
``model_check_SS.txt``, ``model_check_TT.txt`` and ``model_check_FF.txt``.

At FF the block has only 5.5 ps of hold to spare inside it (sign-off), so
flat timing at the top should watch hold inside the block first.

Timing correlation
~~~~~~~~~~~~~~~~~~

The project's own timing check and the timing views read the hand-off SPEF,
which OpenROAD's extractor writes with the platform's via resistances, as
sign-off writes its own: it is the same file as sign-off's but for its date.
The check reads the parasitics before the constraints, whose port budgets
measure the clock arrivals when they are read, and times the scan inputs in
``func``, as sign-off does. On the signed layout it reads what sign-off
reads (ps):

.. list-table::
   :header-rows: 1
   :widths: 14 14 18 18 18 18

   * - mode
     - corner
     - setup, check
     - setup, sign-off
     - hold, check
     - hold, sign-off
   * - ``func``
     - SS
     - +14.5
     - +14.5
     - +12.4
     - +12.4
   * - ``func``
     - FF
     - +253.1
     - +253.1
     - +5.5
     - +5.5
   * - ``shift``
     - SS
     - +5,838.4
     - +6,679.2
     - +12.4
     - +12.4
   * - ``shift``
     - FF
     - +6,569.2
     - +7,017.6
     - +5.5
     - +5.5

In ``shift`` the check holds ``scan_en`` at the scan flops rather than at the
port, so that it times the clock gates' enables as data, and its setup is
lower on purpose. A top level that extracts the block's wires itself should
use the same rules and via resistances: the router's extraction, which guesses
via resistance from the via sizes (the kit's technology LEF gives none), read
31% more resistance and 9.5% more capacitance, and setup up to about 20 ps
worse at SS. The paths, figures and the timing model tests are in
the run record of the correlation.

Scan
----

The block has 16 scan chains, stitched by location in layout, from
``scan_in[c]`` to ``scan_out[c]``. Chains 0 to 14 hold ``clk`` flip-flops
(1,711 or 1,712 each) and chain 15 holds the 89 ``hclk`` flip-flops, so no
chain crosses a domain and a full load takes 1,712 shift cycles (17.1 us at
100 MHz). The kit's scan flip-flop has an inverted output only, so a chain of
odd length inverts its data: chains 0, 1, 3, 4, 6, 7, 9, 10, 12, 13 and 15
do, chains 2, 5, 8, 11 and 14 do not. In ``shift`` both clock ports must carry the same 100 MHz test clock
and ``scan_en`` must be high. ``scan_en`` also drives the ``SE`` pin of every
clock gate, so gated registers shift. In functional operation ``scan_en``
must be held low. ``scan_out`` is tied low in the RTL, so only the stitched
netlist of the hand-off can be used for test.

Keep-out and routing over the block
-----------------------------------

The safety manager's aging monitor and thermal sensor sit in a keep-out of
57.92 x 48.26 um (15% of the width by 25% of the height), centered at 60%
across and 45% up, from x = 202.7 to 260.6 um and y = 62.7 to 111.0 um in
block coordinates. The block places no cell there (its rows, and one row
above and below, are removed) and routes nothing on M1 to M7, and it is kept
empty for the two instances that the top places there. The block's M8 and M9
mesh passes over the keep-out.

The floorplan snaps the keep-out outwards to the placement sites and rows,
so its placement blockage, which the abstract takes as the keep-out, runs
from x = 202.662 to 260.658 um and y = 62.640 to 111.240 um (2,818.6 um2).
On M1 to M7 and on the cells' threshold-voltage implants the abstract blocks
the outline less this rectangle, as four rectangles around it. M8 and M9 are
blocked whole, because the mesh passes over. The top can therefore place the
monitor and sensor in the keep-out and wire them inside it, and it routes no
signal over the rest of the block.

The hand-off opens the keep-out only when the routed DEF leaves it empty. The
abstract's view fails if any cell, or any wire or via of a signal or supply
net below M8, lies in it. On the signed layout none does, and 30 shapes of
the M8 and M9 mesh pass over it. The read-back of the abstract then checks
the opening against the DEF's keep-out.

Every route out of the keep-out still crosses the block's obstructions,
because the block uses M1 to M7 all around it, so the route from the monitor
and sensor to the safety manager is open (see below).

Hand-off views
--------------

``make handoff`` builds every view from the routed DEF into ``build/handoff``,
with a ``MANIFEST`` that names the commit, the DEF's MD5 and the MD5 and size
of each file. None of them is committed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - contents
   * - ``vaportrail.gds``
     - the routed layout merged with the kit's cells. The SRAMs are the kit's
       abstract macros, whose cells are empty in the GDS, so the chip's merge
       must supply their layouts.
   * - ``vaportrail.lef``
     - the abstract: outline, pins, M8 and M9 blocked over the whole block,
       and M1 to M7 blocked around the open keep-out
   * - ``vaportrail.v``
     - the routed netlist with the scan chains stitched, without taps, fill
       and decap cells
   * - ``vaportrail.spef``
     - parasitics extracted from the routed wires
   * - ``vaportrail_MODE_CORNER.sdc``
     - constraints of ``func`` and ``shift`` at SS, TT and FF, each with its
       corner's derates
   * - ``vaportrail_CORNER.lib``
     - timing models at SS, TT and FF, with the clock-to-output arcs scaled by
       the corner's derates (section Timing)
   * - ``trunk_report.txt``
     - the share of ``clk`` tree wire above the leaf buffers on M6 and M7
   * - ``macro_power.txt``
     - the macro power estimates by the layout's macro counts, with the static
       IR drop that sign-off computed from them
   * - ``lef_readback.txt``
     - the abstract read back by the router's LEF reader: outline, keep-out
       opening, supply pins, pin sides and layers, each against the DEF
   * - ``model_check_CORNER.txt``
     - each model's port arcs beside the block's own timing, failing where a
       model arc is more than 5 ps optimistic

Macro power estimates
---------------------

The specification estimates each macro's power, and sign-off adds the
estimate to the power that the macro's typical view gives for the workload.

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 16 16

   * - macro
     - size
     - count
     - estimate
     - total
   * - ``fakeram_256x64``
     - 256x64
     - 24
     - 3.0 mW
     - 72.0 mW
   * - ``fakeregfile_128x64``
     - 128x64
     - 8
     - 2.5 mW
     - 20.0 mW
   * - ``fakeram7_256x32``
     - 256x32
     - 2
     - 1.5 mW
     - 3.0 mW
   * - all macros
     -
     - 34
     -
     - 95.0 mW

The chip team should replace these figures once characterized memories are
used, and the block's drop analysis must then be run again.

Open items
----------

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - item
     - state
   * - clock trunk share
     - 91.5% of the ``clk`` trunk wire is on M6 and M7, against the target
       of 95%, with trunk nets defined as in the specification. The trunk
       nets that also feed clock gates take the signal layers, and holding
       them to M6 and M7 (97.4%) crowds the tracks along the keep-out's
       edges, where the lanes' signal nets and the clock then miss timing
       or slew.
   * - hold buffers
     - 11,772 hold buffers, 8,789 of them on scan shift paths and 1,166 at
       SRAM inputs. At FF the 42 SRAM clock pins arrive from 152.4 to
       202.2 ps (early arrival) against the registers' mean of 197.0 ps,
       not a whole buffer stage early as planned.
   * - size
     - 201,186 placed logic cells against about 78,000 planned (155,993
       synthesized).
   * - keep-out access
     - the abstract leaves the keep-out open on M1 to M7, but the block uses
       those layers all around it and M8 and M9 above it, so the route out of
       the keep-out to the safety manager must be agreed with the block owner
       before the grid is frozen. No top-level placement in the opening has
       been tried.
   * - hold at FF
     - 5.5 ps to spare inside the block.
   * - mutant survivors
     - four mutants survive the testbench (20, 96, 103 and 109 of the
       current draw). The model checker proves 20 and 103 unable to change a
       port (``make formal``); for 96 the proofs of lane 6 and of the hub
       hold, but the proof of the command stream is open; 109 is caught by
       the scalar unit's testbench but by no top-level run. The equivalence
       checker's proofs of the first three, as release 1.0's draw made them,
       ended undecided (``runs/mutant_survivors.rst``).
