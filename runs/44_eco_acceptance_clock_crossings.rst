Runs 48 and 49 and trials 69 to 71: ECO acceptance, clock crossings, the 2 um pin clearance
============================================================================================

Run 47 left three changes that its own reports called for: a reserved-track clearance that holds the router's
pin-access stubs (51 met4 faults at 0.9 um from SRAM edges), an ECO whose reroute made setup and the route
worse, and clock nets that cross the middle macro row and make the port-skew miss. The synthesis of commit
``dc285e8`` (flip-flops kept out of inferred ROMs) had not been laid out either.

ECO acceptance (trial 69)
-------------------------

On run 47 the ECO's first round repaired 275 nets and routed them again. The route ended with 960 violations
against 663 before it, and one rerouted net came back with a 7.98 ns edge, so setup fell from +0.024 to
-2.992 ns, while the slew misses that sign-off counts went only from 430 to 420. The repair itself was sound at
the resizer's estimate; the damage came from routing the changed nets again through the congested corners.

The stage now keeps a round only if it leaves no class worse than it found it (commit ``b5754cd``). Each round
records its input's figures (worst setup and hold slack on the routed extraction, slew and capacitance misses,
router violations). The second round judges the first on the first round's own extraction and runs on the
router's database instead where the first left any class worse, and a round whose own route ends with more
violations than it began with is not written, so that its input is passed on. The judging step was also run
alone on two sets of figures: it kept a round at setup +0.01 ns and 600 violations, and rejected one at
-2.99 ns and 960 (``setup slack 0.024 -> -2.990 ns, route violations 663 -> 960``).

Trial 69 ran the new stage on a copy of run 47's routed database (8 threads, as run 47):

.. code-block:: text

   [WARNING FLW-0999] ECO: the route ended with 960 violations against 663 before; the round is not kept.
   [INFO FLW-0991] ECO: 18 new, 0 resized and 0 moved cells; 36 nets changed, 0 of them lost their wires.

The first round reproduced run 47's 960 and was dropped. The second round then ran on the router's database,
added 18 hold buffers (hold at the estimate +0.073 -> +0.100 ns) and routed for ten more passes: 716, 685, 677,
640, 617, 607, 584, 581, 555, 554. The stage thus passes on 554 violations with setup at +0.024 ns, where run 47's
stage passed on 780 with -2.992 ns.

Clock nets across the middle row (trial 70)
-------------------------------------------

The tree builder places its buffers without regard to the macro rows. On run 48's placement nine clock nets
run from channel A to registers north of the middle row, among them the two of ``clk_core_regs`` that run 46's
routed database took 2.5 times their bounding box round ring5. ``flow/clock_crossings.tcl`` (commit ``91f37c8``)
now gives each a ``clkbuf_16`` at the far mouth of the crossing that adds the least wire, driving the loads
beyond the row, before the port registers are balanced:

.. code-block:: text

   [INFO FLW-0945] clknet_3_6_0_clk_core_regs: 1 loads beyond the middle row behind clkcross_1 at x 2171.2 um
   [INFO FLW-0945] clknet_4_12__leaf_clk_core_regs: 9 loads beyond the middle row behind clkcross_2 at x 1464.6 um
   [INFO FLW-0946] Clock nets across the middle row: 9 buffered at their crossings.

Trial 70 built the tree and the global route again on run 48's placement. Run 49, a clean checkout of
``91f37c8``, repeated it exactly.

===========================================  ==============  ==============
figure                                       run 48          trial 70
===========================================  ==============  ==============
port registers from the mean before balance  0.805 ns (ss)   0.976 ns (ss)
port registers from the mean after balance   0.191 ns (ss)   0.215 ns (ss)
setup at ss after the global route's repair  -0.299 ns       +0.053 ns
hold after the repair                        +0.101 ns       +0.070 ns
overflow in the report after the repair      701             795
first global route's overflow                834             972
===========================================  ==============  ==============

The estimate before balancing now sees about 0.17 ns more of the detour. The overflow grew in the flag
search's corner and the die's north-east corner, where no crossing buffer stands (the congestion report's
tiles there: 61 -> 78 and 12 -> 25), so the difference is taken to be the new tree's repair rather than the
nine buffers. Whether the routed port skew improves is for run 49 to show.

