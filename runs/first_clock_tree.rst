First clock tree
================

The placement of 04:36 UTC (176,879 cells, WNS +42.1 ps at placement) went through the clock tree
stage with our own hook after the stock tree builder (``flow/cts.tcl``), timed at both corners from
then on. The builder's own repair is left out. The hook:

* moves the 42 SRAM clock pins to the input net of the nearest leaf buffer that drives registers,
  one stage above the leaves, and removes the 30 leaf buffers that only the SRAMs had used;
* gives the 432 clock nets above the leaf buffers the layers M6 and M7;
* reads the constraints again with the tree built, so the port budgets count from the mean clock
  arrival, and propagates the clocks;
* repairs setup without threshold swaps, then hold with a 5 ps margin, and legalizes again.

The tree took 11 s and the hook 114 s with four threads. Before repair, 239 ends missed setup
(WNS -104.4 ps, the reset synchronizer of the report port's gate), and 5,874 missed hold, mostly
scan inputs by up to 122 ps. After it, with placement parasitics:

============  ===========  =========  ==========
corner        setup WNS    setup TNS  hold WNS
============  ===========  =========  ==========
SS            +0.36 ps     0          +9.77 ps
FF            +248.4 ps    0          +1.01 ps
============  ===========  =========  ==========

It cost cells: the setup repair added 11,600 buffers net (20,514 in, 8,883 out) and the hold repair
14,784, so the design grew to 205,361 cells. SLVT stayed at 24.1%. The clk tree's skew is 188 ps
(setup), from 322 ps at an SRAM output register to 525 ps at a register behind a lane clock gate,
although the builder was given a 40 ps limit (it reports 47 ps kept back for legalizing and
routing). The hold buffers sit mostly on shift paths between neighbouring flops on such unequal
branches.

The RTL of 05:00 UTC gave the same picture: setup WNS +3.9 ps at SS with TNS 0, hold +4.5 ps at
SS and -4.1 ps at FF timed alone, 13,648 hold buffers, 203,644 cells, 28.5% SLVT, and 244 ps of
skew on clk. A second try with the builder's limit at 60 ps and no tree changes in the setup repair
gave 234 ps of skew and as many hold buffers, so the skew comes from the tree's structure.

Open: the skew between gated and free branches, which drives the hold buffers; the trunk share of
clock wire on M6-M7 is not measured until the design is routed; detailed routing was not run.
