Run 02: first placement of the full design
==========================================

The floorplan of run 01, with the supply straps moved onto the midpoints between reserved tracks and the
gaps between macro columns left without rows, was placed through detailed placement. Scan flops were in
place before global placement, and the nine chains were stitched by location right after it.

::

   [INFO FLW-0961] Scan chain 0: 1338 flops.
   ...
   [INFO FLW-0961] Scan chain 8: 77 flops.
   [INFO RSZ-0038] Inserted 4992 buffers in 2928 nets.
   3_4_place_resized.log:Elapsed time: 41:32.90
   [WARNING DPL-0011] Padding check failed (2).
   [ERROR DPL-0033] detailed placement checks failed.

Timing-driven global placement was stopped after an hour inside its own repair_design, and the resize step
still took 41 minutes without it. Both spent the time on the nets with 10,000 loads (scan enable, the core
reset after the test_mode mux, and the flag search's table select), which repair_design mends by chains of
buffers: the reset reached its last flop through 27 buffers in 11.7 ns. Run 03 builds these nets as gain
buffer trees before global placement (repair_design -pre_placement, 70 s).

Detailed placement failed its own check on two flops that improve_placement had pushed against their
neighbours, ignoring the per-master padding. We turned improve_placement off (ENABLE_DPO = 0) and the
step then passed with no padding violation.

Timing at the slow corner, functional mode, ideal clocks and placement parasitics:

=====================  ============
figure                 run 02
=====================  ============
WNS clk_core           -7.10 ns
TNS clk_core           -2517 ns
worst hold (slow)      +0.29 ns
failing endpoints      1,042
channel A density      45.2%
channel B density      54.1%
east column density    60.1%
pocket density         56.7%
=====================  ============

The worst paths (u_flag state select into u_joint, the ring's per-stream beat counters, the flag search's
offset, the fine correlator's read reservation) are logic depth and buffer chains on high-fanout selects.
They are listed for the RTL in the flow notes. Not checked in this run: clock tree, routing, hold at the
fast corner.
