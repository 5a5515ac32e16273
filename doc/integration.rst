Integration
===========

Vaportrail-EVT is handed to chip integration as one hardened block,
``vaportrail``, of 386.10 x 193.05 um in ASAP7, with its supply pins on M9 and
its signal pins on the west and east edges. The modem has one instance. This
document gives what the chip team needs to place, connect, constrain and test
it.
The ports, registers and reset behaviour are specified in *Interface*, and the
sizes and floorplan are derived in *Specification*.

Clocks and resets
-----------------

The block has two clocks with no phase relation between them. ``clk`` runs at
1105.92 MHz, nine times the 122.88 MHz sample rate, and must come from the
modem's sample-rate PLL. ``hclk`` is the 400 MHz fabric clock of the AHB-Lite
bus. Neither is divided inside the block, and every port is timed to the
undivided clock of its own domain. Every signal between the two domains
passes a synchronizer inside the block.

``rst_n`` belongs to ``clk`` and ``hresetn`` to ``hclk``. Both are active low,
can be asserted at any time, and are released through a two-stage synchronizer
in their own domain, so the chip can drive them straight from its reset
controller. Each must stay low for at least four cycles of its own clock, with
the clock running, because the flip-flops below the synchronizer reset
synchronously. The two resets are independent, and a reset of one domain
alone leaves the other running, as *Interface* describes.

``rst_n`` also reaches ``cov_ready`` and ``rpt_valid`` through the
asynchronous input of a reset synchronizer beside each of the two pins and an
AND gate, so that neither link transfers from the moment the reset is
asserted. Neither reset pin has a
recovery or removal check. Instead the constraints bound ``rst_n`` to one
``clk`` period to its synchronizer, the core-reset flag and the two gated
outputs, and ``hresetn`` to one ``hclk`` period to its synchronizer and
``ahb_hreadyout``, with no hold check. The chip's reset tree must therefore
deliver both resets without a relation to either clock, which is the normal
case for a reset controller.

The constraints also bound every crossing between the clocks to one ``clk``
period with no hold check, so that the bits of a held word arrive together.
The chip team needs no constraint of its own for these paths, since they lie
inside the block.

Constraints by mode
-------------------

The block is signed off in two modes at the SS, TT and FF corners. The
constraints of both modes are in the repository under ``constraints/``, with
the aging derates by corner (*Specification*, section Clocks, resets and
modes). A chip-level timing run must use the same derates on the block's
views.

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 42

   * - mode
     - ``clk``
     - ``hclk``
     - ports
   * - ``func``
     - 904.224 ps, uncertainty 27 ps setup, 8 ps hold
     - 2.5 ns, uncertainty 75 ps setup, 8 ps hold
     - budgets below, ``scan_en`` held low
   * - ``shift``
     - 10 ns test clock, uncertainty 75 ps setup, 8 ps hold
     - same test clock
     - 2.5 ns each way on every port, ``scan_en`` held high

In both modes every input is driven by ``BUFx4_ASAP7_75t_L`` and every output
is loaded with 5 fF. The maximum transition at SS is 120 ps on data and 80 ps
on clock nets.

Port budgets
------------

The external delays below are what the chip may spend outside the block. The
internal budget is what remains of the period after the uncertainty, and the
block meets it with a flip-flop on every pin of the stream links.

.. list-table::
   :header-rows: 1
   :widths: 36 14 14 36

   * - ports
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
     - 25% of the period
     - 25% of the period
     - 2.5 ns in ``shift``

``cov_ready`` and ``rpt_valid``, ``rpt_data`` and ``rpt_last`` leave from
flip-flops, and ``rpt_ready`` lands in one, so the chip can pipeline either
link with a register slice on its own side without changing the protocol.

Power grid and supply pins
--------------------------

The block's grid has rails on M1 and M2, straps over the macros on M5 that
reach their M4 supply pins, straps on M6 and M7, and a mesh on M8 and M9.
The M9 straps are the block's ``VDD`` and ``VSS`` pins, and the chip's grid
connects to them from above. The block routes signals on M1 to M7 only, so
M8 and M9 over the block carry power only.

The static IR drop limit is 2% of the supply on each rail (``VDD`` and
``VSS`` separately), for example 12.6 mV at the 0.63 V of the SS corner. In a
hierarchy the drops of the levels add, so a limit for the whole path is
divided between them. The block is one flat level, and its whole 2% lies
between its M9 pins and its cells. The chip's drop from the bumps to those
pins comes on top. The chip team must either budget it separately or give the
block a smaller share, and in that case the block's limit is lowered to
match. The block's analysis takes the macro estimates below and the cell
power from the workload run's activity. It has not been run yet, because the
design is not yet routed.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16

   * - macro
     - count
     - estimate
     - total
   * - ``fakeram_256x64``
     - 24
     - 3.0 mW
     - 72.0 mW
   * - ``fakeregfile_128x64``
     - 8
     - 2.5 mW
     - 20.0 mW
   * - ``fakeram7_256x32``
     - 2
     - 1.5 mW
     - 3.0 mW
   * - all macros
     - 34
     -
     - 95.0 mW

The macro figures and all macro timing rest on the kit's typical-only macro
views, so they are estimates, and the chip team should replace them when
characterized memories are used.

Hand-off views
--------------

The chip team receives the views below. The design is placed but not yet
routed, so the Makefile does not build them yet, and the list states what
each will hold.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - view
     - contents
   * - GDS
     - the routed layout with the macros' layouts merged in
   * - LEF
     - abstract with the outline, pins and obstructions, with the keep-out
       left open on M1 to M7
   * - Liberty
     - timing views of the block at SS, TT and FF, made from the routed
       database with the aging derates applied
   * - netlist
     - the routed Verilog netlist with scan chains stitched
   * - SPEF
     - extracted parasitics of the routed block, one per corner
   * - SDC
     - the constraints of ``func`` and ``shift``
   * - trunk report
     - the share of ``clk`` tree wire above the leaf buffers on M6 and M7,
       which must be at least 95%

The macro power estimates above are handed over with the views.

Scan
----

The block has 16 scan chains, stitched by location in layout. Chains 0 to 14
hold ``clk`` flip-flops and chain 15 holds the ``hclk`` flip-flops, so no
chain crosses a domain. In ``shift`` both clock ports must carry the same
100 MHz test clock and ``scan_en`` must be high. ``scan_en`` also drives the
``SE`` pin of every clock gate, so gated registers shift. In functional
operation ``scan_en`` must be held low. ``scan_out`` is tied low in the RTL,
so only the stitched netlist can be used for scan.

Keep-out for the aging monitor and thermal sensor
-------------------------------------------------

The safety manager's aging monitor and thermal sensor sit inside the block in
a keep-out of 57.92 x 48.26 um (15% of the width by 25% of the height),
centered at 60% across and 45% up. In block coordinates it spans x 202.7 to
260.6 um and y 62.7 to 111.0 um. The block places no cell there and routes nothing on M1 to M7,
and the LEF carries the matching obstructions. The chip places both
instances in it and connects them. The block's M8 and M9 mesh (1.6 um straps
at a pitch of 17.28 um) passes over the keep-out. Because the block leaves only M8 and M9 above its own signal
layers, and uses those for power, the route from the keep-out to the safety
manager must be agreed with the block owner before the grid is frozen.
