Trials 45 to 53: where run 37's overflow lies, the ring's block at the west end, and the middle row crossings
=============================================================================================================

Run 37's global route overflowed by 5,066. We read its congestion report cell by cell (direction, capacity,
usage and the nets listed in each cell) before changing anything. Every trial starts from the tree of commit
``2393bfe`` (the flow of run 37) and runs placement, the tree and the global route at 4 threads, with
``ROUTE_OVERFLOW_ACCEPTED=1 SKIP_INCREMENTAL_REPAIR=1``. The baseline repeated run 37's route exactly
(5,066, wirelength 5,647,960 um).

What the overflow is
--------------------

- Over the SRAMs the capacity is 0 on every layer (``capacity:0 usage:1`` in 908 of the cells over ``ring5``).
  The 2,069 cells of overflow over ``ring5`` come from 56 nets that the router took straight across the middle
  row, each listed in about 60 cells. Among them are 15 of the ring's counts to the coarse lane
  (``coarse_count[*]``), the fine correlator's nets to 273 of its own cells that the placer had put in the strip
  between channel B and the queue's foot (no fence covers it), flag search nets, and four clock nets.
- The 735 cells over ``ring2`` are 5 fine correlator nets, each routed horizontally across the middle of the
  SRAM (y 186 to 235 um): detours out of channel A, whose east end is full. One is a wire buffer at x 1,411 um
  driving a flop at x 2,165 um.
- Channel A's east end (1,433) is real demand. The ring's block stood there between the fine correlator's part
  in channel A and its part in the column: 277 nets joined the fine correlator's cells in the block's span to
  the west and 203 to the east, on top of the ring's own nets.

So the cells of overflow count nets that cross the SRAMs, about 60 each, and the channel's own shortage.

Trials
------

=========  ====================================================================  ==========  =============  ============
trial      change against the baseline                                           overflow    wirelength     setup after
  the tree
=========  ====================================================================  ==========  =============  ============
baseline   run 37's flow                                                         5,066       5.65 m         +0.05 ns
46         50 congestion iterations instead of 10                                6,391       6.19 m
45         the queue's own fence over channel B's part under the queue and the   14,890      6.02 m
           strip below its foot
48         the ring's block at the west end of channel A, fence at 42%          2,420       5.26 m         -0.97 ns
49         the ring's block at the west end, fence at the plan's 60%            2,275       5.29 m         -0.74 ns
50         49 with a buffer in a crossing for each net across the middle row    2,306       5.31 m         -0.71 ns
51         50 with the queue's fence                                             2,257       5.33 m         -0.57 ns
52         50, and the cells over the middle SRAMs first moved to their side     (b)                        -1.88 ns
53         52 with the queue's fence                                             (c)
=========  ====================================================================  ==========  =============  ============

(b) stopped during the tree's repair, which had run for 15 minutes
at -1.88 ns. (c) the tree's repair stopped with RSZ-3009 (``insert_buffer failed on drvr_pin
'u_fine/read_stream[1]$_DFFE_PP_/Q'``, after RSZ-3015 ``no loads specified``): the net's only load was a
crossing buffer held from repair.

- More iterations (46) moved overflow out of channel A (381 left) onto the SRAMs beside it (over ``ring2`` 590 to
  1,542): the router fills the SRAMs' zero capacity rather than leave a channel over its own.
- The queue's fence (45) took the 273 fine correlator cells out of the strip, but they then sat in channel A
  and their nets to the flag search crossed instead: 76 nets crossed ``ring5`` instead of 56.
- With the ring's block at the west end (48, 49) the fine correlator lies in one piece from the block to the
  column, channel A's overflow fell to about 160, and the rest lies over ``ring4`` and ``ring5`` (679 and 422 in
  trial 49) and along channel B (250). Setup after the tree then misses on the ring's grant to the fine
  correlator's read beat enables (11 gates of the ring, about 6 ns at the slow corner, 20 endpoints)::

     Startpoint: u_fine/read_beat[2]$_DFFE_PP_   Endpoint: u_fine/read_beat[13]$_DFFE_PP_ (DE)
     clock network delay 5.620 (launch) / 4.979 (capture) ... -0.760 slack (VIOLATED)

  We tried balancing the 30 registers of that loop by clock buffers in front of the early ones (within
  0.084 ns at the slow corner): the worst slack became -0.95 ns, because the extra clock cells add on-chip
  variation on the capture path and the path itself is longer than the period less the setup time and the
  uncertainty. The step was dropped. The grant's depth is an RTL matter.
- Trials 50 and 51 buffered 89 and 107 crossing nets, and the overflow hardly moved (2,306 and 2,257): repair
  had placed wire buffers over the SRAMs, which the step took for cells in the row and left alone, and the
  legalizer then put them north or south of it. Counted on the side where most of their nets' pins lie (52),
  about 220 nets cross. The crossing buffers (``flow/gap_buffers.tcl``) send them through the west passage,
  the two gaps and the east column. The gaps have no rows, and the one between ``ring4`` and ``ring5``
  carries 59 vertical tracks, which trial 51 used up. The detours cost the flag search's read beat 1.88 ns at
  the slow corner after the tree (52), and held buffers stopped the repair (53), so the step is in the flow
  but off (``GAP_BUFFERS = 0``).

