Cell count by unit and the lane decision
========================================

The flow of commit 048b498 from an empty build (CI's own run: synthesis at high effort, placement
without timing-driven rebuffering) gave these counts. ``scripts/cell_count.tcl`` counts the cells
by the unit their name starts with; the placed column puts the placement's buffers under "other".

==============  ===========  ========  ========
unit            synthesized  placed    planned
==============  ===========  ========  ========
u_ingest        2,275        2,275     3,000
lanes (8)       130,283      128,841   52,000
u_hub           3,911        3,806     3,500
u_scalar        4,430        4,352     4,500
u_aligner       1,383        1,353     1,000
u_compressor    5,938        5,927     6,000
u_report        762          762       800
u_sequencer     4,653        4,644     2,500
u_registers     593          597       1,500
other           952          32,220
all             155,180      184,777   74,800 (about 78,000 placed)
==============  ===========  ========  ========

Each lane holds about 16,200 cells against the 6,500 of the plan. In lane 0 (placed), 2,493 are
scan flops, 2,742 inverters (the kit's scan flops have only an inverted output) and 2,063 AO32
multiplexers, and four 22 x 18 multipliers take about 5,100. The look-ahead factorization keeps a
row sum, a vector entry, a held column entry and two L multipliers of every row in flip-flops, so
that one pivot's scaling overlaps the previous step's column updates. SLVT cells are 29.5% of the
placed cells (limit 32%).

We keep 8 lanes. The cycle model and the RTL give these subband times (cycles, model / RTL):

=====  ===============  =============
lanes  subband          limit 16,000
=====  ===============  =============
4      23,324 / 23,813  missed
5      22,726 / 23,219  missed
8      15,268 / 15,685  met
10     16,996 / 17,437  missed
=====  ===============  =============

Only 8 lanes keeps the function. Fewer lanes give each lane more rows, and at 10 lanes the measured
subband is longer, because the serial pivot loop does not shrink. A lane that keeps its per-row state
in the vector store's free words instead of flip-flops would come to about 10,000 cells, but it
costs about 4,000 cycles a subband, which breaks the limit. The specification's planned size is
therefore corrected to the measured one.

This leaves a problem that the next work must solve: the whole sign-off run fits this machine up
to about 110,000 synthesized ASAP7 cells, and the placed count is above the 156,000 ceiling of the
limits. It is listed in ``signoff/pending``.
