Runs 51 and 52, trials 72 to 74: the rtl check, gated port registers, jumpers at the global route
==================================================================================================

Sign-off's rtl check (run 51's netlist)
---------------------------------------

Run 48 left sign-off's rtl check with 95 netlist registers whose next state differed from the RTL, all fed
by 52 RTL register bits that have no partner in the netlist. The check was run alone (``--only rtl``) on run
51's floorplan database, whose netlist is the synthesized one with the scan flip-flops swapped in. It took
170 s and listed the bits:

.. code-block:: text

   note: 52 registers of the RTL have no partner: u_fine.age_low_q[0], u_fine.age_low_q[5], ... and 47 more
   note: every difference comes through those registers: rebuild if the RTL changed; if synthesis moved or
         recoded them, keep their names or list them in [[retimed]] (signoff help logic)

Each group was traced in the RTL and the netlist. Bits 13 to 19 of ``part_low_q`` (11f + 256 for a 9-bit f)
copy its bit 12, and bits 3 to 6 of ``step_q`` repeat bits 1 and 2 of the remainder step, which is 0, 43 or 85,
so yosys merged them with the bits that they equal. Bit 0 of the coarse detector's ``sum_qq_q`` and
``sum_qi_q`` is a sum of seven odd levels and always 1. Bits 0 to 4 of ``part_low_q`` add to zero bits of
``part_high_q`` (672f), and bits 0 to 5 of ``age_low_q`` lie below the stale limit of 63, so nothing reads them.
Bit 5 of ``part_low_q`` and ``part_high_q``, bit 7 of ``part_high_q[1]`` and bit 0 of the fine correlator's
frequencies are recoded into other registers and were not traced bit by bit. The checker starts the unpaired
RTL bits from free values, so the registers that they feed differ in the first cycle. The 52 bits are now
listed in ``[[retimed]]`` with that reason (commit ``f0f0e2d``), and what they feed rests on the check's
random runs:

.. code-block:: text

   note: not a full proof: 127 of 36435 compare points rest on 20000 random cycles (u_coarse.flag_history_q[0], ...)
   SIGNOFF PARTIAL ais_detector (not signed off): 1 passed

The pending row is removed. No netlist or layout changed.

Port registers behind clock gates (trials 72 and 73)
----------------------------------------------------

Run 50's one port register over the skew bar, ``u_ring/g_stream[29].beats_q[4]``, sits behind its stream's
clock gate. Run 51 repeated run 50's tree exactly, and its balancing log showed the register late after the
balancing, with no move left:

.. code-block:: text

   [INFO FLW-0970] clk_core: 164 port registers, worst 1.250 ns (slow) and 0.442 ns (fast) from the mean
                   before, 0.764 ns and 0.256 ns after, limit 0.500 ns
   [WARNING FLW-0971] clk_core: 1 port registers still over the limit.