The ring's block is now at the west end at 60% (commit ``631ba3a``), which is trial 49's flow. What is left is
in the plan: the ring's readers in the north (the flag search, the coarse lane and the queue's logic) are far
from a block at the west end, and the crossings that serve them are full. A plan that keeps the block east,
with the fine correlator in one piece, or that widens a gap for the readers, is the next step.

Not done: detailed routing of any trial; the hold side of trials 48 to 53 was not read.

Run 38: make signoff from a clean checkout of 631ba3a
-----------------------------------------------------

Command, in a clean clone of commit ``631ba3a`` with an empty build folder (1 h 52 min)::

   make signoff ROUTE_OVERFLOW_ACCEPTED=1 SKIP_INCREMENTAL_REPAIR=1 SKIP_ANTENNA_REPAIR_POST_DRT=1 \
        DETAILED_ROUTE_END_ITERATION=5 SIGNOFF_ARGS=--record

The run went to the end (MAKE EXIT 2: checks failed). ``runs/signoff.csv`` is its record. Placement, the tree
and the global route repeated trial 49 exactly (overflow 2,275, wirelength 5,285,786 um, setup after the tree
-0.735 ns, 1,447 hold buffers).

- Detailed route, 6 passes on 8 threads, 47 min: 77,427, 47,943, 44,328, 14,242, 4,359, 2,156 violations
  (``excerpts/38_detailed_route.txt``). The last three passes took the count down by a factor of 20, so more
  passes would have helped; 839 of the 2,156 lie over ``ring4`` and ``ring5``, on the crossing nets.
- Sign-off: SIGNOFF OPEN, 20 passed; open rtl, routing, antenna, drc, lvs, slack, clocks, electrical.

=======================================  ==========================  ==========================
figure                                   run 37 (ring's block east)  run 38 (ring's block west)
=======================================  ==========================  ==========================
global-route overflow                    5,066                       2,275
global-route wirelength                  5.65 m                      5.29 m
detailed-route violations (router)       53,991 after 3 passes       2,156 after 6 passes
sign-off routing rules                   (a)                         2,158, 268 shorts
DRC on the GDS                           m1.2 9,359, m2.2 1,509 ...  1,288 (m1.2 855, m2.2 267)
LVS shorts, wires at SRAM inner met1     1,844, 11,481               79, 3,302
antenna nets                             752                         728
setup at ss                              -3.21 ns                    -4.88 ns
hold at ss, tt, ff                       -0.59, -0.40, -0.23 ns      -0.68, -0.44, -0.23 ns
slew pins over at ss                     11,306                      9,728
clk_core port-register skew at ss        0.599 ns (2 of 164)         0.825 ns (148 of 164)
clock slew at tt                         326 ps (538 pins)           390 ps (425 pins)
yield rules: reserved, trunks, padding   102, 2,768, 0               108, 2,686, 0
IR drop VSS, VDD (estimate)              0.53%, 0.33%                0.53%, 0.33%
power on the workload (estimate)         104 mW                      103.6 mW
=======================================  ==========================  ==========================

(a) not taken from run 37's record.

- The worst setup path (``excerpts/38_worst_paths.txt``) is the flag search's read beat through the ring's
  grant, now 2 mm away at the west end: ``u_ring/wire1710`` drives 1,049 fF of detoured wire for 4.57 ns.
  Repair after global routing, which would have buffered it again, was skipped because of the overflow.
- The clk_core trunk crosses ``ring4`` on met1 and met2 (sign-off's shorts ``clk_core and inst:u_ring/ring4/macro``
  and the yield report's first trunk shapes): the tree builder places its buffers without regard to the
  SRAMs.
- The port registers were within 0.119 ns of the mean after the tree with placement parasitics; with the
  routed clock wires 148 of 164 are more than 0.5 ns late at the slow corner.
- Project checks: floorplan and scan PASS; scan shift and four-state reset PASS on the final netlist, and
  their planted faults were caught; yield report FAIL (108, 2,686, 0; ``excerpts/38_yield_report.txt``), its
  planted faults caught (109, 2,687, 2); port skew FAIL at the slow corner (150 of 239, extracted), and
  port-skew-bad, which now delays the latest port register within the limit (``u_core_reset/sync_q``), was
  caught (151 and 1).
- The rtl check names its registers in full now: 68 only in the RTL (``u_fine.part_low_q`` 26, ``step_q`` 8,
  ``age_low_q`` 6, ``u_joint.step_fold`` 6 and others) and 16 only in the netlist, through which all 218
  differing registers come.

The block is not signed off, and no release was tagged from this run.
