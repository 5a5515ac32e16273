Hold buffers by class
=====================

The signed layout holds 10,826 hold buffers and signs off with +4.6 ps of hold at FF
(``runs/slew_signoff.rst``). We sorted every one of them by the path it fixes, to see how many come
from the clock tree rather than from the data paths themselves. ``scripts/hold_classes.tcl`` does
the sorting on the routed DEF and the hand-off SPEF and prints the tables below.

Counting the buffers
--------------------

The flow's hold repairs name each buffer they insert ``hold<N>``, and the final netlist has exactly
10,826 instances of that name, the figure of the sign-off record. They are delay cells and small
buffers: 8,089 HB1xp67 (LVT), 1,519 HB2xp67, 812 HB3xp67, 375 HB4xp67, 5 HB1xp67 (SLVT), 25 BUFx2
and one BUFx3. The repair logs of the same build agree: the clock tree stage inserted 269 and then
6,662, the global route stage 3,903, 3 and 10, and every round of the routed repair reported
``No hold violations found``. That is 10,847 inserted, of which 21 are gone from the final netlist.
The netlist has 18,942 HB cells in all. Nearly all of the other 8,116 carry the names that the
setup and slew repairs give (7,025 ``rebuffer``, 759 ``load``, 278 ``input``), and they are not
counted here.

How a buffer is classified
--------------------------

Buffers are grouped into chains: a chain is the tree of hold buffers below a root whose input
comes from outside it, 8,745 chains in all. Each load of a chain that is not a hold buffer is
followed forward along the worst hold slack to its endpoint (a register, SRAM, clock gate or output
port), and the worst hold path from the chain's root to that endpoint gives the startpoint and both
clocks. For 92 endpoints the worst path came another way, and the path through the chain was asked
for instead. A path then takes the first class that fits:

=========================  ==================================================================
class                      rule
=========================  ==================================================================
scan shift                 the endpoint is the SI pin of a scan flop
SRAM inputs                the endpoint is an SRAM pin
SRAM outputs               the startpoint is an SRAM output
input ports                the startpoint is an input port
between lanes              start and end lie in different ``g_lane[N]`` instances
gated and free branches    launch and capture clocks come from different clock gates, or one
                           from a gate and one from the free tree
same branch                anything else
=========================  ==================================================================

The clock of each register is followed back through the tree to its nearest clock gate, or to the
``clk`` port for a free register. A buffer takes the class of the worst path below it. Paths are
timed at FF with the functional constraints and ``scan_en`` free, as the flow's repair times them,
so the scan inputs are checked beside the functional inputs. In this view the worst hold slack is
+3.9 ps, the figure that the timing check gives in the shift mode at FF.

