Macro clock pins and clock skew
===============================

The first clock tree (placement of 05:00 UTC) had 244 ps of skew on ``clk``, and 47 clock pins over
the 80 ps slew limit. Reading the latest and earliest branches showed that the cause was not gated
against free registers: both had the same mean latency at the slow corner (376 and 386 ps). The
outliers came from our own hook. It hung each SRAM clock pin straight onto the net above the
nearest leaf buffer, and some of those nets took up to four pins of 25 fF each on a small buffer:

.. code-block:: text

     6  112.4  254.8   75.5 1234.5 ^ clkbuf_6_59__f_clk/Y (BUFx6f_ASAP7_75t_L)
               341.3   75.4 1309.9 ^ clkbuf_leaf_430_clk/A (BUFx3_ASAP7_75t_L)
     8    9.3   50.4   59.5 1369.4 ^ clkbuf_leaf_430_clk/Y (BUFx3_ASAP7_75t_L)
                51.6    3.9 1373.2 ^ g_lane[3].u_lane.ingest_column_q[3]$_DFF_P_/CLK

That net fed three lane 3 macros and two leaf buffers 90 um apart, so the registers below it were
clocked at 544 ps against a mean of 386 ps, and the hold repair padded the short paths into them
with chains of ten buffers.

The hooks now take the macro clock pins off the net before the tree builder runs
(``flow/cts_prepare.tcl``), so the builder balances the registers alone and makes no tree for the
macros. Afterwards (``flow/cts.tcl``) each macro gets its own BUFx12f, or BUFx16f for the two pins
of a register file, placed at its clock pins and fed from the same net as the nearest buffer that
drives leaf buffers. The SRAMs are therefore still clocked one stage above the leaves. A first
version placed that buffer beside its sibling, up to 62 um from the pins, and the long output wire
made the macros 40 ps late at the fast corner (906 macro inputs short of hold), so it now stands
at the pins.

With the HB delay cells freed for hold repair as well (the tool's own list of barred cells keeps
every other weak ``xp`` cell out), the same placement gave:

=====================================  ============  ============  ============
after the tree, placement estimates    before        macro fix     HB cells
=====================================  ============  ============  ============
builder's skew on registers            not bounded   30.5 ps       30.5 ps
largest clock slew at SS               342 ps        79.7 ps       79.7 ps
SS setup WNS                           +3.9 ps       +1.1 ps       +14.6 ps
hold buffers                           13,648        7,415         5,679
cells                                  203,644       about 195k    193,954
=====================================  ============  ============  ============

The reported ``clk`` skew is still 169 ps, but that is between a register and the clock pin of a
clock gate, which must be early by the depth of its own subtree. After routing, the register
latencies at SS span 323 to 396 ps. Lanes 2 and 6, whose trunks run round the keep-out, are 15 to
25 ps later than the others, and in each lane the free registers are 5 to 15 ps later than the gated
ones. Those two effects, with the 0.95 and 1.09 derates on some 250 ps of tree below the point
where launch and capture branches part, set the routed setup slack (``first_route.rst``).
