Trials 55 and 56: an ECO on the routed database, and one density for the joint estimator and the fine correlator
=================================================================================================================

Trial 54 left two things to settle before the next whole run: the setup misses that the detailed route
leaves, and the 969 detailed-route violations in the west 50 um of the joint estimator's fence.

Trial 55: repair on trial 54's routed database
----------------------------------------------

Trial 54's route came out of the detailed router with setup at -4.51 ns and hold at -0.061 ns (slow and fast
corners loaded, the global route's parasitics). Most of the setup misses sat behind slow edges on detoured
wires, so the trial ran the electrical repair first. In one openroad session on that database:

===============================  ===========  ==========  ===================================
step                             setup (ns)   hold (ns)   what it did
===============================  ===========  ==========  ===================================
routed database                  -4.508       -0.061      814 slew and 29 capacitance misses
``repair_design``                -0.974                   223 buffers
``repair_timing -setup``         -0.145
``repair_timing -hold``                       +0.075      85 hold buffers
===============================  ===========  ==========  ===================================

The router, started again in a fresh session on the repaired database, began its first pass over the whole
design, and the trial was stopped there. Commit ``c3e8a9e`` then ran the same repair in the router's own
session, after its last pass. That version was tested only with a stand-in for the router's second call, and
it kept the old wires of every net that the repair changed. Commit ``c7b55af`` makes the ECO a stage of its
own (``flow/eco.tcl``). It keeps the router's database, extracts the routed wires and repairs on them. It locks
every cell that the repair did not add or resize while the legalizer runs, so that no routed cell moves. It
takes the wires off each net whose pins changed and lets the global route guide those nets again. The
detailed router keeps the wires of the routed nets in its first three passes and routes only the bare ones.
Run 42 is the first run of that stage on a real route.

Trial 56: one density for the joint estimator and the fine correlator
---------------------------------------------------------------------

In trial 54 the joint estimator's fence held its cells at 57% of its area and the fine correlator's part of the
column far less. The 969 met1 shorts lay at the joint estimator's west edge, at 22 to 30 pins per 100 um2 and
65 to 80% local density. About 75% of the wire there was the joint estimator's own, and the global route showed
almost no overflow in that area. The plan now gives both units one density (procs ``plan_ring_height`` and
``plan_room_fine`` in ``flow/floorplan_plan.tcl``, message FLW-0928). That moves the split between them to
y = 585.56 um and gives the joint estimator 56% in the placer's padded view. Placement, the tree and the global
route ran at commit ``c3e8a9e``'s flow, 4 threads, with the repair after global routing on:

===========================================  ==========  ==========
figure                                       trial 54    trial 56
===========================================  ==========  ==========
joint estimator's fence, cells of its area   57%         52%
global-route overflow                        965         694
global-route wirelength                      5.29 m      5.22 m
setup after repair at global route (slow)    n/a         +0.045 ns
hold after repair at global route            n/a         +0.100 ns
===========================================  ==========  ==========

One endpoint stayed below the 0.05 ns setup margin. Antenna repair at global routing ran for over 10 minutes on
one thread, after 1,307 violations, 514 jumpers and 4,119 diodes, and was stopped. It stays skipped while the
route overflows (``flow/global_route_post.tcl``). The detailed route of this plan is that of run 42.