A debug print in the balancing step (trial 73's first pass) gave the register 1.313 ns late before the
balancing, three drivers up its branch (two buffers of the stream's gated tree and the gate). The best move
the step had was onto the gate's output net, predicted 0.732 ns late. The gate itself hangs at the end of a
chain of ten delay buffers that the tree builder put in (``delaybuf_22`` to ``delaybuf_31``, 0.35 to 0.45 ns
each at the slow corner), so no tap below the gate can help. ``flow/port_clock.tcl`` now also looks up the
gate's own branch when a late register's branch ends at a clock gate, and moves the gate's clock pin where
that predicts an arrival nearer the mean (commit ``80d4a51``). A first version moved any gate that beat the
register's own best tap, and so moved the clock gate of array row 3 for one register 0.217 ns late
(``u_fine/g_row[3].u_cell0/sum_im[7]``); a gate now moves only where the register's own branch would leave it
over half the limit.

The same commit moves the east column's crossing buffer (``flow/clock_crossings.tcl``) from 10 um to 40 um
east of ``ring5``, outside the 30 um keep-out at its north-east corner, where run 49's buffer had added
shorts. Trial 72 (crossing moved, first version of the gate move, which never fired because the register
was not directly on the gate's output) and trial 73 (both) built the tree and the global route again on run
51's placement:

=============================================  =================  =================  =================
figure                                         run 51             trial 72           trial 73, run 52
=============================================  =================  =================  =================
port registers from the mean after balancing   0.764 ns (1 over)  0.764 ns (1 over)  0.206 ns
first global route's overflow                  862                856                839
setup at ss after the global route's repair    -0.088 ns          not read           +0.052 ns
=============================================  =================  =================  =================

Run 51
------

Run 51 is ``make signoff`` from a clean checkout of commit ``4c4bff5`` (run 50's inputs: the clock crossing
buffers and the soft keep-out at ``ring5``'s corner) with an empty build folder, to the end with ``--record``,
12 passes of the detailed router. Placement, the tree and the route repeated run 50 exactly (78,682 after the
first pass, 220 after the twelfth). The ECO's first round repaired 47 new and 65 resized cells, but its route
ended worse and was dropped; the second round then ran on the router's database and its ten passes took the
route from 220 to 147:

.. code-block:: text

   ECO input figures: setup 0.20448532335079972 hold 0.06381362285878218 slew 315 capacitance 4 route 220
   [WARNING FLW-0999] ECO: the route ended with 328 violations against 220 before; the round is not kept.
   round 2 on the router's database: 797. 458. 411. 225. 195. 176. 168. 168. 152. 147.

Sign-off's verdict is SIGNOFF OPEN with 21 checks passed. rtl fails in that checkout, which predates the
retimed list; the same check with commit ``f0f0e2d``'s configuration on run 51's final database passes (123
of 36,435 compare points on the random runs, 291 s).

Run 52 and run 52b
------------------

Run 52 is ``make signoff`` from a clean checkout of commit ``80d4a51`` (the gate move and the east crossing)
with an empty build folder, with 16 passes of the detailed router (``DETAILED_ROUTE_END_ITERATION=15``) in
place of 12. The tree and the global route repeated trial 73 exactly. At a given pass the router stood
behind run 51 (pass 12: 418 against 220), and the four more passes took it to 120:

.. code-block:: text

   77600. 46728. 44077. 11904. 3846. 1955. 1489. 1180. 825. 569. 418. 274. 212. 162. 122. 120.
   ECO input figures: setup 0.2644036175952147 hold 0.022862379303488244 slew 286 capacitance 1 route 120

Its ECO stage then stopped the run. The first round's route ended on a pin that the router found no access
to, on a dummy load of the tree that the repair had neither added nor resized:

.. code-block:: text

   [ERROR DRT-1231] Pin clkload288/A does not have access point
   Error: eco.tcl, 230 DRT-1231

A round whose route stops is now dropped like a round whose route ends worse, and its input is passed on
(commit ``aee61c9``, ``FLW-0989``). Run 52 was taken on from its own routed database with that commit. The
second round, 48 hold buffers on the router's database, stopped on the same pin, so the stage passed the
router's database on unchanged. Why the router loses that pin's access in an incremental route was not
traced, and run 51's ECO route did not meet it.

Run 52b is the same routed database taken to sign-off with ``ECO=0`` (a copy of run 52's build at
``80d4a51``), which is what run 52's stage ended up passing on as well.

=========================================  ===========================  ===========================  ===========================
figure (sign-off)                          run 50b                      run 51 (``4c4bff5``)          run 52b (``80d4a51``, ECO=0)
=========================================  ===========================  ===========================  ===========================
global route overflow                      862                          862                          839
router violations (router / sign-off)      220 / 214                    147 / 137                    120 / 116
shorts in sign-off's routing check         not recorded                 19                           22
DRC on the GDS / LVS shorts / edge faults  37 / 9 / 11                  24 / 4 / 5                   16 / 7 / 10
antenna nets                               748                          749                          737
setup at ss (func / shift)                 +0.204 ns                    +0.205 / +3.771 ns           +0.264 / +2.777 ns
hold at ss / tt / ff                       +0.286 / +0.116 / +0.064     +0.286 / +0.116 / +0.098     +0.389 / +0.098 / -0.000084
port-register skew at ss                   0.682 ns (1 over)            0.682 ns (1 over)            0.245 ns (passes)
clock slew at tt                           196.6 ps, 1,008 over         196.5 ps, 1,008 over         187.5 ps, 937 over
slew / capacitance misses at ss            315 / 4                      317 / 5                      286 / 1
reserved-track shapes / trunk shapes       not read                     6 / 3,176 on 354 nets        4 / 3,161 on 348 nets
IR drop VDD / VSS; power                   not read                     0.32% / 0.53%; 104.5 mW      0.32% / 0.53%; 104.5 mW
checks passed                              not recorded                 21, rtl open (its checkout)   21, slack fails
=========================================  ===========================  ===========================  ===========================

IR drop and power are estimates, because the SRAMs have a typical-only model. Run 52b passes port skew in
sign-off and in ``make port-skew`` (0.245 ns at slow, 0.084 ns at fast), and rtl. Its one new miss is hold at
the fast corner on an input path, ``in_data[3]`` to ``u_intake/data_q[1][3]``, by 0.084 ps: the balancing
delays early intake registers, and without the ECO's hold round nothing repairs the path after the route.
Router faults now gather in the joint estimator's tile east of ``ring5`` (x 2200 to 2300 um, y 900 to 1000
um: 65 of 120, round the high-fanout net ``tree_net_809``), and one net of the fine correlator
(``u_fine/net1448``) runs into ``ring5``'s west edge, which gives most of the LVS edge faults and the met3 and
met4 shorts. The four extra passes took the router from 418 to 122 at about four minutes each, and the last
one from 122 to 120 only.

Trial 74: jumpers at the global route
-------------------------------------

Antenna repair is skipped on the overflowing route, because its diodes move placed cells (trials 60 and 62).
The repair can also hop a long wire to a higher layer without adding a cell. Trial 74 ran
``repair_antennas -jumper_only -allow_congestion -iterations 1 -ratio_margin 30`` after trial 73's global
route and its repair:

.. code-block:: text

   [INFO GRT-0012] Found 1312 antenna violations.
   [INFO GRT-0302] Inserted 493 jumpers for 428 nets.
   [INFO GRT-0012] Found 961 antenna violations.
   TRIAL jumper repair took 43 s
   [INFO ANT-0002] Found 573 net violations.

The trial's detailed route (12 passes, 8 threads) ran beside run 52's sign-off and had reached its fourth pass
at 11,839 violations (run 52 at that pass: 11,904) when this record was written. Whether the jumpers lower the
antenna count on the routed wires, and what they cost the router, is for a later run; the flow does not
use them yet.

Still open
----------

Routing, antenna, DRC, LVS, clock slew and the slew and capacitance misses stay open, and run 52b adds the
hold miss at ff, whose repair needs an ECO round that routes. The ECO stage's stop on ``clkload288/A`` was not
traced. Trial 74's route was not finished.
