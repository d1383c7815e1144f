Run 47 and trials 65 to 68: reserved-track pin clearance, clock nets, registers kept out of ROMs
=================================================================================================

Run 46 left four classes whose causes could be read from its own reports: 222 router faults at SRAM pins
beside the reserved tracks, a clock that reached ``u_queue/pop_word0[29]`` 0.763 ns after the mean at ss, 1,678
clock pins over 150 ps at tt, and 218 registers that sign-off's RTL comparison could not match. This record
takes them in turn. Run 47 is the only full run; the trials worked on copies of run 44's and run 47's builds.

Reserved tracks at the SRAM pins
--------------------------------

The obstruction of each reserved met4 track ran up to the edge of the macro it meets. At ``coarse0``'s
``dout0[14]`` the pin spans x 323.690 to 324.070 um from the macro edge inwards, and the track's obstruction
x 323.230 to 323.530 um ends at that edge, 0.16 um beside the pin: the pin itself breaks met4 spacing (0.3 um)
with the obstruction before any wire is drawn, and where the gap is negative the two touch (run 46: 149
spacing and 72 short faults of this kind). The router cannot reach such a pin from inside the macro either: a
via3 in the pin would need its met3 landing 0.3 um from the macro's met3 strip at 0.62 um inside the edge and
its met4 landing inside the pin, and the two miss by 5 nm.

The pins stand on a 0.68 um grid in groups, the tracks on a 3.68 um period. Over every x offset within one
period, the best position still has 6 of the 2 KB macro's 72 lower-edge pins on a track and 11 more within
spacing of one (7 and 15 for the 1 KB macro), so no macro placement clears them; the floorplan already takes
the position with the fewest on a track (FLW-0926, 6 a macro).

A wire of the chip on such a track could not run up to the macro edge either, since it would short to the
pin or break spacing with it. So the track now ends one pin clearance of 1 um before a macro edge where a
macro met4 pin stands within spacing of it (``yield_reserved_spans`` in ``flow/yield_rules.tcl``; the checks
read the same stretches from ``scripts/reserved_tracks.py``). The clearance holds a via3's met4 landing
(0.33 um) and a spacing (0.3 um) below the pin, rounded up. On run 44's floorplan 273 track ends are pulled
back, 273 um of the 402,691 um of reserved track. The abstract obstructs the clearance, and
``make check-abstract`` passes on an abstract written from run 46's database with it (0 faults). On run 46's
routed database the yield report then counts 12 shapes on the reserved tracks instead of 110: the stubs that
run more than 1 um from the edge.

Run 47 (commit ``ba181d2``, a clean checkout with an empty build folder, to sign-off): the global route
overflowed by 756 (run 44: 723, the same placement flow). The first detailed route ended its 12 passes with
663 violations; none of its met4 faults was at an SRAM pin beside a reserved track, against 222 in run 46.
The rest gathered where the route was already crowded: the joint estimator's part of the east column, ring5's
north-east corner and the flag search's corner. At the routed wires' extraction, setup at ss was +0.024 ns
with 430 slew misses. The ECO's first round repaired 275 nets and routed them again, and that route ended at
960 violations; one of its nets (``u_flag/table_index[2]`` to ``u_joint/frequency_first[7]``) came back with a
7.98 ns edge at ss, and setup fell to -2.992 ns. The second round found nothing to repair and ended at 780.

=========================================  ===========================  ===========================
figure                                     run 46                       run 47
=========================================  ===========================  ===========================
router violations in sign-off's count      428 (222 at SRAM pins)       746 (51 at SRAM pins)
reserved-track shapes (yield report)       110, occupancy 0.007%        0, occupancy 0.000%
trunk shapes off met3/met4                 3,230 on 329 nets            3,386 on 333 nets
DRC on the GDS / LVS shorts                55 / 20                      126 / 21
antenna nets                               811                          778
setup at ss (func)                         -0.180 ns; output -0.787 ns  -2.992 ns (1 endpoint); outputs met
hold at ss / tt / ff                       +0.371 / +0.165 / +0.100     +0.380 / +0.169 / +0.101
port-register skew at ss                   0.763 ns (4 over)            0.724 ns (4 over)
clock slew at tt                           262.5 ps, 1,678 pins over    331.7 ps, 1,686 pins over
slew / capacitance misses at ss            229 / 7                      420 / 19
=========================================  ===========================  ===========================

The 51 SRAM-pin faults left are stubs that the router ran to 0.9 um from the edge (43) or further (8), where
its via's met4 landing comes within spacing of the track's end: the clearance should hold a met3 track more,
about 2 um, which is the next change. The sign-off verdict is SIGNOFF OPEN with the same 20 checks passed and
the same eight open.

