Synthesis effort and goal for size
==================================

With the clock met at placement by some 30 ps, we looked for cells that synthesis itself can save.
All three runs took the RTL of 04:03 UTC and went through the same layout (global placement not
timing-driven, setup repair after legalization), functional mode at SS with the aging derates and
ideal clocks.

=============================  ===========  ======  ============  ======  ======  ===========
synthesize                     synthesized  time s  placed cells  WNS ps  TNS ps  SLVT placed
=============================  ===========  ======  ============  ======  ======  ===========
``-effort medium``             165,644      40      183,036       +31.3   0       not counted
``-effort medium -goal area``  165,644      40      not placed
``-effort high``               156,698      53      175,072       +27.2   0       24.1%
=============================  ===========  ======  ============  ======  ======  ===========

The area goal changes nothing once the clock is met: it builds the balanced netlist too and keeps
whichever is smaller or faster, which here is the same one. High effort builds the logic a second
time with a longer search on the sized cells and keeps the better build. It saved 8,946 cells
(5.4%) and 1.7% of area for 13 s more, and the placement kept most of that saving (7,964 cells)
for 4 ps of WNS. SLVT fell from 24.6% to 16.7% of the synthesized cells. We made high effort the
default.

Unchecked: one draw each, and the equivalence check of the high-effort netlist has not been run.
