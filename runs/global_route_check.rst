Global route of the placement
=============================

To see whether the floorplan leaves enough tracks, the placed design of 03:46 UTC (207,717 cells,
timing met at placement) was routed globally on M2 to M7 with the platform's layer adjustment of
0.25, clock nets included as ordinary nets (``make place-congestion``), in 10 s::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    M2             1220016        353667           28.99%             2 /  0 / 249
    M3             1744751        741708           42.51%             0 /  3 / 30
    M4             1298562        608146           46.83%             2 /  0 / 721
    M5             1540064        397199           25.79%             0 /  1 / 18
    M6             1102738        480028           43.53%             2 /  0 / 300
    M7             1147986        327191           28.50%             0 /  1 / 27
    Total          8054117       2907939           36.10%             6 /  5 / 1345
    [INFO GRT-9010] 1317 gcell edges exceed the adjusted capacity by 1345 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (261.1, 111.7) (263.3, 114.0) um: 109% of what detailed routing can fill; 0.6% of the die is above 100%.

The overflow is against the adjusted capacity only, and every such edge still has free tracks.
Of the 980 congested gcells, 800 lie in x 240-280 um just above and below the keep-out (x 205-264,
y 64-112 um at this outline). That is where lanes 2 and 6 squeeze their logic past the keep-out's
east half, and where horizontal wires on M4 and M6 that would cross the keep-out turn north or
south. The macro channels and the fence of the central units show no congestion.

Nothing was changed for it. If detailed routing fails there, the first remedy is a soft blockage
or lower placement density in a strip along the keep-out's north and south edges.

Unchecked: no clock tree and no detailed route, so the clock's own wires and the router's view of
the macro pins in the 8 um channels are still to come.