Run 47b is the same build with the ECO left out (``make signoff ECO=0`` on a copy of run 47's build, the first
route's database taken straight to the fill cells): its slack check passes at every corner and
mode: setup +0.024 ns at ss, +1.867 ns at tt, +2.818 ns at ff, +3.905 ns in shift at ss; hold +0.384 ns at ss,
+0.167 ns at tt and +0.073 ns at ff. The verdict reads SIGNOFF FAIL only because ``signoff/pending`` still
holds a slack row that nothing fails under. The rest: 631 router violations (51 at SRAM pins), DRC 122, LVS
38 shorts and 28 wires at SRAM edges, 759 antenna nets, port-register skew 0.711 ns at ss (4 over), clock slew
254.2 ps at tt (1,640 pins over), 430 slew misses at ss and none of capacitance, 3,347 trunk shapes off met3
and met4, and the reserved tracks clean. On this route the ECO's first round made setup worse by 3.0 ns and
the route worse by 115 violations, while it mended none of the slew misses that sign-off counts (430 before,
420 after); in run 46 slew misses went from 344 in the ECO's own extraction before it to 229 in sign-off's after it,
and setup from -0.176 to -0.180 ns. Whether the ECO stays on by default is for the next run to decide: its reroute on the congested
corners is where it fails.

Clock nets across the middle macro row
--------------------------------------

``u_queue/pop_word0[29]`` launches ``scan_out[2]`` and is a port register. Its clock comes down the
``clk_core_regs`` tree, whose buffers the tree builder places without regard to the macro rows. Two levels
cross the middle row (run 46, sign-off extraction at ss):

============================================  =========  ==========  ========  =============
net                                           sinks      routed um   wire fF   slew at ss
============================================  =========  ==========  ========  =============
``clknet_3_6_0_clk_core_regs``                2          2,129       476       0.744 ns
``clknet_4_12__leaf_clk_core_regs``           11         1,597       348       0.669 ns
============================================  =========  ==========  ========  =============

The first is driven from channel A at (2099, 654) um and loads one buffer at (1984, 1150) in channel B and
one at (1748, 646) in channel A; the second is driven from channel A at (1753, 646) and loads 11 buffers in
channel B. Held to met3 and met4, the wires go round ring5 through the gaps between the macro columns, about
2.5 times their bounding box. The port-register balancing after the tree judged these nets by placement
estimates, which take the straight way (0.179 ns worst at ss after balancing), so the detour shows only after
routing. This is the cause of both the port-skew miss and the -0.787 ns at ``scan_out[2]``.

Trial 65 buffered long clock wires after the tree (``repair_clock_nets -max_wire_length 200`` at the head of
``flow/post_cts.tcl``, on run 44's placement). Global route with the fitted parasitics at ss:

=======================================  =============  =============
figure                                   run 44         trial 65
=======================================  =============  =============
buffers added on clock nets              none           614 in 278 nets
hold buffers of the tree's repair        833            1,948
clock pins over 250 ps at ss             58             16
worst clock pin slew at ss               0.316 ns       0.292 ns
worst setup / hold after repair          -0.02 / -0.03  -0.76 / -0.08
global route overflow                    723            1,249
=======================================  =============  =============

The buffers unbalance the tree that the builder had balanced, and hold repair more than doubled; setup got
worse by 0.74 ns and the overflow grew by 526. The change was not kept. The cure belongs in the tree's structure (a crossing per macro gap,
buffered where it leaves the gap) rather than in a repair after it; it is open.

Clock slew at the leaves
------------------------

Of run 46's clock pins over 150 ps at tt (sign-off: 1,678 of 11,858; a count of the 11,931 pins named CLK
with sign-off's tt extraction finds 1,631), the largest groups are the leaves of the flag search's 32 table clocks and of ``u_coarse/lane_clk``. Each table
clock gates 89 registers spread over about 316 by 305 um; the builder gives it a root buffer with 8 branches
(140 to 165 fF of wire, 0.23 to 0.33 ns at the leaf buffers' inputs at tt) and leaves of 15 to 20 registers
over about 250 by 170 um (120 to 200 fF). A ``clkbuf_16`` has about 1 ns of output transition per pF at tt
(0.123 ns at 0.105 pF in the Liberty table), so a leaf that meets 150 ps may carry about 100 fF. The leaves
would have to be cut to about half their size and spread, with room for their buffers beside the registers
(trials 61 and 64 showed there is none at the planned density). Not changed in this run.

Registers in inferred ROMs (trials 67 and 68)
---------------------------------------------

Sign-off's ``rtl`` check on run 47's synthesized netlist (``1_synth.odb`` judged alone with ``--only rtl``)
reports what it reported on run 46's final netlist: 218 of 11,969 registers differ, 68 RTL registers and 16
netlist registers without a partner. So synthesis makes the difference, not the layout. In the joint estimator
``step_fold <= nco_fold(...)`` feeds a constant table (``THIRDS``) through ``nco_finish``. The netlist's
``u_joint/_15853_`` takes its D input from logic of ``frequency_first`` and ``frequency_second``, that is from
before ``step_fold``: yosys had made a ROM of the table, merged the address register into its read port
(``memory_dff``), and mapped the ROM with the register on its data output, under a generated name. A ROM
made of a ``case`` process at read time is mapped to logic before that (``flow/synth_register_arrays.tcl``),
but tables indexed by a part select become ROMs only inside ``synth``.

=====================================================  ============  ===========  ==========
synthesized netlist, sign-off ``--only rtl``           registers     RTL only     netlist
                                                       differing                  only
=====================================================  ============  ===========  ==========
run 47 (stock synthesis)                               218           68           16
trial 67: ``-nordff`` on every ``synth`` call          95            52           0
trial 68: trial 67 and every flip-flop kept            102           13           0
=====================================================  ============  ===========  ==========

Trial 67 keeps the registers where the RTL has them; the stock script calls ``synth`` three times and passes
``SYNTH_ARGS`` only to the later two, so ``flow/synth.tcl`` wraps the command and then sources the stock
script (``SYNTH_SCRIPT``). It gives 60,851 cells against 60,493 (+0.6%) and 11,501 flip-flops against 11,498.
The 95 left come through 52 register bits of ``u_fine`` (``part_low_q``, ``step_q``, ``age_low_q``,
``part_high_q``, ``frequency_q[0]`` and others) and ``u_coarse.sum_qi_q[0]`` and ``sum_qq_q[0]``. Trial 68
kept every flip-flop (``keep`` on all of them), which added about 588 flip-flops that synthesis had found constant or
equal to another and still left 13 bits without a partner and 102 differing, so those bits are not simply
removed registers, and keeping registers that serve no function is not a fix: trial 68 was not kept. Trial 67
is in the flow from commit ``dc285e8``; run 47 was synthesized before it.
