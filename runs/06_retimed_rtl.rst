Run 06: placement of the re-timed RTL
=====================================

Runs 03 to 05 showed that most failing paths were stage depth in the RTL: the sample ring's count and
held test behind every reader, the fine correlator's stale check, magnitude and peak search, the coarse
lane's product behind the SRAM output, and the joint estimator's pair test, divider and absolute values.
Each unit was re-timed in commits 5ce8159, 9a3755a, 13585a1 and 5135c5e (two stages where one held a long add or compare,
registered operands for the multiplies, the ring's one access a cycle), and the design was placed again
with the mapping of run 05c and the flow of run 04, at commit 8f41bc0.

::

   [INFO FLW-0910] Cells 797190 um2, free core 1811794 um2, macros 2467020 um2.
   [INFO FLW-0911] Core 2616.94 x 1637.44 um (4.285 mm2), die 0 0 2627.980 1648.480.
   [INFO FLW-0922] Channel A 280.16 um, channel B 104.94 um, east column 517.04 um, pocket 720.36 um wide.
   tns max -111.48
   wns max -4.80
   worst slack min 0.37
   u_joint/abs_im[36]$_SDFFE_PP0P_/D   -4.80   numerator[1] -> or4 x 8 (borrow of a 37-bit negate)
   u_flag/dot_low[12]$_DFF_P_/D        -4.32   previous_q[1] -> 18 cells (level product and add)
   FLOORPLAN PASS: 0 failed

Synthesis gave 78,203 cells, 7,200 more than run 05c, because the re-timed joint estimator runs eight
lanes instead of four (29,495 cells in u_joint, 25,832 in u_fine with its eight MAC cells, 9,661 in u_flag,
5,785 in u_coarse, 4,523 in u_ring, and 2,900 in the rest).

==========================  ==============  ==============
figure                      run 05c         run 06
==========================  ==============  ==============
cells after synthesis       71,019          78,203
WNS clk_core, func          -4.64 ns        -4.80 ns
TNS clk_core, func          -596 ns         -111 ns
failing paths listed        400 and more    18
worst hold (slow)           +0.37 ns        +0.37 ns
channel A density           not measured    55.6%
channel B density           not measured    43.9%
east column density         not measured    60.5%
pocket density              not measured    37.3%
==========================  ==============  ==============

TNS fell by a factor of five and only two paths remain. Both are ripple chains that synthesis built where
the RTL asks for a negate or an add in one stage: the joint estimator takes the absolute value of a 37-bit
numerator (a borrow through every bit) and the flag search adds a level product into its dot product. The
fix is again in the RTL: carry the sign and add the one of the two's complement in the next stage's adder,
and split the dot product's add. The placed design misses the target of 5% of the period (-0.625 ns) by
4.2 ns on these two paths.

The placement picture (runs/placement.png, units coloured: fine correlator red, joint estimator blue,
flag search green, coarse lane orange, sample ring purple, macros grey) shows one floorplan fault: the
sample ring's logic (its per-stream counts and access stage) went to the north-east corner, next to the
flag search and fine correlator that read its counts, and not into channel A beside the ring macros. Its
paths meet timing here, but every ring access now crosses the die. The next floorplan fences the ring's
logic into channel A.

Not checked in this run: clock tree, routing, hold at the fast corner, shift mode.