Skew is the capture clock's late arrival less the launch clock's early one, less the credit for
the branch that they share, which is the credit the timer takes (it agreed on all 6,473 paths of a
trial on the clock tree stage's database). For a port the launch side is the registers' mean clock
arrival, which the port budgets count from. "Apart" is the launch clock's delay below the last pin
that the two clocks share. The slack before repair is the slack less the delay of the hold buffers
on the path, so it is an estimate that ignores the load and wire that the buffers changed.

Classes
-------

Medians over the paths, in ps. A path is failing when its slack before repair is negative, and
within the margin when it lies between 0 and the repair's 5 ps. Hold is the endpoint's own hold time.

=========================  =======  =====  =======  ======  =====  =====  =====  ======  =====  =====
class                      buffers  paths  failing  margin  hold   skew   apart  before  after  chain
=========================  =======  =====  =======  ======  =====  =====  =====  ======  =====  =====
scan shift                 7,606    6,178  1,958    2,204   7.5    15.7   71.5   +2.8    19.9   14.6
SRAM inputs                1,008    1,040  436      290     50.0   2.0    59.3   +1.5    27.0   26.0
SRAM outputs               0        0
input ports                527      270    257      11      6.0    14.7          -33.0   27.9   61.4
between lanes              0        0
gated and free branches    1,506    1,318  88       140     6.7    19.9   89.2   +9.7    26.5   14.8
same branch                179      160    27       32      6.8    23.0   89.7   +7.3    22.9   13.2
total                      10,826   8,966
=========================  =======  =====  =======  ======  =====  =====  =====  ======  =====  =====

The register-to-register classes split further by where the two clocks come from:

===============================  =======  =====  =======  =====  =====  ======
class, clocks                    buffers  paths  failing  skew   apart  before
===============================  =======  =====  =======  =====  =====  ======
scan shift, both free            513      435    156      16.5   69.7   +2.7
scan shift, same gate            58       58     0        8.3    31.6   +6.4
scan shift, gate and free        2,297    1,861  674      16.6   86.0   +2.3
scan shift, two gates            4,708    3,809  1,113    15.3   70.4   +3.0
scan shift, from ``scan_in``     30       15     15       14.9          -28.8
gated, gate and free             190      192    23       27.0   105.2  +18.3
gated, two gates                 1,316    1,126  65       19.0   76.2   +9.5
same branch, both free           179      160    27       23.0   89.7   +7.3
===============================  =======  =====  =======  =====  =====  ======

The port paths are 256 from ``cov_data``, one from ``cov_last`` and 13 from the AHB-Lite address
and size. The worst path of each class before repair:

.. code-block:: text

    scan shift     u_scalar.work[25]$_DFF_P_/QN -> u_compressor.u_twiddle_table.twiddle[26]$_DFF_P_/SI,
                   two gates, skew 57.1, slack -41.5 before, 45.4 after
    SRAM inputs    g_lane[4].u_lane.stage_2_q[7]$_DFF_P_/QN -> g_lane[4].u_lane.g_bank[0].u_covariance_0.u_macro/addr_in[7],
                   both free, skew 14.0, slack -30.3 before, 47.3 after
    input ports    cov_data[52] -> u_ingest.skid_data[52]$_DFF_P_/D, from a port, skew 16.1, slack -36.0 before, 24.1 after
    gated and free u_compressor.u_bin_select.insert_bin[1]$_DFF_P_/QN -> u_compressor.u_bin_select.g_entry[0].bin[1]$_DFF_P_/D,
                   gated and free, skew 48.7, slack -27.5 before, 26.5 after
    same branch    u_sequencer.purpose[2]$_DFFE_PP_/QN -> u_sequencer.operation_next[1]$_DFFE_PP_/D,
                   both free, skew 47.5, slack -25.8 before, 35.9 after

Note that most paths would now pass without their buffers: only 2,766 of the 8,966 fail before
repair by this estimate, and another 2,677 sit within the 5 ps margin. The buffers were placed on
placement and global-route estimates, with the slow corner's derates in the constraints (the flow
sets ``SIGNOFF_CORNER=SS``), and later repairs changed the paths around them.

Causes in the clock tree
------------------------

Skew between leaf branches. The three register-to-register classes hold 9,261 buffers, 86% of all.
Every one of their paths runs between registers on different leaf nets. The script also times all
25,745 scan shift pairs, buffered or not:

==================  ======  ========  ===============  ==============  ================  ===============
scan shift pairs    pairs   buffered  skew, buffered   skew, others    apart, buffered   apart, others
==================  ======  ========  ===============  ==============  ================  ===============
same leaf net       10,849  0                          0.6                               1.9
both free           2,434   434       16.5             5.0             69.7              20.8
same gate           1,695   58        8.3              5.3             31.6              22.5
gate and free       3,097   1,860     16.6             8.7             86.0              59.5
two gates           7,654   3,804     15.3             8.0             70.3              39.9
skew below 0        1,140   30        -2.8             -0.3            142.1             1.8
skew 0 to 10 ps     17,629  604       8.7              1.2             44.9              3.9
skew 10 to 20 ps    5,304   3,941     14.7             11.9            68.4              63.1
skew 20 to 30 ps    1,314   1,248     23.0             21.9            92.5              88.4
skew 30 ps and up   358     348       35.0             33.7            127.4             121.3
==================  ======  ========  ===============  ==============  ================  ===============

