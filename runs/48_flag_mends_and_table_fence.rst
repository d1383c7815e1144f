Run 58, trials 78 and 79, run 59: the mended flag search and the last-burst table's fence
========================================================================================

Run 58 was the first layout of the RTL with the later flag-search mends (commit ``77df82b``): a sent burst
supersedes the other entries of its stream, offset +1 is tried early on the candidate's own beat, and the pair
test reaches only 96 samples past the first burst's flag. The flow carried the middle-row crossing fixes of
commit ``bfae1ee`` (buffer trees split at the row, scan chains ordered round it, the narrow ends of the buses
across it in the joint fence). A trial of that flow on the RTL of ``31092e2``, about 180 flag-search cells
lighter, had overflowed the first global route by 991, none of it over ring5 and 48 in the flag fence.

The table's corner
------------------

Run 58's first global route overflowed by 3,033, and three quarters of it lay in the flag fence's north-east
corner (x 2,250 to 2,510 um, y 1,300 to 1,572 um), where the last-burst table gathers around its read select:

.. code-block:: text

   met1            276595        166743           60.28%             6 /  1 / 552
   met2            335505        211821           63.13%             0 /  6 / 1344
   met3            267139        142277           53.26%             6 /  1 / 613
   met4            122350         40427           33.04%             1 /  7 / 524
   Total          1001589        561268           56.04%            13 / 15 / 3033

The congestion report named the table's word nets, the leaf nets of the 32 gated word clocks (each word's 89
flops are spread over the whole corner, since the placer groups them by bit around the select) and the select's
buffer trees in nearly every overflowing tile of the corner. Placement was much the same as in the crossing
trial: the word nets' half-perimeter wire after detailed placement was 62 mm against 56 mm, and the flag
fence held 9,162 cells against 8,978. The corner is marginal, and the extra cells of the mends tipped it. The run
was stopped before its detailed route, and a repeat of its placement and global route gave the same 3,033.

A second site of padding on each table flop (trial 78, commit ``058980d``) made it worse: 5,774, still in the
corner, with 247 mm of word-net wire after the tree. The padding was taken out again.

Trial 79 (commit ``430e60e``) gave the table a fence of its own: its 2,848 word flops, 32 clock gates and the
980 select cells found from them by connectivity, 96,558 um2 in the north part of the flag fence over its whole
width, sized at the plan's 60% (56% in the placer's padded view), with the rest of the search in the south part
along the joint estimator's fence. The first global route overflowed by 957, none of it in the table's area at
any congestion iteration:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - first global route (GRT-0096 total, and the congestion report by region)
     - crossing trial (``bfae1ee``)
     - run 58
     - trial 79
   * - total overflow
     - 991
     - 3,033
     - 957
   * - met1 / met2 / met3 / met4
     - 84 / 531 / 150 / 226
     - 552 / 1,344 / 613 / 524
     - 81 / 564 / 192 / 120
   * - the flag search's area
     - 48
     - 2,045
     - 50
   * - its north-east corner
     -
     - 1,974
     - 0
   * - channel B, west of the flag area
     - 257
     - 283
     - 253
   * - over ring5
     - 0
     - 27
     - 21

The report lists the tiles of the last congestion iteration, so its sums differ from the router's totals. The
50 left in the flag area lie in the first gcell row on the middle row's top edge, in tiles of capacity 0 to 1.
After detailed placement the table's rows hold 48 to 61% of raw cell area (taps left out) in 50 um bins, evenly
spread, and the rest of the search 70% in the placer's padded view. Setup at the tree, from the project's
timing script at the slow corner, is -0.05 ns (TNS -0.09 ns) on two paths outside the flag search, where run
58 read 0.00 ns.

Run 59
------

Run 59 is the RTL of commit ``5279dae`` (the same as trial 79 but for the decision's superseded test, which the
sent-burst rule leaves unreachable) in a clean clone, through ``make signoff`` with the overflowing route taken
on (``ROUTE_OVERFLOW_ACCEPTED=1``, 16 passes of the detailed router), with the stages to the tree on four
threads and the routes on eight, as the Makefile sets them. Its synthesis gives 61,411 cells, the flag search
9,844 (``make cell-count``). The first global route overflowed by 925 (``runs/excerpts/59_congestion.txt``):

.. code-block:: text

   met1            276670        158123           57.15%             1 /  1 / 77
   met2            335959        192702           57.36%             0 /  3 / 524
   met3            267139        135390           50.68%             6 /  1 / 139
   met4            122350         35308           28.86%             1 /  3 / 185
   Total          1002118        521523           52.04%             8 /  8 / 925

By region the congestion report gives 277 in channel B, 45 in the flag search's area (along the middle row's
top edge), 9 over ring5, 8 over ring4 and 306 elsewhere, most of it along the middle row's top edge and the
south row's pin edge, on the tiles next to the macros (``runs/congestion.png``, from this report over the tree's
placement). Nothing is left in the table's area.

The repair at the global route ended with setup at -0.492 ns on 7 endpoints (worst
``u_ring/ring1/write_enable_q``) and hold at +0.101 ns; run 57 read -0.575 ns there. One pass of jumpers left
790 antenna violations (411 jumpers on 367 nets). The detailed router's first four passes went as run 57's:

.. code-block:: text

   run 59: 75449. 47886. 44397. 12999.
   run 57: 80802. 51395. 48490. 13903.

The run was stopped there, in its fifth pass, when this revision was committed, so its route, ECO, GDS and
sign-off are still to come.

What was not done
-----------------

No layout of the mended RTL reached the detailed route's end, the ECO, the GDS or sign-off in this revision, so
the layout figures of the README and ``signoff/pending`` remain run 57's, on the RTL of ``71f7a7b``. Neither the
table fence's setup cost at the tree (-0.05 ns) nor the crossing fixes' effect on the LVS faults at the macros'
edges has been read after routing.
