Clock-pin slew at TT
====================

The kit's limit on the slew at register clock pins is 60 ps at TT. The whole sign-off run of the
closed layout (flow of commit 86fdc1b) found 57 of 25,758 register clock pins over it, worst
69.8 ps on ``u_hub.group_carry_real[1][3]`` (``runs/closed_signoff.rst``). The constraints hold
clock transitions to 80 ps at SS, which that tree meets (79.8 ps worst at SS), so the SS limit alone
is not tight enough for the TT one.

Cause
-----

55 of the 57 pins hang on one leaf net, ``clknet_leaf_3_u_hub__00637_``: a BUFx16f behind the hub's
group clock gate drives 57 registers spread over 31 x 21 um, and stood at their corner, 35 um from
their centre, with its farthest register 47 um away. The slew at those pins is mostly wire: they
read 76.4 ps at SS and 69.8 ps at TT, where a gate-bound slew falls by far more between the corners.
The other two pins hang on a BUFx6f of lane 6 whose six registers span 39 x 23 um.

Moving that buffer to the centre of its registers does not stay: the legalizer sends a cell that
was only moved back to where it stood, and once it is placed there by hand and held while the
cells under it give way, the setup repair after the tree moves it back again (the repair changes
the clock tree a little for misses under 4% of the period, and puts the buffer where its latency
helps setup). What does split the wide leaf clusters is the tree builder's own limit on the slew at
register pins: with it the builder aims at 4/5 of the limit and makes more, smaller leaves.

The quick look
--------------

``make clock-slew`` (``flow/clock_slew.tcl``) extracts the routed wires with the router's rules and
reads the slew at every register clock pin at TT. On the closed layout it read 58 pins over 60 ps,
worst 71.0 ps on the same pin, against sign-off's 57 and 69.8 ps: about 1 ps above sign-off. The
trials below were judged with it and with the routed repair's own figures; sign-off judges the
layout that was kept.

Trials
------

All from the placement of the frozen netlist, the flow on 8 threads. Setup and hold are the routed
repair's last kept round at SS and FF (its extraction); "limits" counts the pins that the repair
left at or over a slew or load limit; slew is ``make clock-slew`` at TT; trunks is the trunk report.

==========================================  =======  =====  ======  ===============  ======
trial                                       setup    hold   limits  slew at TT       trunks
==========================================  =======  =====  ======  ===============  ======
closed layout (sign-off: +19.1 ps, 0.9 ps)  +10.5    +2.6   0       58 over, 71.0    89.7%
leaf buffers moved to their registers       +19.6    +3.6   0       55 over, 68.4    --
slew limit 70 ps at the registers           -7.7     +4.5   6       none, 56.2       --
  and the setup repair at higher effort     -7.7     +4.5   6       --               --
  and trunks feeding clock gates on M6-M7   -8.2     +2.3   9       --               --
  and useful skew 30 ps for the builder     -8.2     +2.3   9       --               --
trunks feeding clock gates on M6-M7 alone   -15.2    +3.1   7       --               97.2%
slew limit 74 ps and those trunks           +30.5    +1.8   10      101 over, 71.4   97.9%
leaf buffers moved and held, those trunks   +7.1     +2.5   10      58 over, 78.4    --
slew limit 74 ps, leaves held, trunks       +5.7     +2.1   10      none, 57.7       98.1%
  and 7 trunk buffers made BUFx24           +2.9     -44.9  12      --               --
slew limit 74 ps, leaves held               +14.8    +4.1   3       none, 54.2       --
slew limit 72 ps, leaves held (kept)        +20.2    +4.9   0       none, 55.8       see below
==========================================  =======  =====  ======  ===============  ======

Reading them:

- The slew limit at the registers is what clears the pins; moving the leaf buffers by hand alone
  does not (55 and 58 over).
- At 70 ps the tree builder changes the hub's tree so much that its longest path, from
  ``u_hub.pair_maximum`` to ``u_hub.maximum`` (about 780 ps of logic), gets its capture clock 97 ps
  before its launch clock, and the repair stops at -7.7 ps whatever its effort. Asking the builder
  for useful skew changed nothing at all.
- Holding the clock trunks that also feed clock gates to M6-M7 lifts the trunk share to 97-98%
  (see below), but in each of the seven trials with it the routed repair left 7 to 12 pins at or
  over their limits, against 0 to 6 in the trials without it: in one, a trunk net that runs along the keep-out to a BUFx24 reached 140 ps at SS
  against 80 ps, and lane 6's nets 132 ps against 120 ps. Making the drivers of such trunk nets
  BUFx24 at the tree broke hold by 44.9 ps. So the trunk hold is not in the flow.
- The flow keeps the slew limit of 72 ps (aiming at 57.6 ps) with the leaf buffers placed amid
  their registers, the only trial with setup and hold met, no pin left over a limit and no clock
  pin over 60 ps.

Trunks that feed clock gates
----------------------------

The router gives the trunk layers only to clock nets that reach no clock pin of a register or
clock gate. On the closed layout 80 of the 512 trunk nets drive buffers of the tree and also clock
gates, and they carried 1,343 of the 1,698 um of trunk wire off M6-M7 (``runs/routed_closure.rst``
tells of the earlier try that held all 512). Held to M6-M7 with the router's own net setting, these
80 nets bring the share to 97-98% in the trials above, at the cost in slew limits told there.
