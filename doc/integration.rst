=================
Integration notes
=================

The AIS burst detector is hardened as one flat block in sky130hd. It sits between the channelizer, whose beam
mux is across the die, and the demodulator, which is adjacent. The block uses met1 to met4 and leaves met5 to
the chip. These notes give what the chip needs to place, power, route over and time the block.

The figures below that come from a layout are from run 48 unless they name another run: ``make signoff`` from a
clean checkout of commit ``ae69a5b`` with an empty build folder, with the ECO stage left out (``ECO=0``). That
route is not clean (297 router violations in sign-off's count, over a global route that overflows by 834), so
its timing and IR figures describe that database and not a sign-off result, and they will move when the views
are built again. Macro positions and rows are the same as in run 38.

Outline and origin
==================

The block is a rectangle at 1.6:1, sized from the synthesized cell area (the derivation is in the
specification, Floorplan and clocking). Its origin is the lower-left die corner, and every position in these
notes and in the views counts from there.

.. list-table::
   :header-rows: 1

   * - item
     - run 48 (frozen RTL)
   * - die
     - 2512.06 x 1575.04 um (3.957 mm2)
   * - core
     - 2501.02 x 1561.28 um, from (5.52, 8.16) um
   * - macro rows (y)
     - south 8.16 to 424.70 um, middle 658.62 to 1075.16 um (set back 52.13 um from the west core edge by the
       west passage), north from 1152.90 um (``queue`` from 1171.94 um)
   * - channel A, channel B (y)
     - 424.70 to 658.62 um, 1075.16 to 1152.90 um

The block has no pins on the north edge, because the north macro row is flush with it.

Pins and their order
====================

Signal pins are on the west, east and south edges, on met3 (west and east) and met2 (south). Each pin shape is
1 um deep from the die edge and twice the layer's minimum width across (0.6 um on met3, 0.28 um on met2).

.. list-table::
   :header-rows: 1
   :widths: 10 50 10 30

   * - edge
     - pins
     - count
     - placed
   * - west
     - ``in_valid``, ``in_ready``, ``in_tag[4:0]``, ``in_data[15:0]``
     - 23
     - at the mouth of channel B
   * - west
     - ``in_data[31:16]``
     - 16
     - at the mouth of channel A
   * - east
     - ``desc_valid``, ``desc_ready``, ``desc_data[63:0]``
     - 66
     - in the upper half of the joint estimator's region, below the flag search
   * - south
     - ``clk_core``
     - 1
     - alone, in the gap between ``ring1`` and ``ring2``
   * - south
     - ``rst_core_n``, ``rst_cfg_n``, ``clk_cfg``, the register port (``cfg_*``, 75 pins), ``scan_en``,
       ``test_mode``, ``scan_in[8:0]``, ``scan_out[8:0]``
     - 98
     - under the east column, next to the register file

Along each edge the pins follow the order of the list above, counted from south to north on the west and east
edges and from west to east on the south edge. A bus runs from its highest bit to bit 0 in that direction.

The pin order file (``ais_detector_pins.txt`` among the views) gives every signal pin with its edge, its rank
along the edge, its layer and the position of its centre along the edge in um. It is written from the final
database by ``scripts/handoff_pins.py`` and checked against the LEF's pins, so the chip should take positions
from it and not from these notes. On run 38 the pins of one group are 2.04 to 3.40 um apart on met3 and from
0.92 um apart on met2, not the even four tracks that the floorplan script asks for. The cause has not been
traced, and the file holds the positions as placed.

Clock pins
==========

``clk_core`` (80 MHz) and ``clk_cfg`` (25 MHz) are asynchronous to each other and enter on met2 at the south
edge. ``clk_core`` sits in the gap between ``ring1`` and ``ring2`` (x = 1411.97 um on run 48), under its trunk
up that gap, and ``clk_cfg`` sits in the south group (x = 2247.79 um on run 48).

The block crosses between the clocks only in its register bridge, where every crossing path is bounded by a
``set_max_delay`` of 10 ns and the hold check is cut. The chip needs no constraint of its own between the two
clocks inside the block. In scan shift mode both clocks run at 20 MHz and are timed apart.

The timing models count from the clock pins, so they include the insertion delay of the block's tree. On run 48
sign-off reads the mean clock arrival at the port registers as follows (the port-skew items of its report):

.. list-table::
   :header-rows: 1

   * - clock
     - slow
     - fast
   * - ``clk_core``
     - 5.62 ns
     - 2.02 ns
   * - ``clk_cfg``
     - 0.74 ns
     - 0.29 ns

Port budgets
============

The block's sign-off times each functional port against a budget, counted from the mean clock arrival at the
block's port registers. The chip must deliver inputs and take outputs within the budget.

.. list-table::
   :header-rows: 1
   :widths: 20 15 25 40

   * - port
     - clock
     - input and output delay
     - note
   * - intake (``in_*``)
     - ``clk_core``
     - 8.1 ns
     - every input goes straight into a flop, ``in_ready`` comes from a flop
   * - descriptor (``desc_*``)
     - ``clk_core``
     - 5.0 ns
     - ``desc_valid`` and ``desc_data`` come from flops, ``desc_ready`` drives a load enable
   * - register (``cfg_*``)
     - ``clk_cfg``
     - 18 ns
     - ``cfg_ack`` and ``cfg_rdata`` come from flops

Each input is driven by a ``sky130_fd_sc_hd__buf_4`` and each output loads 10 fF in the block's constraints.
The handshakes and the register map are in the interface specification.

Timing models against the block
-------------------------------

``make liberty-compare`` sets the port arcs of each corner's model beside OpenSTA on the routed database. It
times the model itself under a top level, as the chip will ("in context"), and the database with the corner's
sign-off SPEF, with and without the block's derates, both with the same drivers, loads and clocks and without
uncertainty. The models are written from sign-off's SPEF of their corner and the functional mode's constraints,
without the constraints' driving cell at the inputs (``make timing-models``). For one pin of each group, rising
data, run 48 gives (ns; the whole table is in ``runs/excerpts/48_liberty_compare.txt``):

.. list-table::
   :header-rows: 1

   * - pin
     - arc
     - slow, model in context
     - slow, block derated
     - fast, model in context
     - fast, block derated
   * - ``in_data[0]``
     - setup
     - -3.711
     - -3.670
     - -1.502
     - -1.438
   * - ``in_data[0]``
     - hold
     - 4.045
     - 4.579
     - 1.603
     - 1.750
   * - ``desc_ready``
     - setup
     - -1.336
     - -1.147
     - -0.695
     - -0.581
   * - ``desc_ready``
     - hold
     - 3.343
     - 3.918
     - 1.357
     - 1.515
   * - ``cfg_wdata[0]``
     - setup
     - 0.706
     - 0.837
     - 0.155
     - 0.191
   * - ``cfg_wdata[0]``
     - hold
     - -0.655
     - -0.627
     - -0.141
     - -0.119
   * - ``in_ready``
     - max delay
     - 6.702
     - 7.271
     - 2.470
     - 2.619
   * - ``in_ready``
     - min delay
     - 6.702
     - 6.578
     - 2.470
     - 2.370
   * - ``desc_data[0]``
     - max delay
     - 6.600
     - 7.107
     - 2.425
     - 2.546
   * - ``desc_data[0]``
     - min delay
     - 6.600
     - 6.430
     - 2.425
     - 2.303
   * - ``cfg_rdata[0]``
     - max delay
     - 2.181
     - 2.225
     - 0.784
     - 0.783
   * - ``cfg_rdata[0]``
     - min delay
     - 2.181
     - 2.013
     - 0.784
     - 0.708

What the comparison shows:

- ``write_timing_model`` leaves out ``set_timing_derate``, so the models carry none of the block's 5% derate. The
  setup requirements come within 0.07 ns of the derated block at both corners for ``in_data[0]``, but the
  ``clk_core`` hold requirements are 0.53 to 0.58 ns lower in the model at the slow corner (0.15 to 0.16 ns at the
  fast one), and the maximum output delays 0.51 to 0.58 ns lower (0.12 to 0.16 ns fast): the derate on the
  block's 5.6 ns clock insertion. The chip must apply its own derate to the models, at least the block's 5% on
  cell and net delay.
- Without the driving cell (run 38's models had it), the ``clk_core`` arcs no longer carry a second clock
  driver: run 38's setup requirement at ``in_data[0]`` was 1.17 ns below the block's, run 48's is within
  0.07 ns of it.
- Each output has a single delay table, which serves as both its minimum and its maximum delay, so the minimum
  output delays are up to 0.18 ns higher in the model than in the block.

Resets
======

Both resets are active low, asserted asynchronously and released inside the block through a two-flop
synchronizer on their own clock. Either may be asserted alone, and the chip may drive them from any clock or
none. The path from each reset pin to its flops is bounded at 10 ns inside the block. With ``test_mode`` high
the resets bypass the synchronizers.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - reset
     - effect
   * - ``rst_core_n``
     - Clears the data path and the registers, then the block sweeps its coarse state for 512 ``clk_core``
       cycles. ``in_ready`` and ``desc_valid`` stay low until the sweep has ended, and a descriptor waiting in
       the output register is lost. Register requests wait (``cfg_ack`` low) and are served after the sweep.
   * - ``rst_cfg_n``
     - Clears only the register port bridge. ``cfg_rdata`` reads 0 until the next acknowledge, and a request held
       across the reset is served once after the release.

Power
=====

The block grid consists of met1 follow-pin rails and met4 straps, and the met4 straps are the block's power pins
(``VDD`` and ``VSS``). The straps are 1.6 um wide, alternate between the nets every 29.44 um and sit midway
between two reserved tracks. Over the macros they stop, and every SRAM's power ring is joined to the grid by met4
straps that reach over its port-0 edge.

The chip's met5 straps run horizontally across the block and drop vias onto the met4 straps of their net. Channel
B is less than 100 um tall and its straps are cut by the macros above and below, so a met5 pitch alone does not
ensure that each channel is fed. We therefore fix the met5 positions relative to the block origin:

.. list-table:: Chip met5 straps assumed over the block
   :header-rows: 1

   * - net
     - positions
   * - VDD
     - y = 50 + 100*k um, k = 0, 1, 2, ...
   * - VSS
     - y = 100 + 100*k um, k = 0, 1, 2, ...

The crossings of these straps with the block's met4 straps of the same net are the feed points of the block's
IR-drop sign-off, so the signed-off result holds for the chip only if its met5 lies at these positions. On the
floorplan of run 38 channel A is crossed by VDD at 450, 550 and 650 um and by VSS at 500 and 600 um, and channel B
by VDD at 1150 um and VSS at 1200 um. ``scripts/power_sources.py`` writes the feed points from the floorplan
database, and a new floorplan must be checked again for a crossing of each net over each channel.

Static IR drop in the block must stay within 3% on each rail, with every SRAM taken at 5 mW. Run 48 gives 0.33%
(5.85 mV) on VDD and 0.53% (9.5 mV) on VSS, an estimate because of the SRAM power. That limit covers the block from the feed points down, and the chip's
own drop to the feed points comes out of the chip's share of the supply budget.

Reserved met4 tracks
====================

The chip's sample buses cross the block on met4. Every fourth met4 track outside the macro footprints is a routing
obstruction inside the block and is kept free of signal, clock, power and fill metal. On the sky130hd met4 grid
(pitch 0.92 um, first track at x = 0.46 um) these are the tracks at x = 3.22 + 3.68*k um from the block origin.

On run 38 there are 682 such tracks, with 402,691 um of track outside the macros in 2,300 stretches. The 96
tracks that miss every macro run the full die height. The middle macro row is set back by the west passage, so
no gap between macro columns is open from the south edge to the north edge:

.. list-table::
   :header-rows: 1

   * - where
     - tracks
     - x
   * - west margin
     - 1
     - 3.22 um
   * - east column
     - 95
     - 2163.38 to 2509.30 um

A stretch that meets a macro edge where one of the SRAM's met4 pins stands within 0.3 um of the track ends 2 um
before that edge, since a wire on the track would break spacing with that pin or short to it; the block
reaches the pin in that clearance beside the track (the specification's yield rules). These ends are computed
from the placed macros by ``yield_reserved_spans`` in ``flow/yield_rules.tcl`` and by ``scripts/reserved_tracks.py``
for the checks. A chip bus on such a track ends there too.

The abstract leaves each stretch open from 0.45 um left to 0.45 um right of the track centre, which is one
minimum-width wire (0.3 um) with the minimum spacing (0.3 um) on either side. The chip may route there:

- met4 wires of minimum width, centred on the track, along the open stretch.

It may not place wider wires or vias there. The block's met3 below is obstructed, and the met4 landing of a
via4 is wider than the opening, so buses change layer outside the block. Over the macro footprints the abstract
obstructs met1 to met4 completely.

The abstract shows the tracks open whatever the routed database holds, so the yield-rule report
(``make yield-report``) must show no metal on them before a hand-off. Run 48 has 4 signal shapes on reserved
tracks (0.3 um in all, dirty route), stubs of two ``coarse0`` output pins that run 2.15 um below the macro edge.

Scan
====

The flow stitches nine scan chains, so no chain changes clock. Chain ``i`` runs from ``scan_in[i]`` to
``scan_out[i]``. Chains 0 to 7 shift on ``clk_core`` and chain 8 on ``clk_cfg``. The scan pins are timed in shift
mode with half a period (25 ns at 20 MHz) outside the block. All flops except the first stages of the
synchronizers are on a chain, including the SRAM wrapper registers. The chip drives ``scan_en`` and
``test_mode`` low in the functional mode. In shift mode both are high, every clock gate is open through its test
enable and the resets come straight from the pins.

SRAM models
===========

The SRAM macros come with a typical Liberty model only. Sign-off times them at the slow and fast corners with that
model and derates them by 10%, so every figure on a path through a macro is an estimate. The following rest on
that model:

- the internal timing around the macros, and with it the block's own setup and hold results,
- the block's power (104.1 mW on the bench's workload in run 48, with nine SRAMs at 5 mW each) and the IR drop
  computed from it,
- the clock insertion delay in the timing models, because the SRAM clock pins load the register tree with their
  typical capacitance at both corners.

No port path passes through a macro, since every SRAM input comes from a flop and every SRAM output goes straight
into one. The comparison above finds no SRAM pin on any of its worst paths. The port arcs therefore depend on the
SRAM model only through the loading of the clock tree.

Hand-off views
==============

The views are built into ``build/views`` from the final routed database and are not kept in the repository.
``make views`` runs the flow to its final stage and then builds and checks them, and ``make signoff`` adds the
SPEF.

.. list-table::
   :header-rows: 1
   :widths: 18 27 25 30

   * - view
     - file
     - built by
     - from
   * - abstract
     - ``ais_detector.lef``
     - ``make abstract`` (``flow/abstract.tcl``)
     - ``6_final.odb``
   * - pin order
     - ``ais_detector_pins.txt``
     - ``make pin-order`` (``scripts/handoff_pins.py``)
     - ``6_final.odb``
   * - timing models
     - ``ais_detector_slow.lib``, ``ais_detector_fast.lib``
     - ``make signoff`` (``make timing-models``, ``flow/timing_model.tcl``), one corner a session; ``make views``
       writes first models from the flow's own SPEF, which these replace
     - ``6_final.odb`` with sign-off's SPEF of the corner and ``constraints/func.sdc``, without the driving
       cell at the inputs and without the derates
   * - GDS
     - ``6_final.gds``
     - ``make views`` (copy)
     - the flow's final stage
   * - netlist
     - ``6_final.v``
     - ``make views`` (copy)
     - ``6_final.odb``
   * - constraints
     - ``ais_detector_func.sdc``, ``ais_detector_shift.sdc``
     - ``make signoff`` (``make mode-sdc``, ``flow/mode_sdc.tcl``), one mode a session
     - ``6_final.odb`` with ``constraints/func.sdc`` or ``constraints/shift.sdc`` as sign-off reads them, resolved
       with sign-off's slow and fast SPEF (the port budgets count from the register nearest the mean clock arrival
       at both corners)
   * - parasitics
     - ``ss_100C_1v60.spef``, ``ff_n40C_1v95.spef``, ``tt_025C_1v80.spef``
     - ``make signoff``
     - sign-off's extraction of ``6_final.odb``, one file a corner

The abstract and the pin order are checked when they are built:

- ``make check-abstract`` fails unless every reserved track stretch outside the macros is free of obstruction
  and all the rest of met1 to met4 is obstructed, apart from each pin and its minimum spacing.
- ``make check-pin-order`` fails unless the pin order file lists the LEF's pins, with the same edges, order,
  layers and positions.

``make check-abstract-bad`` and ``make check-pin-order-bad`` plant one fault in a copy (a reserved track
obstructed, two pins exchanged) and must see the check fail. ``make liberty-compare`` prints the timing model
comparison and is a report, not a check. Each target reads ``HANDOFF_ODB``, which is the flow's final database
unless given.

The stock abstract of the flow (``write_abstract_lef -bloat_occupied_layers``) covers met1 to met4 with one
obstruction over the whole die. On run 34 it closed all 709 reserved tracks of that floorplan and covered every pin, and
``flow/abstract.tcl`` replaces it for that reason.
