First routed layout
===================

The clock tree of ``macro_clock_pins.rst`` went through the new stages: global route with its
repair (``flow/global_route.tcl`` sets the layers), antenna repair, detailed route, filler cells
and the final report, then the GDS merge (``make final``). Every stage ran on 8 threads.

Global route left no edge short of tracks, but 2,682 tracks over the capacity that the 0.25
adjustment leaves, mostly on M6 and M4 around the keep-out's east half, as the placement's check
had shown. The estimate there read setup at -222 ps before the stage's repair and -68 ps after it,
so we let the detailed router find out: it finished with no violations after 15 passes in under
three minutes. The antenna check found nothing, which is expected since the kit's LEF has no
antenna rules. The router leaves four markers between cells uncounted (``DRT-9916``, the first an
end-of-line keep-out on M2).

With parasitics extracted from the routed wires (``make route-timing``), the functional mode gives:

======  ==========  ==========  ============================================
corner  setup WNS   setup TNS   hold WNS
======  ==========  ==========  ============================================
SS      -44.7 ps    -6,767 ps   +3.7 ps
FF      +248.7 ps   0           +0.35 ps
======  ==========  ==========  ============================================

The 481 failing ends sit in lane 6 (219), lane 2 (132), lanes 0, 1 and 4 (about 28 each) and the
hub (39). A typical one launches from a free register of lane 6 behind eight buffers and captures
in the same lane behind a clock gate:

.. code-block:: text

    17   15.10   51.01   45.06  372.82 ^ clkbuf_leaf_448_clk/Y (BUFx4f_ASAP7_75t_L)
     3    6.57   29.51   57.92  433.35 v g_lane[6].u_lane.stage_2_q[1]$_DFF_P_/QN
     ...
    26   18.42   42.96   32.96 1191.82 ^ clkbuf_leaf_7_g_lane_6__u_lane__02088_/Y

Launch at 373 ps and capture at 288 ps (early derate) put 85 ps of the period into the tree, of which
about 40 ps are real skew and the rest the 1.09 and 0.95 derates on the branches below the split.
The data path itself has 30 cells and would meet with a balanced clock.

A repair of setup on the extracted parasitics of this database (scratch session, then an
incremental route) gained only 9 ps, to -35.3 ps and TNS -5,739 ps, with hold still met, so the
data paths are at their limit and the tree has to change. Two tree variants, same placement:

=====================================  ==========  ==========  ==========
tree                                   SS WNS      SS TNS      hold FF
=====================================  ==========  ==========  ==========
LVT buffers, skew bound 40 ps          -44.7 ps    -6,767 ps   +0.35 ps
SLVT buffers, skew bound 40 ps         -48.5 ps    -3,287 ps   +4.3 ps
=====================================  ==========  ==========  ==========

The SLVT tree is 30 ps shorter but no better at the worst end, and it would add about 2,000 SLVT
cells, so it was not kept.

Cost at 8 threads, from the tree on: tree 1:36 (2.8 GB), global route 1:22 (2.9 GB), detailed route
2:51 (3.7 GB), final report 0:57 (2.4 GB) and GDS merge about 0:30. The GDS is 322 MB.
