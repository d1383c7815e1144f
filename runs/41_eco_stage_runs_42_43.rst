Runs 42 and 43: the east-column floorplan through sign-off, and the ECO stage
==============================================================================

Run 42 is the first whole ``make signoff`` of the floorplan with the ring's block in the east column (commit
``b3a58da``) and one density for the joint estimator and the fine correlator (``c3e8a9e``, trial 56). It ran
from a clean clone with an empty build folder, with
``ROUTE_OVERFLOW_ACCEPTED=1 SKIP_ANTENNA_REPAIR_POST_DRT=1 DETAILED_ROUTE_END_ITERATION=11 SIGNOFF_ARGS=--record``.
The stages up to the global route ran at commit ``17380b6``, the detailed route at ``742111a`` and the ECO and
everything after at ``735a05e``; the earlier stages' inputs are the same in content at ``735a05e``. Run 43
restarted that build at the ECO stage with the flow of ``b51d0ea``, which extracts each corner as sign-off does.
Both end SIGNOFF OPEN with 20 checks passed and rtl, routing, antenna, drc, lvs, slack, clocks and electrical
open, the same list as run 38.

Global and detailed route
-------------------------

The global route after the tree and its repair is trial 56's: overflow 694 at 54.9% of capacity, 5.22 m of
wire (``excerpts/42_congestion.txt``, ``congestion.png``). What overflows lies at macro corners and edges: the
west and north edges of ``ring0``, the south-west corner of ``ring5``, the passage between ``coarse1`` and
``ring4``, and the flag search's corner of the east column. The detailed router went 65,815 -> 45,942 -> 42,805
-> 11,159 -> 3,472 -> 1,827 -> 1,258 -> 940 -> 857 -> 649 -> 454 -> 324 in 12 passes on 8 threads (71 min). Run
38 left 2,156 after 6 passes, trial 54 left 2,886 after 6. Of the 324, 216 are met4 spacing faults and shorts
against the reserved-track obstructions. They sit at 30 or so SRAM data pins (``macro_dout``, ``write_data_q``,
``address_q``), the same pins on each macro (``excerpts/42_detailed_route.txt``). The router leaves each of these
pins on met4 just outside the macro edge, within 0.3 um of a reserved track.

This is not a matter of the macros' x positions. The SRAM pins lie on a 0.68 um grid and the reserved tracks
every 3.68 um, so the two patterns never line up. The floorplan's search (``plan_macro_x``) counts only pins
that overlap a track, and leaves 6 or 7 of them a macro. A pin needs about 0.64 um between its centre and a
track's centre for the wire and the spacing. Counted that way, the best x position of either macro still leaves
15 (2 KB macro) or 19 (1 KB macro) of its 72 to 74 bottom-edge met4 pins too close. The yield report counts 104
signal shapes on reserved tracks at the same pins (``excerpts/43_yield_report.txt``). Clearing them needs
another way to reach those pins, or a reserved-track pattern that the statement of work would have to allow;
neither is in this run.

The ECO stage
-------------

Run 42's ECO (``flow/eco.tcl`` of ``c7b55af``) first stopped in the router: 79 nets had wires with short
diagonal steps, which the router refuses (DRT-1010). The extraction had rewritten those wires in the same
session. Commit ``735a05e`` extracts in a session of its own that writes no database, and the ECO then ran
through. Its repair, on the platform's typical extraction in run 42 and on each corner's extraction in run 43:

==============================================  ===========  ===========
figure (slow and fast corners loaded)           run 42       run 43
==============================================  ===========  ===========
extraction                                      typical      ss max, ff min
setup before the ECO                            -0.301 ns    -0.484 ns
hold before the ECO                             +0.034 ns    +0.070 ns
slew misses before the ECO                      2,000        3,217
cells added / resized                           110 / 226    80 / 294
nets without wires after the repair             908          1,109
setup after the repair (resizer's estimate)     +0.057 ns    +0.058 ns
router passes after the ECO                     10           10
router violations at the end                    403          333
==============================================  ===========  ===========

The router routed the bare nets in its first three passes (13,392 and 17,432 violations after the first) and
then repaired. No routed cell moved (FLW-0991).

Sign-off
--------

===================================  ==============================  ==============================
check                                run 42                          run 43
===================================  ==============================  ==============================
setup, ss, func                      -0.934 ns, 48 endpoints         -3.685 ns, 65 endpoints
hold, tt / ff                        -0.081 / -0.102 ns, 1 endpoint  -0.076 / -0.098 ns, 1 endpoint
port-register skew, clk_core, ss     0.568 ns, 4 of 163 over         0.562 ns, 4 of 163 over
clock slew at tt                     250.5 ps, 1,611 of 11,858 over  278.0 ps, 1,630 of 11,858 over
slew / capacitance misses at ss      1,894 / 15                      820 / 27
sign-off's router count              394                             327
DRC on the GDS                       35                              23
LVS                                  11 shorts, 3 at a macro edge    12 shorts, 3 at a macro edge
antenna                              803 nets                        808 nets
IR drop VDD / VSS (estimate)         0.32% / 0.53%                   0.32% / 0.53%
power (estimate)                     103.08 mW                       103.09 mW
===================================  ==============================  ==============================

Run 38 had setup at -4.88 ns, 1,288 DRC faults, 79 shorts and 3,302 wires inside the 512x32 macros' met1.

Run 42's worst setup path (``u_fine/g_row[2].u_cell1``, ``next_reference_re[2]`` to ``product_ir_q[14]``) ends on
a ``nor3_2`` driving 74 fF with a 1.94 ns edge. The ECO had not seen that edge at typical extraction, and run
43's extraction of each corner found it and repaired it. Run 43's worst path (``excerpts/43_worst_paths.txt``)
then runs from the flag search's ``entry_valid[3]`` to the fine correlator's ``result_c_im[7]`` through
``wire604``, a buffer that the ECO's ``repair_design`` added. After the ECO's route its net carries 849 fF, and the
next buffer takes 4.15 ns. The repair placed that buffer for a short wire, and the router then took the new net
around the congested corner of the east column. One pass of repair and route does not converge here: the
changed nets need a second round, or guides that keep them short. The one hold miss is a scan path
(``u_fine/start_count_q[14]`` to ``u_queue/queue/read_data[27]`` SCD) at tt and ff. The ECO repairs hold at the
slow and fast corners on the flow's own view of each.

The project's checks: the floorplan and scan check, scan shift through all nine chains, the four-state reset
simulation and the port-skew script (extracted from the routed wires, both corners) pass, and each ``-bad`` twin
fails on its planted fault. The yield report fails: 104 signal shapes on reserved tracks (occupancy 25.0 um,
0.006%) and 3,157 clock-trunk shapes off met3 and met4 on 301 of 320 trunk nets, with padding at 0. The detailed
router takes no layer range for a net; it keeps to the global route's guides, which put the trunks on met3 and
met4, only in its first passes.

Trial 57: a second round of the ECO
-----------------------------------

The ECO stage's scripts (as committed at ``b51d0ea``) ran again by hand on run 43's ECO output, in a copy of
the build at 8 threads. They extracted each corner, repaired, routed the changed nets and extracted again, and
OpenSTA then timed the result with both corners loaded. Timed the same way, run 43's database reads exactly
sign-off's figures (setup -3.685 ns, hold -0.098 ns, 820 slew misses), so the flow's view and sign-off's now
agree.

=========================================  ===============  ==================
figure                                     run 43 (round 1)  trial 57 (round 2)
=========================================  ===============  ==================
setup at ss                                -3.685 ns         -5.425 ns
setup TNS                                  -63.7 ns          -44.3 ns
hold (slow and fast loaded)                -0.098 ns         +0.100 ns
slew misses                                820               436
cells added / resized in the round         80 / 294          29 / 94
nets routed again                          1,109             322
router violations at the end               333               320
=========================================  ===============  ==================

The second round mended hold and halved the slew misses, but setup got worse. The worst endpoints are still the
fine correlator's ``result_c_re`` and ``result_c_im`` registers, reached from the flag search's corner of the
east column: the repaired nets were routed again around the same congestion. Further rounds of repair and
route do not converge while the route overflows there. The cause to work on is the congestion and the length of
that path between the two units, so the ECO's round count stays at one.
