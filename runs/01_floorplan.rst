Run 01: first floorplan of the full design
==========================================

The first synthesis of the whole RTL gave 123,059 cells and 815,163 um2 of standard cells, three times the
plan's estimate. The die follows from it: the free core is the cell area over 0.44, the macros add
2,467,020 um2, and the core is a 1.6:1 rectangle of 2629.36 x 1642.88 um (die 2640.40 x 1656.64 um).

::

   [INFO FLW-0910] Cells 815167 um2, free core 1852652 um2, macros 2467020 um2.
   [INFO FLW-0911] Core 2629.36 x 1645.60 um (4.327 mm2), die 0 0 2640.400 1656.640.
   [INFO FLW-0922] Channel A 291.04 um, channel B 102.22 um, east column 529.46 um, pocket 732.78 um wide.
   [INFO FLW-0951] Scan: 10439 flops replaced, 4 synchronizer first stages kept.
   [INFO FLW-0901] Reserved tracks: 2333 obstructions on met4.

Two faults showed at this run.

The floorplan's setup repair (sizing only) made no progress on the reset nets, which synthesis leaves
unbuffered, and ran for minutes on 4,862 failing endpoints at a WNS of -6.35 ns. We set
REMOVE_ABC_BUFFERS so that the floorplan only strips synthesis buffers, and repair_design rebuilds the
nets after placement.

The floorplan check found 175 met4 supply shapes on or within 0.3 um of a reserved track. They were not
the planned straps, which sit midway between reserved tracks, but straps that pdngen's channel repair
centred in the 25.3 um gaps between macro columns and in channel B beside the queue. We turned channel
repair off and cut the rows out of the gaps (tapcell halo of half a gap), so the gaps carry routing and
power only, as the plan has them.

The first early sign-off on this database failed only its sdc check: the specification's port entries
cover the functional ports in func mode, and no entry gave a driver and load for the clocks, resets and
test pins, nor any budget in shift mode. One catch-all port entry now covers them.

===========================  =========  =========
item                         before     after
===========================  =========  =========
supply shapes on reserved    175        (next run)
early sign-off, sdc          5 failed   (next run)
===========================  =========  =========
