Runs 56 and 57, trials 76 and 77: the flag search's corner and the strip under the queue
========================================================================================

Run 55 laid out the mended RTL (commit ``a053060``) and overflowed the global route by 1,623, nearly all in the
north-east corner of the flag search's fence. Its detailed route did not converge: 7,019 violations after nine
passes, where run 53 had 735. It was stopped.

The flag search's corner
------------------------

The flag fence is the pocket, channel B's east end and the column above the middle row, one rectangle of
295,140 um2 clear of the SRAMs. It cannot grow: below it lies ring5 on one side and the joint estimator's fence
on the other, and the placer holds a fence to the bounding box of its boxes. In run 55 it held 167,708 um2
(57%), the flag search's last-burst table (2,848 scan flops behind 32 clock gates and an 89-bit 32:1
multiplexer) and the descriptor output. A density map of the placed database in 50 um bins showed the fence's
east part at 65 to 75% of raw cell area, with the descriptor output's cells at the east edge beside their pins,
and the congestion report named the table's words and its 32 gated clock trees in nearly every overflowing
tile there.

The descriptor output moved to the joint estimator's fence, and its pins to the upper half of that region's
east edge. The flag fence then held 154,144 um2 (52%). In run 56 (commit ``69c9609``) the corner was clear (5
overflow against 1,640 there in run 55), and the global route overflowed by 1,365:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - region (overflow from the congestion report)
     - run 55
     - run 56
     - trial 77
   * - flag search's fence
     - 1,640
     - 5
     - 0
   * - over ring5 (nets between channel B and channel A)
     - 717
     - 547
     - 266
   * - over ring4
     - 37
     - 120
     - 5
   * - joint estimator and descriptor output, east of ring5
     - 2
     - 271
     - 10
   * - channel A
     - 23
     - 36
     - 157
   * - elsewhere (gaps, the west edge, the south row's pin edge)
     - 270
     - 245
     - 305
   * - total of the global route (GRT-0096)
     - 1,623
     - 1,365
     - 969

The report lists the tiles of the last congestion iteration, so its sums (2,689, 1,224 and 743) differ from the
router's totals in the last row.

The strip under the queue
-------------------------

Ten nets of run 56 ran over ring5 on met4, each overflowing the whole height of the macro. Their pins lay in
channel A and in a strip of free rows under the queue, which is 19 um shorter than the 512x32 macros: the placer
had put 198 of the fine correlator's cells there (prefetch registers and their selects), north of the middle
row, which the plan forbids. The first cure, soft placement blockages over that strip and the gaps of the north
row (trial 76), stopped the global placer:

.. code-block:: text

   [INFO GPL-0014] Region name: ring.
   [INFO GPL-0015] Region area:                110535.414 um^2
   [INFO GPL-0017] Fixed instances area:        37208.186 um^2
   [ERROR GPL-0301] Utilization 102.793 % exceeds 100%.

The placer counts every placement blockage as fixed area inside every fence region (run 56's two corner
keep-outs already added 2,875 um2 to each). The blockages were taken out again. The queue got a fence of its
own instead, channel B under the queue up to the queue's lower edge (46,433 um2 at 15%), and the coarse fence
now ends at the queue's west edge (107,565 um2 at 50%). Trial 77 (commit ``71f7a7b``) overflowed by 969, with
no fine correlator cell north of the middle row, and run 56 was stopped in its third detailed-route pass in
favour of it:

.. code-block:: text

   met1            273798        165687           60.51%             3 /  1 / 142
   met2            336451        205594           61.11%             0 /  2 / 398
   met3            263565        140714           53.39%             3 /  1 / 218
   met4            122589         38099           31.08%             1 /  2 / 211
   Total           996403        550094           55.21%             7 /  6 / 969

Three nets still cross ring5, and a line of overflow runs up channel A's east end next to ring2's north-east
corner. The setup repair at the global route ended at -0.575 ns (``u_ring/ring0/address_q[2]``, from the
ring's block in the column to ring0's pins), against -0.309 ns in run 56.

Run 57: trial 77 taken on
-------------------------

Run 57 is trial 77's build continued by ``make signoff`` in the same checkout (commit ``71f7a7b``), with 16
passes of the detailed router on the overflowing route. Trial 77's stages up to the global route ran on four
threads (``make cts``, then the flow's global route target with four threads), the rest on eight as the
Makefile sets them. The router converged no faster than in run 53:

.. code-block:: text

   run 57: 80802. 51395. 48490. 13903. 5042. 2623. 1560. 1162. 1083. 991. 634. 526. 455. 354. 319. 269.
   run 53: 79425. 50177. 47418. 11839. 3499. 1694. 1217. 1036. 869. 735. 508. 345. 245. 204. 198. 190.

The 269 violations left (211 shorts, 58 spacing) lie around ring5: 177 of them name ring5's macro, in the tiles
along its lower edge (y 600 to 700 um), its west edge and its top edge. The nets in them cross the middle row
over ring5 on met4:

- ``result_c_im[8]`` and ``result_c_re[13]`` run from the fine correlator's result registers in channel A
  (y 625 um) to the flag search's entry registers, which the placer put in the flag fence's south-west corner,
  channel B's east end above ring5 (x 1,910 um, y 1,110 um).
- ``net2077`` and ``net2828`` are scan links. The stitch orders each chain by nearest neighbour within a band of
  x, so a chain steps from a flop of the flag search in channel B's east end to a flop of the fine correlator in
  channel A, straight across ring5.
- ``net1521`` and ``tree_net_81`` are the scan enable's buffer trees. A buffer in channel A drives flops in
  channel B, because the tree groups loads by position without regard to the macro row between them.
- Five of the fine correlator's candidate registers (``start_count_q``, ``hypothesis_q``, ``polarity_q``) sit
  at y 1,082 um in channel B beside the queue's fence, after legalization (the global route's incremental
  placement moved cells by up to 1,304 sites and 220 rows).

The global route gives such nets met4 over the macro, and the detailed router's shorts there are with the
macro's own shapes. The plan already counts a net over a macro as a fault, but the flow's only routing
obstructions are the reserved tracks, which stop at the macros, so nothing keeps the routers off them. The cures are for the next layout: a met4 routing obstruction over each SRAM's interior (clear of
its pins and the grid), so that both routers go round by the east column; a stitch whose distance counts the
way round the macro rows; and buffer trees that split loads by region before position.

