Run 03: high-fanout nets buffered before placement
==================================================

Run 02 spent 41 minutes in repair_design after global placement, and left the scan enable, the core
reset and the flag search's table select as chains of up to 27 buffers. This run builds those nets as
gain buffer trees before global placement (repair_design -pre_placement in PRE_GLOBAL_PLACE_TCL), so
that the placer spreads the buffers with their loads. The netlist, floorplan and constraints are those
of run 02.

::

   [INFO RSZ-0038] Inserted 4018 buffers in 21650 nets.      (before placement, 70 s)
   [INFO RSZ-0038] Inserted 2050 buffers in 1881 nets.       (after placement)
   3_4_place_resized.log:Elapsed time: 21:49.74
   [INFO FLW-0012] Placement violations .

The u_joint path from the flag search's state, which had 17 buffers of its 44 stages on the select net,
now meets timing. What remains is logic depth in and through the sample ring (flow notes, placed timing).

=====================  ============  ============
figure                 run 02        run 03
=====================  ============  ============
WNS clk_core           -7.10 ns      -5.87 ns
TNS clk_core           -2517 ns      -2014 ns
worst hold (slow)      +0.29 ns      +0.33 ns
failing endpoints      1,042         802
resize step            41.5 min      21.8 min
channel A density      45.2%         49.4%
channel B density      54.1%         49.0%
east column density    60.1%         60.9%
pocket density         56.7%         38.8%
=====================  ============  ============

The floorplan check passed on the legalized database (macros, pins, reserved tracks, supply straps off the
reserved tracks, nine chains of 1,338 and 77 flops, every SCE on scan_en, no synchronizer first stage in a
chain), and the early sign-off on the globally placed database gave SIGNOFF PARTIAL with lock, placement
(taps), exceptions, constrained and sdc passing. Not run: clock tree, routing, fast-corner hold, IR drop.
