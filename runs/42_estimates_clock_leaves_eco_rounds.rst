Trials 58 to 64 and runs 44 to 46: fitted wire parasitics, split clock leaves, the ECO's second round
===================================================================================================

Run 43 left three faults whose cause lay in the flow rather than the floorplan: the repairs before the route
saw about half the slow corner's wire resistance, the tree's leaf nets were too large for the 150 ps allowed
at tt, and one scan hold path moved by 0.2 ns in the ECO's own route. The project's port-skew script also
read a different figure from sign-off's. These trials worked on copies of run 42's build (placement, tree and
global route) and run 43's routed database, each on a database that had not changed since.

Port-skew script
----------------

The script extracted the routed wires and then timed the tree, but extraction alone does not annotate the
timer, so the arrivals had no wire delay: mean clk_core arrival 2.50 ns at ss against sign-off's 4.94 ns, worst
port register 0.288 ns from it, a pass. It now extracts each corner with the kit's rules and per-cut
resistance, as the ECO does, writes the SPEF and reads it back (commit ``73b7e22``). On run 43's final
database it reads sign-off's figures exactly::

  clk_core at slow: 11777 registers, mean arrival 4.942 ns (SDC reference 4.942 ns)
    163 port registers, worst 0.562 ns from the mean, limit 0.500 ns, 4 over
  PORT SKEW FAIL at slow: 4 of 238 port registers over the limit
  clk_core at fast: 11777 registers, mean arrival 1.784 ns (SDC reference 1.784 ns)
    163 port registers, worst 0.180 ns from the mean, limit 0.500 ns, 0 over

Fitted wire parasitics (trial 59)
---------------------------------

Every net of run 43's routed database (5_2_route_dr.odb, 63,180 signal and clock nets) was read with its two
sign-off SPEFs, and each net's extracted wire capacitance and total resistance were fitted by least squares
to its routed length on each layer and its cuts. The cut resistances came back within 8% of the kit's
per-cut figures, and the relative error of the capacitance fit is 15% (slow) and 12% (fast) a net.

=======  ==================  ==================  ==================
layer    platform R / C      slow R / C          fast R / C
=======  ==================  ==================  ==================
met1     0.893 / 0.172       1.672 / 0.200       0.941 / 0.166
met2     0.893 / 0.136       1.669 / 0.184       0.939 / 0.143
met3     0.157 / 0.215       0.232 / 0.244       0.127 / 0.199
met4     0.157 / 0.148       0.233 / 0.189       0.128 / 0.161
=======  ==================  ==================  ==================

(ohm/um and fF/um.) The platform's one set is close to the fast corner, but at the slow corner met1 and met2
have nearly twice its resistance and met2 and met4 about a quarter more capacitance. That is why run 43's
route went into its ECO with 3,217 slew misses after repairs that had seen none. ``flow/layer_rc.tcl`` now
gives each corner its own figures, and the placement estimate takes the routed mix of layers (commit
``11df594``). The global route and its repair on run 42's tree with these figures (trial 59):

===========================================  ===============  ===============
figure                                       run 42           trial 59
===========================================  ===============  ===============
overflow after the repair                    694              662
slew / capacitance misses found              772 / 25         1,427 / 46
buffers inserted by repair_design            228              524
setup endpoints repaired                     141              265
setup at ss after the repair                 +0.045 ns        -0.152 ns
===========================================  ===============  ===============

The repair now sees and mends what sign-off would find, and leaves an honest -0.152 ns where it had reported a
pass.

Clock leaves (trials 58 and 61)
-------------------------------

Run 43's clock pins over 150 ps at tt sit on leaf nets of 15 to 22 registers, driven by ``clkbuf_16`` with 94 to
148 fF of wire: 22 registers over 431 by 11 um in channel B, 16 to 19 over about 150 by 160 um for each entry
of the flag search's table. Trial 58 ran the tree with smaller clusters (``-sink_clustering_size 10
-sink_clustering_max_diameter 30``) on run 42's placement. It added 780 clock buffers, and the typical-corner
estimate got worse, from 362 to 443 pins over 150 ps. The table's leaves are branches of small gated trees,
not sink clusters, so the option does not reach them.