Slew margin at the global route (trial 71)
------------------------------------------

Run 47b's 430 slew misses at ss lie on 66 nets. The six largest groups (131 pins) are leaves of the
high-fanout trees in the flag search: a ``buf_4`` driving 18 to 24 loads over a half-perimeter of 360 to 506 um,
under 1 ns at the global route's estimate and over it once routed. Trial 71 repaired the global route of trial
70's tree with ``SLEW_MARGIN = 20`` and ``CAP_MARGIN = 20``:

==========================================  ==============  ==============
figure                                      trial 70        trial 71
==========================================  ==============  ==============
slew misses that repair_design found        927             2,903
cells resized / buffers inserted            825 / 319       2,681 / 784
setup at ss after the repair                +0.053 ns       +0.051 ns
overflow in the report after the repair     795             1,038
==========================================  ==============  ==============

The margin cost 30% more overflow for misses on fewer than 70 nets, so it was not kept.

Run 48
------

Run 48 is ``make signoff ECO=0`` from a clean checkout of commit ``ae69a5b`` (``dc285e8``'s synthesis and the
2 um reserved-track clearance) with an empty build folder, to the end with ``--record``. The ECO was left out
because trial 69's acceptance rule was not yet committed when it started. Synthesis gave 60,842 cells and
634,051 um2, so the floorplan script sized the core 1.38 um wider (2,501.02 x 1,564.00 um); the macros did not
move.

.. code-block:: text

   [INFO FLW-0910] Cells 634051 um2, free core 1441024 um2, macros 2467020 um2.
   router violations after each pass: 77775. 46154. 42263. 12479. 3569. 1854. 1117. 763. 603. 501. 371. 300.

=========================================  ===========================  ===========================
figure                                     run 47 (ECO on)              run 48 (ECO=0)
=========================================  ===========================  ===========================
global route overflow                      756                          834
router violations in sign-off's count      746 (51 at SRAM pins)        297 (12 at SRAM pins)
DRC on the GDS / LVS shorts                126 / 21                     92 / 10
antenna nets                               778                          733
setup at ss (func)                         -2.992 ns                    +0.121 ns
hold at ss / tt / ff                       +0.380 / +0.169 / +0.101     +0.306 / +0.100 / +0.071
port-register skew at ss                   0.724 ns (4 over)            0.518 ns (1 over)
clock slew at tt                           331.7 ps, 1,686 pins over    193.9 ps, 1,228 pins over
slew / capacitance misses at ss            420 / 19                     344 / 2
rtl: registers differing                   218                          95
reserved-track shapes (yield report)       0                            4 (0.3 um)
trunk shapes off met3/met4                 3,386 on 333 nets            2,892 on 323 nets
IR drop VDD / VSS                          0.32% / 0.53%                0.33% / 0.53%
=========================================  ===========================  ===========================

Sign-off's verdict is SIGNOFF FAIL with 20 checks passed: slack passes at every corner and mode, so the pending
slack row had nothing under it; the row is removed. rtl, routing, antenna, DRC, LVS, clocks and electrical stay
open. 178 of the 297 router faults lie within 25 um of ring5's north-east corner (2161.2, 1075.2), where the
nets between the east column and channel B turn round the macro, among cells at about 75% local density. The 12
faults left at SRAM pins are stubs that the router now ends 0.15 um past the 2 um clearance, so the stubs follow
the obstruction's end rather than a fixed depth. Sign-off's LVS counts 466 faults where wires of two nets that
the global route had taken over ring5 (``u_fine/net1379``, ``net2977``) touch the SRAM's inner met1. The one
port register over the skew bar is early (``u_intake/data_q[0][1]`` at 5.101 ns against a mean of 5.619 ns).

Run 49
------

Run 49 is ``make signoff`` from a clean checkout of commit ``91f37c8`` (run 48's inputs, the ECO's acceptance
rule and the clock buffers at the middle-row crossings) with an empty build folder, to the end with
``--record``. Placement and the tree repeated trial 70 exactly. The detailed route ended at 527 violations, and
the routed extraction read setup at -0.201 ns. The ECO's first round mended it at the estimate (+0.115 ns) but
its route ended worse, so the stage dropped it, and the second round ran on the router's database:

.. code-block:: text

   ECO input figures: setup -0.20091662235951488 hold 0.06589506904421674 slew 337 capacitance 4 route 527
   [INFO FLW-0991] ECO: 38 new, 56 resized and 0 moved cells; 258 nets changed, 220 of them lost their wires.
   [WARNING FLW-0999] ECO: the route ended with 575 violations against 527 before; the round is not kept.
   round 2 on the router's database: 834. 658. 627. 515. 497. 494. 489. 476. 475. 455.

=========================================  ===========================  ===========================
figure (sign-off)                          run 48 (``ae69a5b``, ECO=0)  run 49 (``91f37c8``)
=========================================  ===========================  ===========================
router violations                          297                          442
DRC on the GDS / LVS shorts                92 / 10                      606 / 12
antenna nets                               733                          745
setup at ss (func)                         +0.121 ns                    -0.202 ns (3 endpoints)
hold at ss / tt / ff                       +0.306 / +0.100 / +0.071     +0.343 / +0.114 / +0.089
port-register skew at ss                   0.518 ns (1 over)            0.322 ns (none over)
clock slew at tt                           193.9 ps, 1,228 over         197.2 ps, 1,274 over
slew / capacitance misses at ss            344 / 2                      337 / 4
=========================================  ===========================  ===========================

The crossing buffers did what they were for: the port-register skew passes at every corner, in sign-off and in
``make port-skew``, for the first time. But one of them (``clkcross_1``, at x 2171.2 um on the east column's
edge) stands at ring5's north-east corner, and its output net is among the shorts there; DRC's m2.2 count (417)
sits at that corner. Its verdict is SIGNOFF OPEN with 20 checks passed, because its checkout still had run 47's
slack row. The acceptance rule, as written, ranks the router's count with timing: here it kept a route whose
setup misses by 0.202 ns to avoid 48 more router violations, on a block whose route fails sign-off either way.

Run 50 and run 50b
------------------

Run 50 is ``make signoff`` from a clean checkout of commit ``0156b02``, which adds a soft placement blockage of
30 um round ring5's north-east corner (``FLW-0933``). The first global route overflowed by 862 (run 49: 972),
and the corner's 100 um tile fell from 51 to 11 in the report after the repair. The detailed route ended at 220
violations: 78682, 48121, 45137, 12532, 4140, 1826, 1030, 740, 613, 565, 304, 220. Run 50's own ECO stage was
still running when this record was written. Run 50b is the same route taken to sign-off with the ECO left out
(``make signoff ECO=0`` on a copy of run 50's build at ``0156b02``):

=========================================  ===========================  ===========================
figure (sign-off)                          run 48                       run 50b
=========================================  ===========================  ===========================
router violations                          297                          214
DRC on the GDS / LVS shorts / edge faults  92 / 10 / 466                37 / 9 / 11
antenna nets                               733                          748
setup at ss (func)                         +0.121 ns                    +0.204 ns
hold at ss / tt / ff                       +0.306 / +0.100 / +0.071     +0.286 / +0.116 / +0.064
port-register skew at ss                   0.518 ns (1 over)            0.682 ns (1 over)
clock slew at tt                           193.9 ps, 1,228 over         196.6 ps, 1,008 over
slew / capacitance misses at ss            344 / 2                      315 / 4
=========================================  ===========================  ===========================

The corner no longer leads the router's faults; the largest group is now the joint estimator's tile south of
the blockage (x 2200 to 2300 um, y 900 to 1000 um, 75). The port-register balancing after the tree left one
register over its bound already (``FLW-0971``, 0.764 ns at the estimate), and sign-off finds it late
(``u_ring/g_stream[29].beats_q[4]`` at 6.509 ns against a mean of 5.828 ns). Routing, antenna, DRC, LVS, clocks,
electrical and rtl stay open. Next: the crossing buffer that stands in the corner (run 49) should move out of
the blockage, the late port register needs its own look, and the ECO's acceptance rule should weigh a mended
timing class against router faults that fail either way.
