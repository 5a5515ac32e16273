Setup repair at placement
=========================

The stock placement stage repairs slew, load and fanout but never setup, so the placed timing of
the first runs showed the netlist as synthesis left it, with repair buffers only where the limits
asked for them. We added a setup repair on the legalized placement (``flow/place_repair.tcl``,
the hook after detailed placement), followed by a second legalization and a placement check.

The first try of the hook left the chains broken in six places and used cells that the platform
bars. The hook runs in a stage that sets no cell restrictions of its own, so repair put hold buffers
(``HB1xp67``) and ``xp`` inverters between scan flops, and the floorplan check, which followed only
buffers and inverters, lost the chains there. The hook now applies the flow's list of barred cells
before it repairs, and the check follows clock inverters too. With that the check passes and the
repair uses only the cells the rest of the flow uses.

Same netlist (RTL of 02:39 UTC), functional mode at SS with the aging derates, ideal clocks:

===========================  ======  ==========  ==============  =====
database                     WNS ps  TNS ps      failing ends    SLVT
===========================  ======  ==========  ==============  =====
after sizing, before repair  -417.5  -1,513,465  13,787
after the setup repair hook  -337.0  -831,369    9,270           15.5%
===========================  ======  ==========  ==============  =====

The repair takes 40 s on 265,000 cells with four threads. It brings each lane from about -345 ps to
-260 to -306 ps, and it cannot close what remains, because the failing paths have 30 to 48 cells in
a row. Those paths are listed for the RTL, and the placement numbers are judged again when the RTL
is pipelined.

Unchecked: hold was not repaired here (clocks are ideal until the tree is built), and the effect of
the barred cells on the repair was not measured on one netlist, since the RTL changed between the
two tries.