ECO and sign-off
----------------

On the router's database the ECO's estimate read setup -0.257 ns, hold +0.065 ns, 380 slew and 1 capacitance
violations. The first round resized 62 cells, added 38 (24 of them hold buffers), rerouted 277 nets and ended
the route at 248 violations, but its own extraction read setup -1.084 ns and 11 capacitance violations, so it
was dropped (FLW-0997). The hold round on the router's database added 24 hold buffers, routed to 241 and was
kept. Sign-off (``make signoff`` with ``--record``, ``excerpts/57_*.txt``):

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - item
     - run 53 (``9d7ef1b``)
     - run 57 (``71f7a7b``)
   * - setup at ss, func
     - +0.302 ns
     - -0.252 ns (2 endpoints, ``u_intake/stream_q[0][1]`` to ``u_coarse/index_q[7]``)
   * - hold at ss, tt, ff
     - +0.383, +0.093, -0.002 ns
     - +0.353, +0.125, +0.099 ns
   * - clock slew at tt
     - 189.3 ps, 969 pins over
     - 218.2 ps, 481 pins over
   * - routing (sign-off's count), shorts
     - 181, 34
     - 258, 16
   * - antenna nets
     - 624
     - 586
   * - DRC faults
     - 55
     - 85
   * - LVS
     - 13 shorts, 3 faults at a macro's edge
     - 1 short, 828 faults at the 512x32 macros' edges
   * - slew and capacitance at ss
     - 377, 1
     - 376, 1
   * - IR drop VSS, VDD (estimate)
     - 0.53%, 0.32%
     - 0.53%, 0.32%
   * - power on the workload (estimate)
     - 104.5 mW
     - 107.3 mW
   * - region density, channel A, east column, pocket
     - 65.3% east column, 63.2% pocket (run 52b)
     - 62.0%, 64.3%, 57.5%

Run 57 ended SIGNOFF FAIL with 17 checks passing: its slack item (setup at ss) and its gate simulation of
``test=strong`` had no pending row, and the hold row it carried covered nothing. Its bench, gate simulation,
coverage and mutation checks ran on ``71f7a7b``'s cases, where ``wrong_flag`` and ``corners`` still expected
the reference model's old superseding timing. The model now follows the RTL's acceptance rule (the visit's
cycles, the waiting flags as they stand at the start of the cycle, the joint estimator's busy time), and with
the regenerated expected files CI's bench passes every run but ``test=strong`` on the same RTL.

Not done: the diagnosis above was not tried in a layout. The ECO's setup repair on run 57 was dropped, so the
two setup endpoints stand. Antenna diodes were not put in on the overflowing route.
