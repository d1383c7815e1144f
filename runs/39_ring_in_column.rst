Trial 54: the ring's block in the east column
=============================================

Run 38 showed both ends of channel A to be wrong for the ring's block. At the east end it split the fine
correlator in two, and about 480 of the array's nets ran through it (run 37). At the west end its readers in
the north were across the die, about 80 nets crossed the middle row over the SRAMs, and the flag search's read
beat missed setup by 4.88 ns (run 38). Trial 54 puts the block in the south of the east column, above the
register fence and below the fine correlator's part of the column. There channel A's east mouth, the column up
to the joint estimator and the flag search, and channel B's east end all meet. The fine correlator then has all
of channel A. The fence keeps the plan's area at 60% (``PLAN_RING_DENSITY``) and takes the column's full width,
so it is 343.9 x 323.7 um and holds 61,340 um2 of cells (55%).

The trial starts from the tree of commit ``2924236`` (run 38's flow) and runs placement, the tree and the global
route at 4 threads with ``ROUTE_OVERFLOW_ACCEPTED=1 SKIP_INCREMENTAL_REPAIR=1``, as trials 45 to 53 did.

===========================================  ==========================  ==========================
figure                                       run 38 (block at the west)  trial 54 (block in column)
===========================================  ==========================  ==========================
global-route overflow                        2,275                       965
report cells over ``ring4`` and ``ring5``    679, 422                    43, 81
global-route wirelength                      5.29 m                      5.29 m
setup after the tree (slow, placement)       -0.735 ns                   +0.057 ns
hold buffers after the tree                  1,447                       691
clk_core port registers after the tree       0.119 ns                    0.183 ns
===========================================  ==========================  ==========================

What overflows now is spread thinly: over ``ring0``, ``ring1`` and ``ring2`` (173 cells, vertical), over
``ring5`` (81) and in the north of the east column (158, mostly horizontal, where the flag search fills the
column and the pocket). Detailed routing of the trial (6 passes on 8 threads, ``DETAILED_ROUTE_END_ITERATION=5``, no repair after global
routing, as in run 38) went 77,473, 47,595, 44,189, 13,017, 4,606, 2,886. The violations over ``ring4`` and
``ring5`` fell from 839 (run 38) to 59, but 2,029 now lie in the east column, nearly all met1 shorts and
spacing: 969 between y 600 and 1,000 um, where the joint estimator sits, and 916 between y 1,300 and 1,569 um,
in the flag search. The ring's nets to the flag search and channel B now run up the column through the joint
estimator's fence. The column's share of those nets, or their room, is the next thing to look at; a trial with
the ring's block between the joint estimator and the flag search would be one way to shorten them.

The flow now uses this plan (commit ``b3a58da``). It has not been through a whole
``make signoff`` yet, so the README's figures stay those of run 38.
