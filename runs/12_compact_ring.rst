Run 12: the ring's logic in a compact block, first congestion map
=================================================================

The netlist of run 10 (104,775 cells) was placed with the ring's cells fenced to a block in the middle of
channel A, between ``ring1`` and ``ring4`` and over the channel's full height (641 x 288 um, 30% over the
ring's area at the placement density), instead of the strip along the whole channel. It was then taken
through the clock tree and global routing, with the lighter layer adjustments of 0.25, 0.2, 0.1 and 0.1 on
met1 to met4 and the overflow kept (``-allow_congestion``, ten extra iterations).

::

   [INFO FLW-0930] Fence ring_fence: 9959 cells in 1 boxes of 184617 um2.
   [INFO GPL-1005] Routability final weighted congestion: 1.6356
   tns max -14.12
   wns max -1.72
   FAM 6 -1.72 u_joint/c2_im[*] -> u_joint/abs_im[*]
   [clock tree, repair with both corners loaded]
       final |  ... |    0.080 |  ...  u_joint/magnitude[0]
   [INFO RSZ-0032] Inserted 1062 hold buffers.
   [global route]
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            349454        354004          101.30%            12 /  2 / 71324
   met2            420104        385682           91.81%             2 / 18 / 58657
   met3            331425        260924           78.73%             7 /  2 / 20926
   met4            151784         82798           54.55%             1 /  7 / 10093
   Total          1252767       1083408           86.48%            22 / 29 / 161000
   [INFO GRT-0018] Total wirelength: 10172111 um
   [WARNING GRT-0115] Global routing finished with congestion.

The placer's congestion estimate fell from 2.20 to 1.64, and repair after the tree met setup in the flow's
estimate. Global routing did not converge: the demand is 86% of the capacity that the adjustments leave,
and met1 alone is over 100%. The congestion map (``runs/congestion.png``, the 20,000 worst gcells shaded
by overflow) shows two centres. One is the compact ring block, whose 32-way count and sample selects fan in
from every stream. The other is the west edge of the east column at channel A's height, where the fine
correlator's rows in channel A, the flag search and the joint estimator meet. Around both, nets climb over
the macro rows, where no track is free. The columns of the left-edge port-0 pins of the west macros show
as short vertical runs.

Detailed routing was not started, because the global route overflows. The causes point at the design more
than at the settings: 104,775 cells with 111,940 nets against the plan's 38,000 cells, in channels that
lose a quarter of met4 and have no met5, and the ring's all-to-all selects.

==========================  ==============  ==============  ==============
figure                      run 09          run 10          run 12
==========================  ==============  ==============  ==============
cells after synthesis       78,257          104,775         104,775
ring fence                  strip, 2.1 mm   strip, 2.1 mm   block, 641 um
placer congestion estimate  1.34 (run 08)   2.20            1.64
placed WNS, slow, func      -5.76 ns        -0.25 ns        -1.72 ns
setup after tree (flow)     -1.14 ns        +0.098 ns       +0.080 ns
hold buffers                429             610             1,062
layer adjustments met1-4    .45/.35/.15/.15 .25/.2/.1/.1    .25/.2/.1/.1
routing demand / capacity   90.7%           not finished    86.5%
global-route overflow       141,011         not finished    161,000
==========================  ==============  ==============  ==============

Not run: detailed routing, antenna repair, fill, GDS and every sign-off check that needs them.
