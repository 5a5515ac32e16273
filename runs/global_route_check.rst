Global route of the placement
=============================

To see whether the floorplan leaves enough tracks, the placed design of 03:46 UTC (207,717 cells,
timing met at placement) was routed globally on M2 to M7 with the platform's layer adjustment of
0.25, clock nets included as ordinary nets (``make place-congestion``), in 10 s. Layer by layer:

=====  ==========  ===========  ==========  ==================
layer  tracks      demand       usage       overflowing edges
=====  ==========  ===========  ==========  ==================
M2     1,220,016   353,667      29.0%       249
M3     1,744,751   741,708      42.5%       30
M4     1,298,562   608,146      46.8%       721
M5     1,540,064   397,199      25.8%       18
M6     1,102,738   480,028      43.5%       300
M7     1,147,986   327,191      28.5%       27
all    8,054,117   2,907,939    36.1%       1,345
=====  ==========  ===========  ==========  ==================

The tightest spot, at (261, 112) um, needs 109% of the tracks that detailed routing can fill there,
and 0.6% of the die lies above 100%. The log lines are in ``tools/logs.rst``.

The overflow is against the adjusted capacity only, and every such edge still has free tracks.
Of the 980 congested gcells, 800 lie in x 240-280 um just above and below the keep-out (x 205-264,
y 64-112 um at this outline). That is where lanes 2 and 6 squeeze their logic past the keep-out's
east half, and where horizontal wires on M4 and M6 that would cross the keep-out turn north or
south. The macro channels and the fence of the central units show no congestion.

Nothing was changed for it. If detailed routing fails there, the first remedy is a soft blockage
or lower placement density in a strip along the keep-out's north and south edges.

Unchecked: no clock tree and no detailed route, so the clock's own wires and the router's view of
the macro pins in the 8 um channels are still to come.
