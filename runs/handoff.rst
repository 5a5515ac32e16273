Hand-off views of the routed design
===================================

``make handoff`` writes the views that a chip team needs to place the block, from the routed design
of ``make final`` at commit 7662dad (the layout that the whole sign-off run judged). Each view is
written in an OpenROAD session of its own, and each corner's timing model too, so that the fast
model cannot take the slow corner's delays. The timing models are written from the constraints
without their driving cells, because the timer would otherwise count the clock port's driver into
every arc.

======================  =========  ===========================================================
view                    size       contents
======================  =========  ===========================================================
vaportrail.gds          328 MB     the merged GDS (macros as black boxes)
vaportrail.lef          72 kB      abstract, 386.1 x 193.05 um, 452 pins, M1-M9 blocked whole
vaportrail.v            43 MB      netlist without taps, fill and decap cells
vaportrail.spef         308 MB     parasitics of 214,573 nets, extracted from the routed wires
vaportrail_func.sdc     212 kB     functional constraints as the timer holds them (SS derates)
vaportrail_shift.sdc    212 kB     scan shift constraints, likewise
vaportrail_SS.lib       1.2 MB     timing model at SS, 848 arcs
vaportrail_TT.lib       1.2 MB     timing model at TT
vaportrail_FF.lib       1.2 MB     timing model at FF
trunk_report.txt        1 kB       clock wire by layer (the trunk share misses its 95% target)
======================  =========  ===========================================================

The models differ by corner as they should. Clock to output at the smallest load and input slew:

==============  ======  ======  ======
arc             SS ps   TT ps   FF ps
==============  ======  ======  ======
rpt_valid       415.1   313.8   256.3
ahb_hrdata[0]   265.7   191.9   150.0
==============  ======  ======  ======

At SS, ``rpt_valid`` leaves 489 ps of the 904.2 ps period to the receiver, more than the 450 ps
output budget of the constraints. The abstract blocks every layer over the whole block, M8 and M9
too, since the power grid fills them, so a top level reaches the block only through its pins and
cannot route over it. The views are not committed (they are rebuilt from the routed
design). They were read back only as far as this table goes. No top level has been timed against
them yet.
