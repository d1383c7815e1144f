Run 34: run 32a's route taken to the GDS with its overflow
==========================================================

Runs 12 to 33d did not bring the global route to zero overflow, and the best of them, run 32a, overflows by
17,832. Run 34 takes run 32a's database (commit ``fd3bf2b``, whose placement and tree the committed flow
repeats exactly) through detailed routing, fill and the finishing stage anyway, so that the GDS, the
netlist and the whole sign-off run show what fails after routing. It is the first routed database of the
design and it is not a candidate for sign-off.

The committed flow stops on overflow in three places, and ``ROUTE_OVERFLOW_ACCEPTED=1`` (commit
``bc12ebf``) lets each go on with a warning: the guard before detailed routing, the antenna repair at
global route, and the stock script's incremental routes after repair, which end in GRT-0116 on any
overflow. A first attempt with the repair after the global route spent over 40 minutes in the incremental
route after ``repair_design`` and was stopped, so run 34 skips that repair (``SKIP_INCREMENTAL_REPAIR=1``).
The timing repair after the tree, with placement parasitics, is the last one the design has seen.

::

   make -f $FLOW_HOME/Makefile ... FLOW_VARIANT=base NUM_CORES=8 ROUTE_OVERFLOW_ACCEPTED=1 SKIP_INCREMENTAL_REPAIR=1 \
        SKIP_ANTENNA_REPAIR_POST_DRT=1 DETAILED_ROUTE_END_ITERATION=0 do-5_1_grt do-5_2_route ... do-finish do-gds
   Total          1215823        751606           61.82%            17 / 12 / 17832
   [WARNING FLW-0951] Global routing left overflow (...congestion.rpt); detailed routing starts as ROUTE_OVERFLOW_ACCEPTED asks.
   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 100% with 150595 violations.
       elapsed time = 00:36:27, memory = 5887.95 (MB).
   [INFO DRT-0199]   Number of violations = 165919.
   Viol/Layer         li1   mcon   met1    via   met2   via2   met3   via3   met4
   Short                0     12  76143    225  22275    944  20781    699   4156

A first attempt allowed six passes of the detailed router and was stopped 80% into its first pass, which
was on course to take over half an hour. A second allowed two: the second pass brought the violations from
165,919 to 128,080 in another 37 minutes, but the stock antenna repair that follows detailed routing then
inserted 1,867 diodes, and its incremental global route stopped the stage on the overflow (GRT-0232)
before any database was written. Run 34 therefore makes one pass (``DETAILED_ROUTE_END_ITERATION=0``) and
skips that repair (``SKIP_ANTENNA_REPAIR_POST_DRT=1``). The stage took 47 minutes on eight threads.

::

   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.     (second attempt)
   5_2_route                       2806           6069 9eb1b7e1a22bf4eb4938                  (run 34)

The routed database has 165,919 violations, nearly all shorts and spacing on met1 to met3, in the channels,
in the east column and over the middle row of SRAMs, where the global route had overflowed
(``excerpts/34_detailed_route.txt``, ``routing.png``). Fill, the finishing stage and the GDS then ran as
usual.

The yield-rule report (``excerpts/34_yield_report.txt``) reads the routed database:

- Reserved met4 tracks: 129 signal shapes, all at SRAM pins, where the router reached a pin on a reserved
  track. The tracks hold 49.9 um of metal over 488,496 um (0.010%).
- Clock trunks: 2,406 shapes off met3 and met4 on 308 of the 337 trunk nets. The detailed router put
  trunk wires on met1 and met2; the clock layers that the global route kept (met3 and met4) did not hold
  on this route.
- Cell padding: no violation among 22,409 padded cells.

``make yield-report-bad`` planted one violation of each rule in a copy and saw each count rise (130, 2,407
and 2 against 129, 2,406 and 0).

The final netlist could not be read. ``flow/port_clock.tcl`` named each buffer that it adds and the buffer's
output net alike (``clkbuf_port_0``, ``clkdly_port_4``), which Verilog does not allow, so Icarus stopped the
scan shift and reset simulations, and Yosys stopped sign-off's equivalence, structure, RTL and crossing
checks. Commit ``033b68f`` gives the nets names of their own for the next run.

