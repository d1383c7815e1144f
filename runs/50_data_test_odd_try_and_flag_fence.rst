Runs 62 and 63, trial 84: the envelope data test, the odd window's early try, and the flag fence
================================================================================================

Three detector faults were mended together in the flag search, the reference model and the specification, and
laid out once.

The last burst's data test
--------------------------

The test that tells a flag decoded in the last burst's own data from a new burst judged the new burst's strength
by its window's amplitude (``sum > amp``) and the samples' level by ``level1``, formed from the last burst's
stored ``c1``. Both rest on a grid point: a phantom whose window's amplitude came out just above the sum of its
samples was sent (amp 903 against sum 876), and a real second burst read some hundred hertz off its own
frequency was dropped (amp 1,206 against sum 1,284). ``level1`` itself varied from 0.7 to 3 times the last
burst's envelope.

We logged every data test of ``python3 -m model.montecarlo --phantoms 20000 --seed 7`` in a copy of the model
(not kept) with the ten magnitudes of the match and of the last burst's own flag. A phantom's samples repeat
the last burst's own envelope: steady ones lie within 0.92 and 1.08 of the last burst's sum. Real second bursts
dropped by the old test lay at 1.65 to 2.4 times it. The phantoms that were not steady lay at the end of the
data, where the samples fall into the noise (mags ``67 69 68 67 65 68 75 66 50 4``). The table now keeps each
sent burst's own sum from bit 3 up, and the test asks for a steady envelope within -11% and +12% of it with the
amplitude below 1.2 times the sum, or, under a single answer, samples that open at that level and end in the
noise. On the logged decisions:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - logged data tests, seed 7
     - old test
     - new test
   * - phantoms in strong singles sent (of 388 reaching the test)
     - 12
     - 0
   * - real second bursts dropped (of 942 reaching the test)
     - 10
     - 1
   * - real second bursts dropped with the end clause also under a pair
     - 
     - 3

The end clause first applied to pairs too, where two bursts beat down to near zero at any sample, and dropped
two second bursts of the 100-symbol run, so it is kept to single answers.

The odd window's early try
--------------------------

