Buffers added by placement
==========================

On the RTL of 04:03 UTC placement turned 165,644 synthesized cells into 209,024 placed ones, and
48,207 of the new cells were buffers (the rest are taps and end caps). Sorted by the name that each
step gives its cells, and counted after each stage, they came almost all from one place:

=================================  ==========  ==============================================
cells                              count       added by
=================================  ==========  ==============================================
``rebuffer*``                      42,093      timing-driven global placement (all present
                                               after that stage, before any other repair)
``load_slew*``                     1,843       slew repair after global placement
``input*``, ``output*``            415         port buffers
=================================  ==========  ==============================================

Followed back to the first cell that no step added, the ``rebuffer`` trees sat on the lanes' own
logic (10,100) and their multipliers (12,100), on ``scan_en`` (2,000), the lanes' partial sums to
the hub (1,700), the hub's broadcast (1,400) and the lanes' magnitudes (900). The trial repairs of
timing-driven placement keep their buffers, and the setup repair after legalization does the same
work on real wires, so we turned timing-driven global placement off (``GPL_TIMING_DRIVEN = 0``).

Same netlist, functional mode at SS with the aging derates, ideal clocks:

==================================  ============  ============  =======  ======  =====
global placement                    placed cells  new buffers   WNS ps   TNS ps  SLVT
==================================  ============  ============  =======  ======  =====
timing-driven                       209,024       48,207        +40.1    0       21.4%
not timing-driven                   183,036       13,648        +31.3    0       not counted
==================================  ============  ============  =======  ======  =====

Without it, placement adds 13,227 slew buffers and 421 port buffers. Their largest families are
``scan_en`` (1,760), the hub's broadcast to the eight lanes (1,120), the lanes' partial sums
(950) and magnitudes (520) on their way to the hub, the clk reset synchronizer's output (310), and
the covariance buffers' read data (490). These are long or wide nets across the die; a register
stage or a narrower broadcast in the RTL would remove most of the hub's and lanes' share.

Unchecked: one placement draw each; the 9 ps of WNS given up may partly be the draw.
