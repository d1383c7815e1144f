Run 11: the fine correlator fenced into channel A (rejected)
===========================================================

To keep the array's nets out of the macro rows, a second fence held the fine correlator's 32,481 cells to
channel A beside the ring strip and to the band of the east column at the channel's height (575,636 um2).

::

   [INFO GPL-1005] Routability final weighted congestion: 2.5926
   wns max -3.50
   FAM 4 -3.50 u_coarse/lane_h_q[*][*] -> u_coarse/flag_history_q[*]
   FAM 7 -2.51 u_fine/g_row[*].u_cell0/sum_re[*] -> u_fine/g_row[*].u_cell0/sum_re[*]

The placer's congestion estimate rose from 2.20 (run 10) to 2.59, each MAC cell's accumulator was drawn out along
the channel, and the joint estimator, pushed out of the east band, spilled into channel B beside the coarse
lane. Placed WNS fell from -0.25 ns to -3.50 ns. The fence was dropped before the clock tree; the array is
left to the placer, and the ring's fence is made compact instead (run 12).

==========================  ==============  ==============
figure                      run 10          run 11
==========================  ==============  ==============
placed WNS, slow, func      -0.25 ns        -3.50 ns
placed TNS                  -0.78 ns        -47.5 ns
placer congestion estimate  2.20            2.59
channel A density           55.9%           58.8%
east column density         59.1%           56.8%
==========================  ==============  ==============
