=================
Integration notes
=================

The AIS burst detector is hardened as one flat block in sky130hd. It sits between the channelizer, whose beam
mux is across the die, and the demodulator, which is adjacent. The outline is a 1.6:1 rectangle whose size
follows from the trial synthesis (the derivation is in the specification, Floorplan and clocking). These
notes give what the chip needs to place, power, route around and time the block.

Pins and sides
==============

.. list-table::
   :header-rows: 1
   :widths: 12 48 10 30

   * - edge
     - pins
     - count
     - placed
   * - west
     - ``in_valid``, ``in_ready``, ``in_tag[4:0]``, ``in_data[15:0]``
     - 23
     - at the west mouth of channel B, where the coarse lane takes the first sample of each beat
   * - west
     - ``in_data[31:16]``
     - 16
     - at the west mouth of channel A, where only the ring takes the second sample
   * - east
     - ``desc_valid``, ``desc_ready``, ``desc_data[63:0]``
     - 66
     - centred on the full height of the east edge, beside the east column
   * - south
     - ``clk_core``
     - 1
     - alone, in the middle of the gap between ``ring1`` and ``ring2`` (x about 1409.7 um), under the clock
       trunk
   * - south
     - ``rst_core_n``, ``rst_cfg_n``, ``clk_cfg``, the register port (``cfg_*``, 75 pins) and the test pins
       (``scan_en``, ``test_mode``, ``scan_in[8:0]``, ``scan_out[8:0]``)
     - 98
     - under the east column, next to the register file

The north edge carries no pins, because the north macro row is flush with it. The floorplan script places each
group of pins centred in its span, four routing tracks apart. West and east pins are on met3 (2.72 um apart) and
south pins on met2 (1.84 um apart).

The pin order is the floorplan script's, and the order it writes for all three edges is part of the hand-off.
Along each span the pins follow the lists below, from south to north on the west and east edges and from west
to east on the south edge. A bus runs from its highest bit to bit 0 in that direction, so bit 0 is its
northernmost or easternmost pin.

* West, channel B mouth: ``in_valid``, ``in_ready``, ``in_tag[4]`` .. ``in_tag[0]``, ``in_data[15]`` ..
  ``in_data[0]``.
* West, channel A mouth: ``in_data[31]`` .. ``in_data[16]``.
* East: ``desc_valid``, ``desc_ready``, ``desc_data[63]`` .. ``desc_data[0]``.
* South, gap between ``ring1`` and ``ring2``: ``clk_core``.
* South, under the east column: ``rst_core_n``, ``rst_cfg_n``, ``clk_cfg``, ``cfg_req``, ``cfg_we``,
  ``cfg_addr[7]`` .. ``cfg_addr[0]``, ``cfg_wdata[31]`` .. ``cfg_wdata[0]``, ``cfg_ack``, ``cfg_rdata[31]`` ..
  ``cfg_rdata[0]``, ``scan_en``, ``test_mode``, ``scan_in[8]`` .. ``scan_in[0]``, ``scan_out[8]`` ..
  ``scan_out[0]``.

The functional ports are timed against these budgets, counted from the mean
clock arrival at the block's port registers:

.. list-table::
   :header-rows: 1
   :widths: 25 20 20 35

   * - port
     - clock
     - input and output delay
     - note
   * - intake
     - ``clk_core``
     - 8.1 ns
     - every input goes straight into a flop, ``in_ready`` comes from a flop
   * - descriptor
     - ``clk_core``
     - 5.0 ns
     - ``desc_valid`` and ``desc_data`` come from flops, ``desc_ready`` drives a load enable
   * - register
     - ``clk_cfg``
     - 18 ns
     - ``cfg_ack`` and ``cfg_rdata`` come from flops

The handshakes and the register map are in the interface specification.

Clocks and resets
=================

``clk_core`` (80 MHz) and ``clk_cfg`` (25 MHz) are asynchronous to each other and are defined on the ports of the
same names. The block crosses between them only through its register bridge, where each crossing path is bounded by
a ``set_max_delay`` of 10 ns (within one ``clk_core`` period) and the hold check is cut. The chip needs no
constraint of its own between the two clocks inside the block. In scan shift mode both clocks run at 20 MHz and are
timed apart.

``clk_core`` enters at the middle of the south edge so that its trunks up the gap between ``ring1`` and ``ring2``
and along channels A and B stay short. Clock wiring above the leaf nets runs on met3 and met4. Because the port
budgets count from the mean clock arrival at the port registers, the block's insertion delay cancels against the
chip's clock, and what the chip sees is the skew among the port registers, which block sign-off checks.

