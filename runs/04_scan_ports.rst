Run 04: buffers on the scan ports
=================================

In run 03 the stitch joined six of the nine scan_out ports straight to the last flop of their chain, a net
that also fed functional logic, and the scan_in ports straight to the first SCD. The global placement step
had buffered only the ports that had loads or drivers at that time. The stitch now puts a buffer of its own
at each scan port that has none (scan_in_buffer_N, scan_out_buffer_N, placed at the pin and legalized by
detailed placement), so every port that switches has a buffer.

::

   scan_out[6] [('scan_out_buffer_6', 'sky130_fd_sc_hd__buf_4', 'X')]
   scan_in[6] [('scan_in_buffer_6', 'sky130_fd_sc_hd__buf_4', 'A')]

=====================  ============  ============
figure                 run 03        run 04
=====================  ============  ============
WNS clk_core           -5.87 ns      -5.87 ns
TNS clk_core           -2014 ns      -2015 ns
worst hold (slow)      +0.33 ns      +0.46 ns
utilization            52.3%         52.3%
=====================  ============  ============

The floorplan check passed on the legalized database. Not run: clock tree, routing, fast-corner hold.
