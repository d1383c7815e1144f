Runs 53 to 55, trial 75: detector mends, hand-off SDC, the ECO's DRT-1231
==========================================================================

Detector mends
--------------

Four faults of the detector were shown at the ports with legal input. Each is mended in the specification,
the reference model and the RTL together, and each has a bench case that fails on the RTL of commit
``9d7ef1b``:

.. list-table::
   :header-rows: 1
   :widths: 28 42 30

   * - fault
     - mend
     - case (run)
   * - the flag search took a match at an offset whose samples had not arrived (a beat the ring does not hold
       reads as zeros, and zeros can give the flag)
     - DECIDE goes to MATCH only when the chosen offset's samples had arrived at the count lookup
     - ``noise_wait`` (``test=wrong_flag``): one stream of sigma-40 noise at THRESHOLD 0; the old RTL sent
       ``6400047c86054a0b`` (offset +2), the model none
   * - one strong burst gave a phantom second burst with the pair flag and an update
     - a pair whose new burst has less than half the first burst's joint amplitude is a duplicate
     - ``long_bursts`` (``test=strong``): eight single bursts with 60 data symbols, each must give exactly one
       descriptor and no update
   * - a flag that ends on a beat's second sample was found with the stream's next beat (4,794 cycles at the
       channelizer's rate)
     - the coarse lane evaluates the second sample of each beat, so the evaluation at or just after the flag's
       last sample lies in the beat that holds it
     - ``latency`` (``test=latency``), now at the channelizer's rate and measured from the beat that holds the
       flag's last sample
   * - a candidate waiting for its stream's samples held the next result of that stream in the array, and every
       stream behind it
     - a result whose stream has only waiting entries enters the table, and those entries are dropped as
       superseded; a result waits only behind an entry that is being read, decided or sent
     - ``held`` (``test=latency``): stream A at THRESHOLD 0 until a candidate waits, then a clean burst on B,
       which must leave within 700 cycles

The second-sample evaluation alone made the fault worse in the model: the beat before the completing one
often passes too, its grid ends two samples short of the flag, its search waits for offset +1 or +2, and the
on-time candidate sat behind it. With 400 bursts whose flag's last sample is 329 on one of 32 streams at 130
cycles a beat, the model's late descriptors (over 1,000 cycles) were:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - model
     - found
     - late
     - worst, cycles
   * - ``9d7ef1b``
     - 362
     - 14
     - 12,612
   * - second sample, waiting entry kept
     - 397
     - 240
     - 12,612
   * - second sample, superseding
     - 397
     - 8
     - 4,181

The 8 still late are on-time candidates whose own best window end lies three samples short of the flag, so
they wait for offset +1 themselves; ``9d7ef1b`` has the same (14). Detection at Es/N0 10, 15 and 20 dB moved
from 0.495, 0.942 and 0.962 to 0.538, 0.945 and 0.964 (1,000 bursts each), but exact counts fell from 620 to
353 of 1,000 at 20 dB, most of them one sample early, within the specified two samples. These figures come
from scratch scripts over the model, which are not in the repository.

The phantom-pair rule cut phantom pairs from 91 to 18 in 18,000 strong single bursts (``python3 -m
model.montecarlo --overlap``) and lost no pair whose first burst's data runs on under the second. It does drop a
second burst more than about 6 dB weaker than a first burst that ends right after its flag, as the short
bursts of the corners case can do.

A first form of the array mend let a result of a busy stream into the table and deferred its joint estimate
until the older entry left, through a 4:1 multiplexer of the stored fields and a 2:1 multiplexer in front of the
joint estimator (run 54). The superseding rule makes that deferral unnecessary, and it was taken out again.

Hand-off SDC and pending keys
-----------------------------

``make signoff`` now writes ``ais_detector_func.sdc`` and ``ais_detector_shift.sdc`` from the final database
with the constraints that sign-off reads and its slow and fast SPEF (``flow/mode_sdc.tcl``), in place of the
flow's ``6_final.sdc``. Run 53 wrote both from its final database: the func file holds ``set_case_analysis 0`` on
``scan_en`` and ``test_mode`` and 12.5 and 40 ns clocks, the shift file 50 ns clocks, and neither has the flow's
25 ns bound on the test pins; port delays name the register nearest the mean arrival as reference pin. The slack and clocks rows of ``signoff/pending`` are keyed to their failing items
(``hold/*/ff_n40C_1v95`` and ``slew/*``); run 53 ended SIGNOFF OPEN with them, so nothing else failed there.

Run 53: jumpers at the global route
-----------------------------------

``make signoff`` from a clean checkout of ``9d7ef1b`` (the RTL before the mends) with 16 router passes. The
global route is run 52's (overflow 839), and one pass of jumper-only antenna repair put in 493 jumpers on 428
nets. Both ECO rounds stopped on DRT-1231 at ``u_ring/g_stream[12].beats_q[6]$_DFF_PN0_/RESET_B`` and were
dropped.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - run 52b (no jumpers)
     - run 53 (jumpers)
   * - router after 16 passes / sign-off
     - 120 / 116 + 22 shorts
     - 190 / 181 + 34 shorts
   * - DRC on the GDS
     - 16
     - 55
   * - LVS shorts
     - 7
     - 13
   * - antenna nets
     - 737
     - 624
   * - setup ss / hold ff
     - +0.264 / -0.000084 ns
     - +0.302 / -0.001761 ns (``in_data[3]``)
   * - clock slew tt
     - 187.5 ps
     - 189.3 ps
   * - sign-off
     - 21 passed
     - 21 passed, SIGNOFF OPEN

The jumpers cut antenna nets by 15%, but the router ended with 70 more violations
(``excerpts/53_detailed_route.txt``), 89 of 190 in the joint estimator's tile east of ring5 (x 2200 to 2300,
y 900 to 1000 um) and others round ``u_fine/net1448`` at ring5's west edge. One run each is no proof either way;
the jumpers stay in the flow for run 55.

Trial 75: the ECO's DRT-1231
----------------------------

The router's error names the pin only in the log, and the Tcl error reads ``DRT-1231``, so the first retry
(commit ``70b07ce``) never fired. Reading the pin from the route's captured output found the reset tree net
``tree_net_70``. Taking its wires off and routing again in the same session rerouted the whole block (80,481
violations in the first pass), so the round now lists the net and the Makefile runs the round again, which
then takes that net's wires off with the changed ones. On run 53's route the first round's second attempt
routed through, to 254 violations against 190, and the acceptance rule dropped it. The hold round, on the
router's database, stopped on the same pin, ran again with ``tree_net_70`` rerouted, put in 56 hold buffers
(worst hold at the ECO's estimate +0.100 ns, from +0.016 ns) and ended at 143 router violations against 190, so
it was kept. That database has not been taken to sign-off.

Runs 54 and 55: the mended RTL
------------------------------

Run 54 (deferred joint start) overflowed the global route by 4,403 against 839, nearly all in the flag
search's corner of the east column (``make congestion-picture``); it was stopped before the detailed route.
The flag search had 9,305 cells against 8,926, and the top level 110 against 13. Run 55 (commit ``a053060``,
superseding without the deferral) overflowed by 1,623, again in that corner (``congestion.png``,
``excerpts/55_congestion.txt``):

.. code-block:: text

   met1            273659        168022           61.40%             4 /  1 / 130
   met2            336451        206232           61.30%             1 /  3 / 624
   met3            263565        149797           56.83%             4 /  1 / 372
   met4            122589         39982           32.61%             1 /  3 / 497
   Total           996264        564033           56.61%            10 /  8 / 1623

Its detailed route was running at landing. The cause of the remaining doubling is not traced: run 55's
netlist has 60,653 cells against run 53's 60,842 (the flag search 9,179 against 9,076), and its fence holds
167,708 um2 at 57%, as in run 53.

Bench
-----

On the mended RTL with the regenerated cases, nine of the twelve runs pass (desc_latency 692, array 556,
beat 16). Three fail and are listed as misses:

- ``test=strong``: ``long_bursts`` still gives two phantom pairs with their updates. The rule cuts phantoms by
  80%, not to zero.
- ``test=wrong_flag``: FLAG_DROPS 15 and DUPLICATE_DROPS 2 against the model's 12 and 5. Whether a waiting
  entry is superseded depends on a few cycles when a stream's beats come fast, which the transaction model does
  not follow; one of its timing variants gives 15 and 2.
- ``test=corners``: the RTL sends stream 1's burst at 170, which the model loses in the full case, for the
  same reason. The model loses three bursts of the corners case with all 32 streams back to back that it
  resolves on their own streams.
