Clock-pin slew at TT
====================

The kit's limit on the slew at register clock pins is 60 ps at TT. The whole sign-off run of the
first routed design found 57 of 25,758 register clock pins over it, worst 69.9 ps on
``u_hub.group_carry_real[1][3]`` (``runs/whole_signoff.rst``). The constraints hold clock transitions
to 80 ps at SS, which the tree meets: the worst pin has 79.8 ps at SS after routing, so the SS limit
alone is not tight enough for the TT one. The closed layout keeps the same clock tree, since the
routed-timing repair leaves it alone.

A quick check of our own reads the same pin as the worst one at TT (78.2 ps, 124 pins over 60 ps).
It reads the hand-off SPEF with OpenROAD's timer, so it runs about 8 ps above sign-off.

Two cures were tried from the routed design of commit 86fdc1b. Neither was kept.

==========================================  =========================================================
cure                                        outcome
==========================================  =========================================================
even out the routed tree, aiming at 55 ps   the round for clk came to 75.7 ps at SS, with setup at
at SS, ahead of the routed-timing repair    -29.4 ps and hold at -11.8 ps, and was taken back
leaves of at most 24 sinks within 40 um     the tree's own estimate fell from 135.4 to 62.8 ps, but
(from 64 sinks)                             the first detailed route left 382 violations, setup
                                            ended at -27.9 ps (TNS -3,349 ps) and 2 violations stayed
==========================================  =========================================================

The leaf clusters need room that the rows beside the keep-out lack, as with the setup misses in
``runs/routed_closure.rst``. The next try is to size the leaf buffers up on the few nets that
drive the slow pins, after the tree and before routing, rather than to change every cluster.
