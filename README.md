# AIS burst detector

A multichannel AIS burst detector for the VDES receiver SoC, built as one flat block in sky130hd at 80 MHz. It
takes 32 channelized sample streams (eight beams by four GMSK channels), finds AIS bursts by their training
sequence and start flag, refines each candidate on a 32-point timing and frequency grid in a 2 x 4 systolic MAC
array, estimates the amplitudes of overlapping bursts jointly, confirms the HDLC flag, and sends one 64-bit
descriptor per burst to the demodulator. Nine SRAM macros hold the sample ring, the coarse detector's state and
the candidate queue.

![placement](runs/placement.png)

The design is **not signed off**. The figures below come from run 52b unless a row names another run: the
routed database of run 52 (`make signoff` from a clean checkout of commit `80d4a51` with an empty build folder,
16 passes of the detailed router) taken to the end with `ECO=0` and `--record` (`runs/45_retimed_registers_gated_port_registers.rst`).
Run 52's own ECO stage stopped on a router error; from commit `aee61c9` on, such a round is dropped, and run
52, taken on from its routed database at `aee61c9`, passed that same database on (its sign-off was still
running when these figures were written). The pictures are
run 52b's final database and global route. Run 52b ends with 21 checks passed, port-register skew and rtl among
them for the first time, hold at the fast corner missed by 0.084 ps on one input path, and routing, antenna,
DRC, LVS, clock slew and electrical open. `runs/signoff.csv` holds run 51's figures, the last clean `make
signoff` to finish (commit `4c4bff5`, with its ECO): 21 checks passed, setup and hold met at every corner and
mode, 137 router violations, one port register 0.682 ns late.

| target | specification | measured | run |
|---|---|---|---|
| clk_core setup at ss 1.60 V 100 C, 5% OCV, 375 ps uncertainty | slack at least 0 | +0.264 ns; shift mode +2.777 ns; routed with overflow | run 52b, sign-off |
| hold at ss, tt and ff | slack at least 0 (flow margin 0.1 ns) | +0.389 ns ss, +0.098 ns tt, -0.000084 ns ff (one input path, `in_data[3]`); run 51: +0.286, +0.116, +0.098 ns | run 52b and run 51, sign-off |
| port-register skew, clk_core | 3% of the period or 500 ps | 0.245 ns at ss, 0.084 ns at ff; run 51: 0.682 ns at ss (1 of 164 over) | run 52b, sign-off and make port-skew |
| clock slew at the registers | 150 ps at tt | 187.5 ps (937 of 11,848 pins over) | run 52b, sign-off |
| global route on met1 to met4 | no overflow | overflow 839, 55.9% of capacity, most at the flag search's corner, the gap between ring4 and ring5 and the west passage | run 52 |
| detailed route, antenna, DRC, LVS | clean | 116 route violations and 22 shorts (65 of the router's 120 in the joint estimator's tile east of ring5); 737 antenna nets; 16 DRC; 7 shorts and 10 SRAM-edge faults | run 52b, sign-off |
| yield rules (reserved tracks, trunks, padding) | 0 violations | 4, 3,161, 0; reserved-track occupancy 0.000% (0.3 um) | run 52b, make yield-report |
| static IR drop, SRAMs at 5 mW | 3% a rail | VSS 0.53%, VDD 0.32% (estimate: typical-only SRAM model) | run 52b, sign-off |
| power on the bench's workload | reported | 104.5 mW (estimate: typical-only SRAM model) | run 52b, sign-off |
| bench runs | all pass | 9 of 12 pass on the RTL of `9d7ef1b`: `test=latency` (latency case and held case), `test=strong` (long bursts) and `test=wrong_flag` (noise_wait) fail on the detector faults that they test; gate-level runs passed on the final netlist with the earlier cases | bench on RTL; run 52b |
| coverage (lines, branches) | 90% | 99.8%, 99.1% | run 52b's sign-off |
| mutants caught | 85% of 30 over all modules, 70% of 20 in control logic | 93% (28 of 30); 100% (20 of 20) | run 52b's sign-off |
| beats accepted, mean cycles | at most 130 | 16 | bench `test=workload` |
| cycles per candidate x array cells | at most 4,608 | 557 x 8 = 4,456 | bench `test=workload` |
| descriptor latency x array cells | at most 5,600 | 4,794 x 8 = 38,352 (miss: a flag ending on a beat's second sample is found with the stream's next beat); 692 x 8 = 5,536 for the other bursts | bench `test=latency`, RTL of `9d7ef1b` |
| synthesized cells | about 38,000 (estimate); size check at most 114,000 | 60,842 (60,484 at the RTL freeze with the stock synthesis; 79,151 before the revision) | run 52b, sign-off's size figures; `make cell-count` at `2ef7cf9` |
| starting utilization | 44% | 44.0% (634,051 um2 of cells over 1,441,024 um2 of free core) | run 52, FLW-0910 |
| outline | 1.6:1 rectangle, die at most 4,265,600 um2 | core 2501.02 x 1564.00 um, die 2512.06 x 1575.04 um (3.957 mm2) | run 52 |
| region density | 60% at most, padded | east column 65.3%, pocket 63.2%, channel A 59.0%, channel B 54.3% (missed in the east column and pocket; the floorplan check bounds it at 80%) | run 52b, floorplan check |
| intake, descriptor, register pins; macro grid | west, east, south; 3 x 3, south row MX | as planned, middle row set back by the west passage (floorplan check passes) | run 52b, floorplan check |
| scan | nine chains, none changing clock | 8 chains of 1,470 or 1,471 flops on clk_core, one of 79 on clk_cfg; shift simulation passes on the final netlist | run 52b, floorplan check and make scan-shift |

## Status

Closed: the specification, interface and integration documents, the design-review table (DR1 to DR12, R1 to
R9, RV1 to RV4), the bit-exact reference model and its cases, the RTL of the size revision, the self-checking
testbench with twelve runs (including an access in the first cycle after a cfg reset with
`clk_core` running and held still, and a latency pair at -4 and +4 kHz), coverage, the mutation check, the
region plan derived from the synthesized netlist with one rectangular fence a unit, and the hand-off scripts:
an abstract LEF that leaves the reserved met4 tracks open, the pin order file, both with checks that fail on
planted faults, Liberty models written from sign-off's extraction of each corner (`make timing-models`) and
their comparison with the block's own timing, and an ECO stage after the detailed route that repairs on each
corner's extraction, moves no routed cell, routes only the changed nets and keeps a round only if it leaves no
class worse. On run 52b's final database, sign-off's design, size, structure, crossings, placement, equiv, rtl,
grid, parasitics, corners, macros, bench, coverage, exceptions, constrained, SDC, gatesim, mutants, power, IR
drop and goals checks pass, and so do the project's floorplan and scan check, scan shift through all nine
chains, the four-state reset simulation and the port-skew script. Sign-off's rtl check passes with the 52
RTL register bits that synthesis merges, ties or removes listed as retimed, each group with its reason in
`signoff/ais_detector.toml`; 124 of its 36,435 compare points rest on random runs.

Open, each listed in `signoff/pending` with its figure (run 52b unless named):

- Routability. The global route overflows by 839. The east column (65.3%) and the pocket (63.2%) run over the
  plan's 60% once the tree and repairs are in: the flag search and the joint estimator kept their function
  over their cell budgets.
- Routing, DRC, LVS, antenna. 116 route violations and 22 shorts remain in sign-off's count; 65 of the
  router's 120 lie in one 100 um tile of the joint estimator east of ring5, and one net of the fine correlator
  runs into ring5's west edge. DRC on the GDS has 16 faults and LVS 7 shorts and 10 SRAM-edge faults; 737 nets
  break an antenna rule. Antenna repair is skipped while the route overflows: diodes put on after the route
  made it far worse (trial 60), diodes at the global route stopped the legalizer (trial 62), and jumpers alone
  at the global route (trial 74) are not yet routed.
- Hold at the fast corner misses by 0.084 ps on one input path (`in_data[3]` to `u_intake/data_q[1][3]`). The
  ECO's hold round would repair it, but on run 52's route both ECO rounds stopped on a router error
  (DRT-1231, no access point for the tree's dummy load `clkload288/A`, not traced) and were dropped. Run 51,
  whose ECO routed, meets hold everywhere.
- Clocks. 937 clock pins are over the 150 ps allowed at the typical corner (worst 187.5 ps), mostly on the
  leaves of the flag search's 32 table clocks. Splitting the large leaf nets cured the estimate but cost
  routing the block does not have (trials 61 and 64). The port-register skew passes.
- Electrical. 286 pins over the slew limit and 1 over the capacitance limit at ss; a 20% slew margin at the
  global route's repair cost 30% more overflow (trial 71).
- Yield rules. The padding is clean; the reserved tracks carry 4 shapes (SRAM pin stubs, 0.3 um); 3,161 trunk
  shapes lie off met3 and met4 on 348 of 390 trunk nets, most within 5 um of a pin: the detailed router takes
  no layer range for a net, and routing the trunks again on met3 and met4 alone left 8,572 violations
  (trial 63).
- The ECO's acceptance rule is strict: on run 49 it dropped a first round that had mended setup at the
  estimate (-0.201 to +0.115 ns) because its route ended with 575 violations against 527.
- Budgets. The joint estimator has 10,600 cells against 10,000 and the flag search 9,076 against 6,500, each
  with its function kept.
- Mutation survivors (run 52b's sign-off: 28 of 30 and 20 of 20 caught): 23 (the ring's held test at a beat
  index above 2^20, out of reach of any bench run) and 3 (the joint estimator's amplitude saturation at 4095,
  which no burst can drive: the largest single amplitude is about 3,212, and the model's pairs reach 2,202).

Weaknesses of the project's own checks and views:

- The floorplan check bounds each region's density at 80%, not at the plan's 60%, so it passes the east
  column at 65.3% and the pocket at 63.2%; the table above reports the miss.
- Until the port-skew script read its extraction back into the timer, it timed the clock tree without wire
  delay and passed run 43 (0.288 ns) where sign-off failed it. It now extracts each corner with the kit's
  rules and reads sign-off's figures on that database.
- The Liberty models lack the block's derates (`write_timing_model` leaves them out), so their clk_core hold
  requirements read 0.53 to 0.58 ns low at the slow corner (run 48); the integration notes say what the chip must
  add.
- Each SRAM pin's route is judged only against the router's view of the reserved tracks; the yield report
  counts shapes on a track, not spacing to it. The 2 um clearance at SRAM edges is outside the reserved
  stretches, so shapes there are not counted; the floorplan check tests that every reserved stretch is
  obstructed, not that an obstruction stops at the clearance.

Known weaknesses of the detector itself, from the reference model (design review R5 to R8): at Es/N0 10 dB
about half the bursts give a descriptor, and the count is specified to within two samples of the flag's last
sample rather than exactly.

## Running

The test command, which CI runs:

    make ci

It runs `signoff run signoff/ais_detector.toml --only lock,design,bench,coverage,mutants` and, side by side
with it, the flow through global placement with the floorplan and scan check (`make ci-place`), the same check on a deliberately broken
copy of the database, which must fail (`make check-floorplan-bad`), the scan shift and four-state reset
simulations of the placed netlist with their planted faults, and `signoff run --early` on the placed database.

`make place`, `make cts` and `make route` run the flow's stages; `make timing` reports a stage's timing at
one corner, `make cell-count`, `make picture` and `make congestion-picture` give the cell count by unit, the
placement picture and the overflow map. `make signoff` rebuilds everything to GDS and the views, runs the
project's checks and then the whole sign-off; it stops at global routing while the route overflows. Given
`ROUTE_OVERFLOW_ACCEPTED=1 SKIP_ANTENNA_REPAIR_POST_DRT=1 DETAILED_ROUTE_END_ITERATION=N`, it takes the
overflowing route on through N + 1 passes of the detailed router to the GDS, the views and the sign-off run,
so that their failures are known; that database is dirty and not a sign-off candidate. Synthesis runs the
stock script with flip-flops kept out of the ROMs that yosys infers from constant tables (`flow/synth.tcl`). The flow's
estimates take per-corner wire parasitics fitted to sign-off's extraction (`flow/layer_rc.tcl`), and repair
after global routing runs with the global route's parasitics. The ECO stage (`flow/eco.tcl`, a stage of its own after the
detailed route) works on the routed database, extracted at each corner with the kit's rules as sign-off
extracts it (`flow/eco_extract.tcl`), keeps every unchanged cell in place and routes only the changed nets
again, in two rounds: slew, capacitance, setup and hold first, then hold alone on the first round's route.
A round is kept only if it leaves no class worse than it found it (setup, hold, slew, capacitance and router
violations): the second round judges the first on its own extraction and otherwise runs on the router's
database, and a round whose route ends worse than it began, or stops, passes its input on. `ECO=0` leaves the stage out. Antenna repair is skipped while the route overflows.
`make views` builds the hand-off views from the final database: the GDS, the netlist, the slow and fast
Liberty models (each in a session of its own), the abstract LEF from `flow/abstract.tcl`, which leaves the
reserved met4 tracks open, and the pin order file (`scripts/handoff_pins.py`), and checks the last two
(`make check-abstract check-pin-order`, each with a `-bad` twin that must fail on a planted fault).
`make liberty-compare` sets the models' port arcs beside the routed block's own timing.
Unchanged inputs keep the dates that the build last saw (`flow/restamp.py`), so a fresh checkout over an
existing build reruns only the stages whose inputs' content changed.
Placement and the tree run on four threads and routing on eight (`PLACE_CORES` and `ROUTE_CORES` in the
Makefile), because the flow repeats a result exactly only at a fixed thread count.

Required tools, all on the `chip` machine image: the `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout, Python 3
with NumPy, and the sky130A PDK with its SRAM macros (`$PDK_ROOT`).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `pattern_rom.sv` and `sincos_rom.sv` are generated by `scripts/gen_tables.py` |
| `tb/` | the top-level testbench, and the scan shift and reset benches for gate netlists |
| `model/` | the bit-exact reference model and the burst generator |
| `tests/cases/` | bench cases written by `scripts/gen_cases.py` |
| `constraints/` | SDC for the flow and for the `func` and `shift` modes |
| `flow/` | ORFS configuration and the project's Tcl hooks (floorplan, pins, power grid, yield rules, scan, fences, clock tree, routing) |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes and design review |
| `scripts/` | case and table generators, and the project's checks (floorplan, yield rules, skew, scan shift, reset) |
| `runs/` | table of runs, run records, placement picture, congestion map and report excerpts |
