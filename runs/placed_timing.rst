Placed timing as the RTL was reworked
=====================================

Each time the RTL changed, the whole flow ran again from synthesis to placement, and the failing
paths went back to their authors with start and end points. The flow itself stayed the same from
02:45 on: synthesis at SS with the registers kept, the outline at 62%, the central-units fence, the
scan swap and chains, timing-driven placement and the setup repair after legalization. Timing is
the functional mode at SS with the aging derates and 27 ps of uncertainty, on ideal clocks.

===========  ===========  ==========  ===========  ========  ==========
RTL (UTC)    synthesized  placed      synthesis    WNS ps    TNS ps
===========  ===========  ==========  ===========  ========  ==========
02:39        220,436      265,266     -224 ps      -337.0    -831,369
02:58        184,324      233,737     -230 ps      -336.7    -874,565
03:10        184,931      228,355     +5 ps        -238.5    -551,933
03:23        188,886      231,229     +16 ps       -195.2    -414,932
03:45        167,791      207,717     +2 ps        +39.9     0
05:00        155,180      184,777     +2 ps        +30.3     0
===========  ===========  ==========  ===========  ========  ==========

The synthesis column is the synthesis tool's own estimate of the miss. Up to 02:58 the sequencer's twiddle
index missed the clock by over 15%, and synthesis then builds all of the clock's logic for the period
in reach, so every unit came out slow, although each one met the clock when built alone. The
incremental twiddle index of 03:10 removed that, and the lanes gained about 60 ps at once.

From 03:45 on, the layout no longer timed ``scan_en`` at the functional period
(``runs/scan_enable_setup.rst``), and from 05:00 global placement was no longer timing-driven and
synthesis ran at high effort (``runs/placement_buffers.rst``, ``runs/synthesis_effort.rst``).

At 03:23 the worst paths were these:

=============================================  ========  ======  ===================
endpoint                                       slack ps  cells   wire buffering ps
=============================================  ========  ======  ===================
``u_hub.broadcast[11]``                        -195.2    29      211
``u_aligner.x[23]``                            -184.4    32      0
``g_lane[6].u_lane.a_real_3[3]``               -179.1    29      220
``g_lane[5].u_lane.start_real_5[26]``          -177.0    27      140
``g_lane[0].u_lane.g_slot[2].row_value[62]``   -173.0    33      74
``u_hub.group_real[1][40]``                    -167.3    27      230
``u_compressor.code[0]``                       -162.1    30      149
``u_scalar.margin[47]``                        -154.4    32      299
=============================================  ========  ======  ===================

About 24 cells fit a stage at SS with the 1.09 derate, so these paths need another register or
shorter logic. The hub's final sum feeds the broadcast and the scalar unit over 200 to 300 ps of
wire, and a lane's operand select drives many bits through 220 ps of buffering.

The size is still more than twice the plan: the lanes hold 20,000 cells each against 6,500, and a
fifth of a lane is the inverters behind the QN-only flops.

Unchecked: no clock tree, so hold and the port budgets against the mean clock arrival were not
judged. Sign-off's early run passed on the placements of 02:20 and 03:10 (lock, taps, exceptions,
constrained, sdc).
