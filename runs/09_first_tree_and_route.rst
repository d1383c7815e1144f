Run 09: first clock tree and global route, and the choice of ABC script
=======================================================================

The netlist of run 08 (ABC's speed script, 78,257 cells) was placed again with the fanout limit and the
ring strip at 1.3 times the ring's area, then taken through the clock tree and global routing. In parallel
the same RTL was synthesized with the other ABC script (``ABC_AREA = 1``, ``map -D 4800``) and placed.

Detailed placement crashed once in its padding check beside the exclusive ring region (DPL, signal 11 in
``checkPadding``). The fence is now removed before legalization (``flow/detail_place_pre.tcl``), when the
ring's cells already sit in the strip.

The clock tree took the nine SRAM clock pins off the net and joined each to its wrapper's leaf net (58 to
256 um away). Repair after the tree, with the SDC read again, brought the slow corner from -5.8 ns to
-1.14 ns and added 429 hold buffers. Timed alone at the slow corner in the functional mode, the tree
database still failed in two units:

::

   FAM 3 -2.28 u_flag/dot_high[*] -> u_flag/z_value[*]
   FAM 6 -2.02 u_flag/z_value[*] -> u_flag/weighted_high[*]
   FAM 2 -1.20 u_joint/partial_carry[*] -> u_joint/numerator[*]
   FAM 15 -1.13 u_joint/scaled_re_carry[*] -> u_joint/operand_a[*]

Each is a short add or a small multiply that the speed script had mapped as a ripple chain. Global routing
then failed with congestion after its 30 extra iterations (37 minutes):

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            239463        251077          104.85%            14 /  2 / 56469
   met2            325001        313536           96.47%             3 / 19 / 43095
   met3            299594        250668           83.67%            11 /  2 / 26886
   met4            152737        106550           69.76%             3 /  9 / 14561
   [ERROR GRT-0116] Global routing finished with congestion.

By region, the overflow sat over the macro rows (about 27,000 of 141,000, gcells with no capacity, crossed by
nets between channel A, channel B and the east column), in channel A (7,400) and in the south of the east
column (6,000). The layer adjustments of 0.45 on met1 and 0.35 on met2 held back half of met1 for pin access.

The synthesis with ``map -D 4800`` gave 102,847 cells and the same area to within 1%. Placed, it failed only in
the ring's 32 per-stream beat counters (-2.33 ns, 370 endpoints): the selected count passed a 32:1
multiplexer and the incrementer and was then sent to every stream's register along the 2.1 mm strip.

==============================  ==================  ==================
figure                          speed script        map -D 4800
==============================  ==================  ==================
cells after synthesis           78,257              102,847
placed WNS, slow, func          -5.76 ns            -2.33 ns
placed TNS                      -380 ns             -520 ns
failing families                joint, flag         ring counters
after the tree and repair       -1.14 ns (flow)     not run
global route                    overflow 141,011    not run
==============================  ==================  ==================

What followed, each in run 10: the ``map -D`` script for synthesis (102,847 cells stay under the size
check's 114,000), a count incrementer in each stream so that no select sits between a count and its update,
and lighter layer adjustments (0.25, 0.2, 0.1, 0.1). Not checked: detailed routing, hold after routing.
