Run 08: placement of commit 75db7e7 with the sample ring fenced
==============================================================

Commit 75db7e7 shortened the two path families of run 06, and the floorplan now holds the sample ring's
4,894 cells to an exclusive strip along the middle of channel A (``flow/global_place_pre.tcl``), between the
ring macros whose port-0 edges face the channel. The strip was sized at twice the ring's area at the
placement density. Synthesis gave 78,257 cells.

::

   [INFO FLW-0930] Ring fence: 4894 cells, 80493 um2, strip (5.52, 500.86) to (2105.42, 625.98).
   [INFO GPL-1005] Routability final weighted congestion: 1.3383
   tns max -365.05
   wns max -5.04
   u_joint/numerator[37]$_DFF_P_/D   -5.04   partial_carry[4] -> 26 cells, the last ten maj3_1 of about 0.95 ns each
   u_joint/operand_b[22]$_DFF_P_/D   -4.22
   FLOORPLAN PASS: 0 failed

The picture showed the fence working: the ring's logic sits between the ring macros instead of in the
north-east corner. It also showed the ring's cells gathered in the middle 1,100 um of the strip, with both
ends empty and closed to other cells.

The worst path is not in the RTL's structure. The joint estimator's 38-bit carry-save to binary add came out
of ABC as a ripple chain of ``maj3_1`` cells, about 1 ns each at the slow corner. ORFS takes ABC's delay target
from a ``-period`` in the SDC file, and the project's SDC sets the period through a variable, so
``clock_period.txt`` was empty and ABC ran with no target at all. It maps with the typical Liberty, so a target
of 12.5 ns would still have been too loose. ``ABC_CLOCK_PERIOD_IN_PS`` is now 4,800 ps: the slow corner's
11.1 ns of logic a stage over the slow-to-typical ratio of about 1.95, less a sixth for wires.

A trial clock tree on this placement found a second fault. The flow's constraints leave ``scan_en`` and
``test_mode`` free, and repair had built the 12,900-load scan enable as a chain of 28 ``buf_16``, each feeding
the next and about 80 flops (21 ns from the port). Repair after the tree then started on these paths at
-16.6 ns. Sign-off never sees them, because each mode holds ``scan_en`` constant, but the chain is wrong in
silicon too. The constraints now set a fanout limit of 32, so that repair builds trees, and in the flow bound
``scan_en`` and ``test_mode`` to half a shift period. The trial tree was stopped. It did show the SRAM clock
pins joined to their wrappers' leaf nets (61 to 160 um away) as planned.

==========================  ==============  ==============
figure                      run 06          run 08
==========================  ==============  ==============
cells after synthesis       78,203          78,257
WNS clk_core, func          -4.80 ns        -5.04 ns
TNS clk_core, func          -111 ns         -365 ns
utilization after placement not measured    53.7%
channel A density           55.6%           46.8%
channel B density           43.9%           56.0%
east column density         60.5%           62.5%
pocket density              37.3%           47.8%
==========================  ==============  ==============

The next run re-synthesizes with ABC's target, sizes the ring strip at 1.3 times the ring's area, and
carries the fanout limit. Not checked in this run: routing, hold at the fast corner, shift mode.