``rst_core_n`` and ``rst_cfg_n`` are active low, asserted asynchronously and released inside the block through a
two-flop synchronizer on their own clocks. Either may be asserted alone. The path from each reset pin to the flops
is bounded at 10 ns inside the block, and the chip may drive the pins from any clock or none. A core reset clears
the data path and the registers and makes the block sweep its coarse state for 512 cycles, during which no port
accepts a transfer. A cfg reset clears only the register port bridge. With ``test_mode`` high the resets bypass the
synchronizers.

Power
=====

The block grid consists of met1 follow-pin rails and met4 straps, and the met4 straps are the block's power pins
(VDD and VSS). The block has no met5. The chip's met5 straps run horizontally across the block and drop vias onto
the met4 straps of their net. Every SRAM's power ring is joined to the grid by met4 straps that reach over its
port-0 edge onto the ring's met3 segments.

The plan assumed a chip met5 pair every 100 um. A pitch alone can leave channel B, which is less than 100 um tall
(76 um in the plan) and whose met4 straps are cut by the macros above and below, without a crossing of each net. We
therefore fix the met5 positions absolutely, relative to the block origin, with at least one VDD and one VSS strap
crossing channel A and channel B each. The crossings of those straps with the block's met4 straps of the same net
are exactly the feed points given to the block's IR-drop sign-off, so the signed-off result holds for the chip only
if the chip's met5 lies at those positions.

.. list-table:: Chip met5 straps assumed over the block (y from the lower-left die corner)
   :header-rows: 1

   * - net
     - positions
   * - VDD
     - y = 50 + 100*k um, k = 0, 1, 2, ...
   * - VSS
     - y = 100 + 100*k um, k = 0, 1, 2, ...

With the floorplan of runs 02 and 03 (channel A from y = 424.70 to 693.98 um, channel B from y = 1110.52 to
1210.02 um) channel A is crossed by VDD at 450, 550 and 650 um and by VSS at 500 and 600 um, and channel B by VDD
at 1150 um and VSS at 1200 um. The feed points are written from the floorplan database by
``scripts/power_sources.py``, so they follow the floorplan when it moves, and a new floorplan must be checked again
for a crossing of each channel.

Static IR drop in the block must stay within 3% on each rail, with every SRAM taken at 5 mW. That limit covers the
block from the feed points down. The chip's own drop to the feed points adds to it and must come out of the chip's
share of its supply budget.

Reserved met4 tracks
====================

The chip's sample buses cross the block on met4. Every fourth met4 track outside the macro footprints is blocked
by a routing obstruction and kept free of signal, clock and power metal. On the sky130hd met4 track grid (pitch
0.92 um, first track at x = 0.46 um) these are the tracks at x = 3.22 + 3.68*k um from the block origin. The
block's met4 power straps (1.6 um wide, VDD and VSS alternating every 29.44 um) sit midway between two reserved
tracks, so they keep clear of them. The routed database's report gives the occupancy of these
tracks, which must be zero, and the abstract must leave them free of obstruction so that the chip router can use
them. Over the macros the chip sees the macros' own obstructions.

Scan
====

The flow stitches nine scan chains, so no chain changes clock. Chain ``i`` runs from ``scan_in[i]`` to
``scan_out[i]``. Chains 0 to 7 shift on ``clk_core`` and chain 8 on ``clk_cfg``. The scan pins are timed in shift
mode with half a period (25 ns at 20 MHz) outside the block, and the scan definition written with the netlist gives
each chain's length and order. All flops except the first stages of the synchronizers are on a
chain, and the SRAM wrapper registers are included. The chip drives ``scan_en`` and ``test_mode`` low in the
functional mode. In shift mode both are high, every clock gate is open through its test enable, and the resets
come straight from the pins.

Hand-off views
==============

The hand-off views are built by make from the final routed database:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - view
     - content
   * - GDS
     - the routed layout with the SRAM macros
   * - LEF
     - the abstract: outline, pins, met4 power pins and obstructions, with the reserved met4 tracks left open
   * - Liberty
     - the timing model of the block at its ports, for the sign-off corners
   * - netlist
     - the final Verilog netlist with the scan chains stitched
   * - SPEF
     - the extracted parasitics of the final netlist
   * - SDC
     - the block's constraints by mode (``func`` and ``shift``)

The SRAM macros come with typical Liberty only. Sign-off times them at the slow and fast corners with that
model and derates their read timing by 10%, so every figure on a path through a macro is an estimate. No port
path passes through a macro, because every SRAM input comes from a flop and every SRAM output goes straight into
one. The port arcs of the block's Liberty model therefore do not depend on the SRAM model, but the internal
timing around the macros and the block's power figures with its 45 mW of SRAM (nine macros at 5 mW) are
estimates.
