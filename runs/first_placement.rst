First whole-design synthesis and placement
==========================================

This run took the RTL as it stood at 02:00 UTC, before ``rtl/files.f`` existed, so the file list
was every file of ``rtl/``. One register of the register file (``capture_valid``, cleared
asynchronously by the bus reset) had no scan-capable cell, so this run alone let synthesis map it to
the asynchronous flop. Everything else is the committed flow: synthesis at the slow corner with LVT
and SLVT and the registers kept, the outline from 62% utilization, macro rows, keep-out, grid, scan
swap, 16 chains stitched after a first global placement, then timing-driven placement.

Size
----

The design came out at almost three times the planned size, and the lanes carry nearly all of it.
Each lane holds 23,600 to 24,100 cells and 3,388 flops against the 6,500 cells of the estimate. The
outline grew with it to 421.2 x 210.6 um.

==============  ===========  ========  ======
unit            synthesized  planned   ratio
==============  ===========  ========  ======
u_ingest        2,820        3,000     0.94
8 lanes         190,378      52,000    3.66
u_hub           4,213        3,500     1.20
u_scalar        9,512        4,500     2.11
u_aligner       1,745        1,000     1.75
u_compressor    6,987        6,000     1.16
u_report        765          800       0.96
u_sequencer     4,819        2,500     1.93
u_registers     604          1,500     0.40
top level       1,297
all             223,140      78,000    2.86
==============  ===========  ========  ======

Placement added 51,500 buffers, so 274,657 cells were placed, at 67.6% utilization. SLVT cells were
24.8% of the synthesized cells. That is beyond the limits' ceiling of 156,000 cells and beyond what a
sign-off run fits on this machine, so the lane count and the lane's own size have to be settled
before the outline can be frozen.

Timing
------

Placed timing in the functional mode at SS, with OCV and aging derates, 27 ps of uncertainty and
ideal clocks, missed the clock by far::

    worst slack max -343.94
    tns max -700098.53
    worst slack min 2.62

=============  ===========  ============  =================
unit           failing      worst ps      TNS ps
=============  ===========  ============  =================
u_hub          188          -343.9        -32,645
u_sequencer    37           -286.8        -4,562
each lane      1,003-1,412  -191 to -236  -66,000 to -97,000
u_scalar       259          -222.8        -25,639
u_compressor   20           -166.4        -1,610
u_aligner      34           -136.7        -2,134
u_ingest       22           -109.0        -791
=============  ===========  ============  =================

The failing paths have 28 to 48 cells in a row, where about 24 fit the period at SS with the 1.09
derate. The worst are the hub's reduction (a lane's partial sum crosses about 180 um and an adder
tree in one cycle, then a rippling 46-bit final sum), the sequencer's twiddle index, and in each
lane the shift ahead of the write data, the operand selection and the first multiplier stage. The
paths went to the RTL's authors with their start and end points. No flow setting can recover
these, so none was tried.

Open
----

The floorplan and scan check passed on this placement (16 chains, 2,140 or 2,141 clk flops each and
88 hclk flops). Sign-off's early run was not made, since the design description it reads did not
exist yet.
