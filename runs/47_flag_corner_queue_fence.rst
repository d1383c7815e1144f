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
