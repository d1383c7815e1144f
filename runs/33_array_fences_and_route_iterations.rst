Runs 32b and 33a to 33d: where run 32a's overflow lies, array fences, route iterations, wider gaps
==================================================================================================

Run 32a's congestion report lists 16,172 of overflow in 6.9 um cells (the global router's total is
17,832). Sorted by the capacity that the router gives each cell, 12,181 of it lies in cells of zero
capacity, that is over the SRAMs, whose views block met1 to met4 over their whole area. 9,122 of that is
vertical and over the middle row (``ring3``, ``ring4`` and ``ring5``), spread evenly over the macros'
height: nets that cross the row straight over the macros because the two 25 um gaps and the east column
are full. Only 3,991 lies in the channels themselves.

::

   run 32a, overflow by direction and cell capacity (congestion report)
            horizontal, zero capacity     1,926  (1,139 over the middle row)
            horizontal, in the channels   3,479
            vertical, zero capacity      10,255  (9,122 over the middle row)
            vertical, in the channels       512

Counting the nets of run 32a's tree with pins on both sides of the middle row gave 303 that do not reach
the east column: 191 belong to the fine correlator alone (its array rows 2 and 3 lie half in the east half
of channel B, rows 0 and 1 and the correlator's top in channel A), 35 to the coarse lane and 9 to the
intake, at the west end. The two gaps carry about 60 vertical tracks each at the router's adjustments.

Runs 33a to 33c fenced the array rows (18,131 cells, 1.3 times their area over the plan's density, like the
ring and flag fences), on run 32a's netlist and fences, to keep the array on one side of the middle row:

- 33a: all four rows in the east column, directly above the flag fence.
- 33b: all four rows at the east end of channel A.
- 33c: rows 0 and 1 at the east end of channel A, rows 2 and 3 in the east column above the flag fence.

In each, the placer filled the east half of channel B with another unit instead: the joint estimator in
33a and 33c, the correlator's top in 33b. The overflow over the middle row's macros stayed (11,510 to 21,398 in the
reports, against 10,261) and the rest of the core, at 89% in the placer's padded view against 85% in run 32a, overflowed in
the channels as well.

::

   run 33a  [INFO FLW-0930] Fence array_fence: 18131 cells in 1 boxes of 339269 um2.
            [INFO GPL-0019] Utilization:                    89.829 %
            Total          1215669        855111           70.34%            21 / 20 / 46621
   run 33b  Total          1215912        797392           65.58%            19 / 14 / 40257
   run 33c  Total          1215561       1017618           83.72%            27 / 18 / 165077

Run 32b took run 32a's tree through the global route again with 50 extra iterations in place of 10. The
overflow rose to 37,823 and the wirelength to 8.19 m: the later iterations moved nets out of the middle row
(vertical 6,976 there, against 9,122) into the channels and the south row, but did not converge. Ten iterations stay.

==============================  ==========  ==========  ==========  ==========  ==========  ==========
figure                          run 32a     run 32b     run 33a     run 33b     run 33c     run 33d
==============================  ==========  ==========  ==========  ==========  ==========  ==========
array rows                      free        free        east col.   channel A   split       free
middle-row gaps                 25.3 um     25.3 um     25.3 um     25.3 um     25.3 um     59.8 um
extra route iterations          10          50          10          10          10          10
unfenced cells, padded view     85%         85%         89.8%       89.5%       89.4%       85.4%
setup after the tree (flow)     +0.05 ns    +0.05 ns    +0.049 ns   +0.053 ns   +0.007 ns   +0.063 ns
hold buffers after the tree     435         435         377         836         1,557       81
global-route wirelength         7.23 m      8.19 m      8.15 m      7.74 m      9.52 m      7.54 m
demand / capacity               61.8%       67.8%       70.3%       65.6%       83.7%       63.6%
global-route overflow           17,832      37,823      46,621      40,257      165,077     18,735
over the middle row's macros    10,261      10,617      16,091      11,510      21,398      9,909
==============================  ==========  ==========  ==========  ==========  ==========  ==========

Setup and hold figures are the flow's own after its repair at the tree, with placement parasitics and the
typical-only SRAM model (estimates).

Run 33d left the fences of run 32a and widened only the middle row's two gaps, from 25.3 to 59.8 um, with
their rows removed, so that the nets between the channels had three times the tracks across the row. The
middle row then reaches 69 um into the east column. The placer's arrangement stayed that of run 32a, and the
overflow over the middle row's macros fell only from 10,261 to 9,909, while the gaps themselves carried 165
of overflow. The nets that cross over the macros therefore do not lack room in the gaps. The likely cause,
not traced net by net, is that a detour to a gap lies outside the router's search window for most of them,
and that forcing it takes channel tracks that are nearly full already (run 32b). The whole route came to
18,735 at 63.6% of capacity.

::

   run 33d  [INFO FLW-0925] ring4    R0  at (748.42, 691.26) to (1431.52, 1107.80)
            [INFO FLW-0925] ring5    R0  at (1491.32, 691.26) to (2174.42, 1107.80)
            [INFO GPL-0019] Utilization:                    85.413 %
            Total          1219601        775704           63.60%            16 / 14 / 18735

The middle row's crossing is therefore not one unit's, nor a lack of gap width. Channel B is 105 um tall
over 2.1 mm, about twice the area that the coarse lane, the queue and half the intake need at the plan's
density, and whatever fills the rest of it must reach channel A or the east column. Every fence that kept a unit out of it so far (runs 28a,
28d, 28e, 33a to 33c) raised the density elsewhere and the overflow with it. Run 32a stays the best global
route, and since the trials of runs 12 to 33d have not brought the overflow to zero, its tree is taken
through detailed routing, the GDS and the sign-off run with its overflow, so that their failures are known
(run 34).

Run 32c took run 32a's tree through OpenROAD's other global router (``global_route -use_cugr``). It
finished in 30 seconds but left 62,945 nets with overflow and 180,888 of wire overflow, in its own
measure, against FastRoute's 17,832 on the same tree, so FastRoute stays.

::

   run 32c  Nets with overflow: 62945.
            Total wire overflow:   180888
            [INFO GRT-0018] Total wirelength: 7764639 um

Not run: detailed routing of runs 32b, 32c and 33a to 33d. Their global routes were stopped in the repair that
follows the route, once the overflow had been read. The trials' fence and gap scripts were copies of
``flow/`` and are not committed. The congestion split above comes from ``congestion.rpt`` read against the
macro outlines of each run's tree.