``flow/clock_leaves.tcl`` (commit ``f99ce29``, since removed) split each leaf net whose estimated edge at the
slow corner exceeded 0.15 ns: a copy of its buffer, fed from the same net and placed at the centre of the far
half of its registers, took that half. Nets that reached a macro or a clock gate kept their shape, and the tree builder's
dummy loads stayed where they were. On run 42's placement the CTS stage split 513 leaves in three passes (trial
61). The typical-corner estimates (placement parasitics, platform rules, 11,931 clock pins):

====================  ========  ========
clock pins            run 42    trial 61
====================  ========  ========
over 150 ps           362       5
over 120 ps           2,488     62
over 100 ps           3,721     68
worst                 270 ps    270 ps
====================  ========  ========

The five left are clock-gate inputs on the trunk. The port-register balancing that follows brought the 163
clk_core port registers to 0.211 ns of the mean at the slow corner. On run 43 the routed count over 150 ps
(1,783 with the flow's own extraction) is about the estimate's count over 120 ps, so the route added about
30 ps; whether the routed tree now meets 150 ps is for the next full run to show.

The ECO's second round (trials 60 and 62)
------------------------------------------

Run 43's one hold miss (-0.098 ns at ff) appeared in the ECO's own route: the repair had left it at +0.100 ns
by the estimate. A second round on the first round's route, extracted again, repairs hold only. Trial 60 ran
that round on run 43's database with antenna diodes as well, from the routed wires' own check:

==============================================  ===========
trial 60 (run 43's ECO output)                  figure
==============================================  ===========
hold before / after the repair (estimate)       -0.098 / +0.100 ns, 7 buffers
antenna nets (check_antennas)                   808, the same nets as sign-off's
diodes inserted                                 2,844
placed against the padding by the repair        691 (DPL-0011), legalized again
nets routed again                               952
router violations after passes 0 to 8           26,167, 7,801, 6,708, 3,526, 2,663, 2,159, 2,009, 1,868, 1,817
==============================================  ===========

The router had 333 violations before that round. The repair takes the wires off every net that it gives a
diode, and in the congested corners the router did not find room for them again within ten passes, so the
diodes left the block far worse than the antennas they were meant to fix. Trial 62 put diodes on at the
global route instead (``-diode_only -allow_congestion``, 1,191 nets). The legalizer behind the repair moved
placed cells to make room and then failed on three of them in the flag search's corner (DPL-0036). The second
round therefore repairs hold only (commit ``afe4e34``), and the 808 antenna nets stay open with sign-off's
check.

Runs 44 and 45, and trials 63 and 64
------------------------------------

Run 44 (commit ``c3f62c8``: fitted parasitics, second round with diodes, no clock leaves) and run 45 (commit
``afe4e34``: fitted parasitics, clock leaves, second round hold only) started from clean checkouts. Run 44 placed
and routed as run 42 had: global-route overflow 723 (run 42: 694) after a repair that found 907 slew misses and
left setup at -0.103 ns, and the detailed router at 78,156 -> 48,191 -> 43,911 -> 13,283 -> 5,400 -> 2,703 ->
1,815 -> 1,293 after eight passes (run 42: 940). It was stopped there, because its second ECO round was the one
that trial 60 had shown to fail, and its build was taken on as run 46 below.

Run 45 failed at the global route: overflow 18,019 at 60.7% of capacity, setup -2.167 ns after the repair. The
clock leaves had put 518 ``clkbuf_16`` at the centres of their registers, in regions at their planned
density, and the legalization after them moved the other cells 90,466 um in all and lengthened the wires by 8%
(run 44's: 967 um, 0%). Run 45 was stopped.

Trial 64 legalized the new buffers alone with every other cell locked. They then moved 132 um on average (at
most 360 um) to find room, and the typical-corner estimate still improved (over 150 ps: 5; over 120 ps: 240;
run 44: 384 and 2,491). The global route overflowed by 1,801 at 57.2%, against run 44's 723. Halving the
leaves costs routing that the block does not have, so the split was taken out of the flow again; a leaf
buffer needs room kept for it at placement before this can work. The tree's leaf slew stays open.

Trial 63 took the 320 clock trunk nets of run 43's routed database off and routed them again with met3 and
met4 only, for three passes: 9,834 -> 8,772 -> 8,572 violations, nearly all met3 shorts and spacing in the flag
search's corner (``clknet_0_u_flag/g_table[*].table_clk`` among them). met3 has no room there for the trunks
alone, so the trunk rule stays open as well.

Run 46
------

Run 46 is run 44's build (commit ``c3f62c8`` up to the global route) taken on at the detailed route with the
flow of commit ``6eb48ae``, whose ECO stage is ``afe4e34``'s: two rounds, the second hold only.
The global route is run 44's (``excerpts/46_congestion.txt``): overflow 723 at 55.9% of capacity, 5.36 m of
wire. The detailed router went 78,156 -> 48,191 -> 43,911 -> 13,283 -> 5,400 -> 2,703 -> 1,815 -> 1,293 ->
1,100 -> 960 -> 745 -> 525 in 12 passes (run 42: 324). The repairs before the route put in 316 buffers and
resized 803 cells where run 42's had put in 228 and resized 716, and those cells sit where the route was
already short of room.

The fitted parasitics did what they were meant to do at the ECO. The routed wires, extracted as sign-off
extracts them, went into the ECO with far less to mend than run 43's:

==============================================  ===============  ===============
figure (slow and fast corners loaded)           run 43           run 46
==============================================  ===============  ===============
setup before the ECO                            -0.484 ns        -0.176 ns
setup TNS before the ECO                        -5.521 ns        -0.263 ns
hold before the ECO                             +0.070 ns        +0.073 ns
slew / capacitance misses before the ECO        3,217 / 7        344 / 0
cells added / resized by the first round        80 / 294         20 / 56
nets routed again by the first round            1,109            233
router violations after the first round         333              476
setup after the first round's route             -3.685 ns        -0.855 ns
hold after the first round's route              -0.098 ns        +0.102 ns
slew / capacitance misses after it              820 / 27         229 / 7
==============================================  ===============  ===============

The first round's route still costs setup: the repair's estimate read +0.057 ns, and the 233 nets that it
routed again came back at -0.855 ns (TNS -1.127 ns). The second round found no hold violation and changed
nothing, and its route only repaired violations.

Sign-off (``--record``, ``signoff.csv``) ends SIGNOFF OPEN with the same 20 checks passed and the same eight
open as run 43 (``excerpts/46_worst_paths.txt``, ``46_yield_report.txt``, ``46_detailed_route.txt``):

======================================  ===================  ===================
figure                                  run 43               run 46
======================================  ===================  ===================
setup at ss, func                       -3.685 ns, 65 ends   -0.180 ns, 2 ends
output setup at ss, func                met                  -0.787 ns (scan_out[2])
hold tt / ff                            -0.076 / -0.098 ns   +0.165 / +0.100 ns
port-register skew at ss                0.562 ns, 4 over     0.763 ns, 4 over
clock slew at tt                        278 ps, 1,630 over   262.5 ps, 1,678 over
slew / capacitance misses at ss         820 / 27             229 / 7
sign-off's router count                 327                  428
DRC on the GDS / LVS shorts             23 / 12              55 / 20
antenna nets                            808                  811
yield rules (tracks, trunks, padding)   104, 3,157, 0        110, 3,230, 0
IR drop VDD / VSS (estimate)            0.32% / 0.53%        0.32% / 0.53%
power (estimate)                        103.09 mW            103.9 mW
======================================  ===================  ===================

The project's checks: floorplan and scan, scan shift, the four-state reset simulation and every ``-bad`` twin
pass; the yield report and the port-skew script fail, as sign-off's items do. The new output-setup miss and
the larger port skew both come from ``u_queue/pop_word0[29]``, the launch register of ``scan_out[2]``, which
the port-register balancing took behind delay buffers; that register's clock is the next item to trace. The
route's new faults at ring5's north-east corner sit where the first repair's extra buffers crowd the mouth
of channel B.