A shift pair needs a buffer once its skew passes about 10 ps (3% of the pairs under 10 ps have one,
74% of those from 10 to 20 ps and 95% of those from 20 to 30 ps), and the skew grows with the clock
delay that the two flops do not share. The FF constraints derate clock cells by 1.08 late and 0.95
early, so the unshared delay alone gives about 0.137 ps of skew per ps of apart: some 9.8 ps of the
15.7 ps median of the shift class (71.5 ps apart), by this arithmetic. The unshared delay is far more
than a leaf stage (pairs on one leaf net are 1.9 ps apart, pairs behind one gate 22.5 to 31.6 ps),
so the buffered pairs part in the trunk and in the branches from gate to gate. Pairs behind one
gate need a buffer in 3% of cases, free pairs in 18%, pairs behind two gates in 50% and pairs of a
gated and a free register in 60%. The chains are stitched by location, so neighbours in a chain
often hang on different gates. The cause therefore lies where the trunk work is: how high in the
tree a shift pair parts, and how the gated branches are balanced against the free ones.

SRAM clock pins. The 1,008 buffers of the SRAM inputs meet the 50 ps hold of the macros' typical
view, and the median skew on their paths is +2.0 ps: the macros are clocked no earlier than the
registers that feed them, although the specification has them about 35 ps early. At FF the 42 SRAM
clock pins arrive at 158.0 to 195.8 ps early and 184.3 to 228.6 ps late, against a mean of 199.2 ps
at the registers. Counted in cells from the ``clk`` port, 28 SRAM clock pins sit 8 stages down and
14 sit 7, while the ``clk`` registers sit 8 (8,831), 9 (15,559) or 10 (1,275) stages down, gated or
not. The macro's own buffer at its pins (``clkbuf_macro_N``) puts back the stage that hanging it
above the leaves took away, so most macros are level with a third of the registers and one stage
above the rest. The late derate on their unshared branch (59.3 ps apart) takes up what is left.
This cause lies in the clock tree hook that hangs the macros, not in the trunk nets.

Not from the tree. The 527 buffers of the input ports come from the port budget, a minimum input
delay of 0 counted from the registers' mean clock arrival. Their capture registers sit a median
14.7 ps after the mean, within the 30 ps that sign-off allows, and the chains add 61.4 ps. No buffer fixes a
path out of an SRAM or a path between lanes.

Run
---

Layout: ``build/flow/results/final.def``, rebuilt by ``make final FLOW_THREADS=8`` at commit f93b705.
Its MD5, 3d4bec4de4cc25b9b2385a3aa2536ccf, is that of the DEF that signed off. SPEF: the hand-off one
(``VIEW=spef`` of ``scripts/handoff.tcl``), MD5 07832255b8d317d9097f4e1cc902df4c. The script ran in
the router on 4 threads in 28 s, with this command from the project's root (``ROUTER`` is the
router's command in ``tools/tools.mk``):

.. code-block:: text

    PLATFORM_DIR=$FLOW_HOME/platforms/asap7 DEF=build/flow/results/final.def SPEF=FOLDER/vaportrail.spef \
        PROJECT_DIR=$PWD THREADS=4 ROUTER -exit -no_init scripts/hold_classes.tcl

It ends with ``hold classes: 10826 hold buffers in 7 classes``, and it exits 1 when it finds no
hold buffer, when a hold buffer drives nothing or is not a buffer, when a load reaches no endpoint
or its path misses its chain, or when the classes do not add up to the buffer count. On
``tests/cases/trunk_gate_net.def``, which has no hold buffer, it fails as it should:

.. code-block:: text

    FAIL hold classes: no hold buffer (an instance named hold*) in tests/cases/trunk_gate_net.def

Failed or unchecked
-------------------

- The stock OpenROAD build (26Q2) crashed on the script (signal 11 while reading a path's points,
  after the chains were built), so it runs in the router only. The failing case above fails in
  both.
- Only FF in the flow's view with ``scan_en`` free was classified. SS and TT were not run.
- The slack before repair is an estimate, and so is the share of skew that the derates give.
- The 8,116 HB cells that the setup and slew repairs inserted were not traced. Some of them may
  also hold paths apart.
- No change to the clock tree was tried here. The figures above are the starting point for that
  work.