A window that ends on an odd sample two samples short of a flag whose last sample is a beat's second sample
matched only at offset +1, a stream beat later (4,268 cycles after the beat in one such burst). Its first try of offset +1
now takes ``a_-1``, ``a_6`` and ``a_7`` two samples early from five more ring reads. With the plain count
``e + 4`` the try left flags that end at ``e + 1`` three samples late (workload stream 15, doppler streams 7,
11 and 13 failed the bench's two-sample check), and with ``e + 2`` one that ended at ``e + 5`` three samples
early (``phantom_pair_data``). Its count is now ``e + 3``, and the table keeps one bit so that the last burst's
count stays the one its descriptor carried. The case ``late_offset_odd`` (stream 1, 74.2 LSB, -2,366 Hz,
inverted, flag's last sample 329, data seed 86, the only seed of 2,000 whose burst the old model decided late)
leaves its descriptor 95 cycles after beat 164 (no descriptor within 700 cycles on the old RTL).

Cases and bench
---------------

Each new case fails on the RTL of ``9dafc50`` and passes on ``f166143`` (Verilator at -O0, our own build of the
bench's sources):

.. code-block:: text

   phantom_end        unexpected descriptor 0c000acf5391d061 (stream 3 count 691)
   phantom_steady     unexpected descriptor 34000a047395e061 (stream 13 count 641)
   phantom_pair_data  unexpected descriptor 380007d7cf9c90e2 (stream 14 count 501, pair) and its update
   second_after       1 of 2 expected descriptors never came (stream 5 count 613)
   second_under       2 of 3 expected descriptors never came (stream 2 count 449, pair, and the update)
   late_offset_odd    no descriptor within 700 cycles of beat 164

All twelve runs pass on ``f166143``: ``array_cycles`` 560, ``desc_latency`` 693, ``beat_cycles`` 16.00.

Reference model
---------------

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - ``model.montecarlo --phantoms 20000``
     - 9dafc50
     - data test alone
     - f166143
   * - seed 7: strong singles found (linear ramp)
     - 19,619
     - 19,619
     - 19,680
   * - seed 7: phantom pairs, phantoms alone in the data
     - 1, 5
     - 0, 0
     - 1, 0
   * - seed 11: phantom pairs, phantoms alone in the data
     - 1, 2
     - 0, 0
     - 0, 0
   * - seed 7: weak bursts found at 8, 10, 14 dB (linear)
     - 435, 1,116, 1,875
     - 435, 1,116, 1,875
     - 469, 1,199, 1,936
   * - seed 7: second bursts found, three pair runs
     - 
     - 692, 625, 935
     - 719, 653, 991
   * - seed 7: other burst descriptors, three pair runs
     - 28, 36, 48
     - 28, 36, 48
     - 38, 46, 60

``python3 -m model.rate`` (seed 1, 4,000 bursts): late 0 and 0, lost 55 and 82 before, 1 and 71 after.
The data test's bounds were chosen on seed 7; seed 11 was not used to choose them. The phantom pair that
returned at seed 7 belongs to a burst decided by the odd window's try at a grid point 250 Hz off: its data 42
samples on pairs with it at ``amp2`` 1.24 times the sum, above the test's 1.2. It is listed.

Layout
------

Trial 84 placed the RTL of ``9dafc50`` with a soft keep-out of 30 um round ring5's south-east corner, the twin of
the north-east one. Global placement had packed the joint fence's corner there to 81% (a 30 x 60 um box east of
the corner), where run 61 left 255 of its 346 router faults. With the keep-out the box holds 18%, and the first
global route overflowed by 591, with nothing within 80 um of the corner after the repair.

Run 62 (``make signoff`` from a clean clone of ``f166143``) placed the mended RTL. The last-burst table grew to
98-bit words (4,248 cells, 106,276 um2) and was sized alone at the plan's density, so the flag search's own fence
fell from 120,932 um2 (trial 84) to 105,803 um2 and ran at 61%. The first global route overflowed by 982, the
repair at the global route left setup at -1.429 ns (``u_fine/u_control_gate``) and overflow 1,986, 1,609 of it in
the flag search's fence east of x = 2,400 um. It was stopped in its first detailed-route pass.

Run 63 (``951a007``, the same RTL and run 62's synthesis) splits the table's and the search's region by their
padded areas, so both fences run at about 57% (table 56%, search 58%). The first global route overflowed by 628,
and after the repair setup read -0.438 ns on 43 endpoints (again the fine correlator's control clock gate) and
the congestion report 889, of which 612 lie in the search's fence east of x = 2,400 um
(``excerpts/63_congestion.txt``, ``congestion.png``). In the tree's database the cells there run at 83% in the
fence's east end, 75% in its middle and 67% in its west end. The repairs after placement grew the search and
its table from 171,203 to 181,698 um2 of cells in fences sized from the synthesized netlist, and the descriptor
output's cells reach up into the fence's south edge beside their pins on the east edge (y 853 to 1,029 um). The detailed router's passes show it:

.. code-block:: text

   run 63: 83757. 57002. 52061. 21254. 13969. 11976. (the seventh pass was running when this revision landed)
   run 61: 77902. 50732. 46684. 14697. 5982. 3282. 2370. 1747. 1399. 1190. 733. 607. 461. 365. 355. 346.

Its passes took 16 to 36 minutes each on eight threads (run 61: 6 to 9), and after six it stood at four times run 61's count at the same pass, and the route could not reach the
ECO, the GDS and ``make signoff`` before this revision landed, so it has no sign-off. Run 57 (``71f7a7b``)
stays the last layout taken through sign-off.

The flag search and its table need more room than the north-east region gives them at the sizes that the
repairs reach. The queue's fence west of them (x 1,429 to 1,909 um, y 1,074 to 1,175 um) runs at 15%, and the
next floorplan should let the search's fence reach into it, or size both fences from the repaired netlist.
