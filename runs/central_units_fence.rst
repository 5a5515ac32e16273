Fence for the central units
===========================

Left to itself, the placer spread the hub over 130 um along the top edge of the keep-out and put
the scalar unit and the sequencer east of it, next to the compressor. The floorplan of the
specification has these units together in the middle of the lane field, just west of the keep-out,
since the hub gathers from and broadcasts to every lane and the scalar unit and the sequencer work
mostly with the hub.

We now fence the hub, scalar unit, aligner and sequencer into a rectangle that ends 1.08 um west of
the keep-out, spans the band between the macro rows and is wide enough for half density (about
47 um). The fence is inclusive, so other cells may fill what these leave. It is made with the
floorplan (``flow/floorplan.tcl``), ahead of the first global placement.

Same netlist (RTL of 02:39 UTC), functional mode at SS with the aging derates, ideal clocks, after
the placement's setup repair:

=============  ==================  ==================
unit           worst ps, no fence  worst ps, fence
=============  ==================  ==================
u_hub          -264.0              -235.9
u_scalar       -316.4              -283.8
u_sequencer    -337.0              -277.2
u_aligner      -227.3              -181.5
lanes          -258.5 to -306.1    -224.8 to -266.0
u_compressor   -202.2              -203.8
u_ingest       -45.3               -28.7
all, WNS       -337.0              -283.8
all, TNS       -831,369            -577,691
=============  ==================  ==================

Every unit but the compressor gained, the lanes by 30 to 40 ps, because the gather and broadcast
wires got shorter. The failing paths are still logic depth first, so the fence does not close
timing by itself.

Unchecked: one placement draw each, so a few ps of the differences can be the draw. Routing
congestion at the fence was not looked at, since the design is not routed yet.