Sign-off
--------

The whole run (``signoff run signoff/ais_detector.toml``) read run 34's database as the flow left it. The
four netlist checks, the final gate simulation, power and IR drop could not read its netlist, so a second
run (``-D results=build/eco --only equiv,structure,rtl,crossings,gatesim,power,ir,parasitics``) read a copy
with the 15 nets renamed by ``make eco-net-names``, geometry unchanged. Its IR check then stopped on a VSS
feed point that lay on no strap, because the committed feed points predated the current floorplan; they
were written again and ``power,ir`` run a third time. The pending list of the time was the old one, so
checks that otherwise passed show as failed only by their stale pending row; they are marked passed here.

================  ==============================================================================  ========
check             run 34                                                                          status
================  ==============================================================================  ========
lock, design      2 and 14 items                                                                  passed
bench             16 of 16                                                                        passed
coverage          3 of 3                                                                          passed
mutants           2 of 2                                                                          passed
size              2 of 2                                                                          passed
gatesim           synthesized and final netlist (renamed copy), 24 of 24 items                    passed
equiv             final against synthesized netlist (renamed copy), scan_en = 0                   passed
structure         renamed copy                                                                    passed
crossings         renamed copy                                                                    passed
rtl               3,506 of 12,727 registers differ or are unmatched (below)                       failed
placement         legal, taps                                                                     passed
macros            9 SRAMs                                                                         passed
grid              supplies in one piece                                                           passed
routing           4 of 23 items; 34,436 violations in sign-off's count                            failed
antenna           871 nets, worst ratio 1,680 against 400                                         failed
power             101.45 mW (SRAMs at 5 mW each, estimate)                                        passed
ir                VDD 0.456% (8.2 mV), VSS 0.337% (6.1 mV), 3% allowed (estimate)                 passed
drc               27,400 markers of 23 rules (12,731 m1.2, 9,399 m2.2, 2,622 m3.2), fill missing   failed
lvs               8 of 11 items: 1,799 shorts, 56,135 wires touching SRAM met1, fill missing      failed
corners           slow with max RC, fast with min RC, typical                                     passed
parasitics        every loaded net extracted (renamed copy)                                       passed
slack             func setup -1.98 ns ss, +0.69 tt, +2.09 ff; shift setup +0.13 ns ss;             failed
                  hold -0.72 ns ss, -0.54 tt, -0.34 ff in both modes
clocks            clk_core port registers 1.028 ns from the mean (ss), 0.547 ns (tt); clock slew  failed
                  364 ps at tt
electrical        slew over at 4,413 pins (ss), capacitance over at 195 pins                       failed
sdc               21 of 21 items                                                                  passed
constrained       19 of 19 items                                                                  passed
exceptions        3 of 3 items                                                                    passed
record            no runs/signoff.csv yet                                                         failed
================  ==============================================================================  ========

``make eco-net-names`` then renamed the nets in the flow's own copy of run 34's database, so that the
database and the hand-off netlist in ``build/views`` are the ones that the second and third runs judged.

The failures follow from the route. The worst setup path ends at the array control's clock gate through a
``nand2_1`` that drives 247 fF of routed wire with a 3.9 ns slew, and the repair that would have resized
it after the global route was skipped (``excerpts/34_worst_setup_slow.txt``). The worst
hold path runs from an intake port register straight into the coarse lane's gated register, whose clock
arrives 0.69 ns later on the routed tree (``excerpts/34_worst_hold_fast.txt``); hold was repaired after the
tree with placement parasitics. The routed clock tree spreads by 1.82 ns at the slow corner.

The rtl check pairs registers by name. The synthesized netlist names the bits of some two-dimensional arrays
by their flat index (``u_fine.part_high_q[0][21]`` in a 20-bit array), which the check lists as only in the
netlist, while it reports other bits of the same array as differing. Both netlists pass every bench run
(gatesim), so a naming mismatch is the likely cause, but the other reported registers have not been traced.

The GDS lacks the metal fill that the database holds (met1 to met3 fill datatype 28), which LVS's GDS check
reports; the cause in the flow's stream-out has not been traced.
