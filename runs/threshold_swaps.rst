Threshold swaps in the placement's repair
=========================================

The setup repair after legalization may swap cells to SLVT, and on the RTL of 04:45 UTC it left
30.7% of the placed cells in SLVT, against the specification's limit of 32%. We tried the same
repair without threshold swaps on the same netlist (156,486 synthesized cells, 18.1% SLVT):

=======================  ============  ======  ======  ===========
setup repair             placed cells  WNS ps  TNS ps  SLVT placed
=======================  ============  ======  ======  ===========
with threshold swaps     186,956       +32.7   0       30.7%
without                  190,888       +13.4   0       14.2%
=======================  ============  ======  ======  ===========

Both meet the clock at placement. Without swaps the repair buffers and sizes instead, for 3,900
more cells and 19 ps less slack. We kept the swaps at placement, because the clock tree's hold
buffers dilute the share (29.7% placed became 24.1% after the tree on the RTL of 04:36), and the
repairs after the tree already make no swaps. If a later stage brings SLVT near 32%, the placement's
repair is the first place to give it up.

Unchecked: one draw each; the share after routing is not known yet.
