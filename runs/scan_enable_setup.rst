Scan enable setup in the layout's constraints
=============================================

The layout times the functional mode with ``scan_en`` free, so that the shift paths through the
scan inputs get their hold repair. That also gave ``scan_en`` a setup check at the functional
period, from a quarter of the period at the pin to the enable pins of 26,000 scan flops and every
clock gate. No mode asks for that: the functional mode holds ``scan_en`` low, and shift times it
against the 10 ns test clock.

It mattered more than its size suggests. The setup repair after placement works from the worst
ends, and the worst ends were the scan enable pins at the far end of a buffer tree 20 levels deep:
its table started at -298.9 ps on a lane flop's scan enable and finished at -243.8 ps on the same
kind of pin, with 24,251 ends still failing (the lines are in ``tools/logs.rst``).

It could not mend those, so it stopped with most of the real paths untouched. The layout's
constraints now drop the setup of paths from ``scan_en`` and keep their hold; sign-off's modes are
unchanged.

Same netlist (RTL of 03:37 UTC), functional mode at SS with the aging derates and ideal clocks,
after the setup repair:

==============================  =======  ==========  =============  ===========
layout constraints              WNS ps   TNS ps      failing ends   SLVT placed
==============================  =======  ==========  =============  ===========
scan_en setup at 904 ps         -166.6   -102,179    3,387          13.7%
scan_en setup left out          +39.3    0           0              not counted
==============================  =======  ==========  =============  ===========

The next run on the RTL of 03:45 gave the same: WNS +39.9 ps, TNS 0, 207,717 placed cells at 67.4%
utilization and 24.2% SLVT. Worst path: a lane multiplier's first stage,
``g_lane[1].u_lane.real_3_q`` to ``u_multiplier_2.partial_high[24]``, 28 cells, 815 ps.

Unchecked: the clock tree is not built, so skew, hold and the port budgets against the mean clock
arrival are still to come; the scan enable tree's own delay is judged only in shift, at 10 ns.
