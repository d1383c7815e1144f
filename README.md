# AIS burst detector

A multichannel AIS burst detector for the VDES receiver SoC, built as one flat block in sky130hd at 80 MHz. It
takes 32 channelized sample streams (eight beams by four GMSK channels), finds AIS bursts by their training
sequence and start flag, refines each candidate on a 32-point timing and frequency grid in a 2 x 4 systolic MAC
array, estimates the amplitudes of overlapping bursts jointly, confirms the HDLC flag, and sends one 64-bit
descriptor per burst to the demodulator. Nine SRAM macros hold the sample ring, the coarse detector's state and
the candidate queue.

![placement](runs/placement.png)

The design is **not signed off**. The figures below come from run 47 unless a row names another run: `make
signoff` from a clean checkout of commit `ba181d2` with an empty build folder, with `--record`
(`runs/43_pin_clearance_rom_registers.rst`). The placement picture is run 47's final database. It ends SIGNOFF
OPEN, with 20 checks passed and rtl, routing, antenna, DRC, LVS, slack, clocks and electrical open. The
reserved met4 tracks now end a pin clearance before an SRAM edge where a pin stands beside them: their yield
rule is met for the first time (0 shapes) and the router's faults at SRAM pins fell from 222 to 51, but this
route crowded ring5's north-east corner and the joint estimator's part of the east column, and the ECO's
reroute there left a 7.98 ns edge that costs -2.992 ns of setup at one endpoint. The same route taken to
sign-off with the ECO left out (run 47b, `make signoff ECO=0` on a copy of run 47's build) meets setup and hold
at every corner and mode (+0.024 ns at ss, +0.073 ns hold at ff), with 631 route violations.
Commits after `ba181d2` change synthesis (`dc285e8`, not yet laid out) and the input dates (`d4164d1`), and add
records.

| target | specification | measured | run |
|---|---|---|---|
| clk_core setup at ss 1.60 V 100 C, 5% OCV, 375 ps uncertainty | slack at least 0 | -2.992 ns (1 of 27,962 endpoints), outputs met; +0.024 ns with the ECO left out; routed with overflow | runs 47 and 47b, sign-off |
| hold at ss, tt and ff | slack at least 0 (flow margin 0.1 ns) | +0.380 ns ss, +0.169 ns tt, +0.101 ns ff (run 47b: +0.384, +0.167, +0.073) | runs 47 and 47b, sign-off |
| port-register skew, clk_core | 3% of the period or 500 ps | 0.724 ns at ss (4 of 163 over) | run 47, sign-off and make port-skew |
| clock slew at the registers | 150 ps at tt | 331.7 ps (1,686 of 11,858 pins over) | run 47, sign-off |
| global route on met1 to met4 | no overflow | overflow 756, 56.0% of capacity, at macro corners and in the flag search's corner | run 47 |
| detailed route, antenna, DRC, LVS | clean | 746 route violations (51 at SRAM pins); 778 antenna nets; 126 DRC; 21 shorts | run 47, sign-off |
| yield rules (reserved tracks, trunks, padding) | 0 violations | 0, 3,386, 0; reserved-track occupancy 0.000% | run 47, make yield-report |
| static IR drop, SRAMs at 5 mW | 3% a rail | VSS 0.53%, VDD 0.32% (estimate: typical-only SRAM model) | run 47, sign-off |
| power on the bench's workload | reported | 103.9 mW (estimate: typical-only SRAM model) | run 47, sign-off |
| bench runs | all pass | 12 of 12 pass on RTL; gate-level runs pass on the final netlist | CI at `dd44b29` (RTL of `2ef7cf9`); run 47 |
| coverage (lines, branches) | 90% | 99.8%, 99.1% | CI at `dd44b29`; run 47's sign-off the same |
| mutants caught | 85% of 30 over all modules, 70% of 20 in control logic | 93% (28 of 30); 100% (20 of 20) | CI at `dd44b29`; run 47's sign-off the same |
| beats accepted, mean cycles | at most 130 | 16 | bench `test=workload` |
| cycles per candidate x array cells | at most 4,608 | 557 x 8 = 4,456 | bench `test=workload` |
| descriptor latency x array cells | at most 5,600 | 692 x 8 = 5,536 | bench `test=latency` |
| synthesized cells | about 38,000 (estimate); size check at most 114,000 | 60,484 (79,151 before the revision); 60,851 with `dc285e8`'s synthesis | `make cell-count`, `2ef7cf9`; trial 67 |
| starting utilization | 44% | 44.0% (632,417 um2 of cells over 1,437,310 um2 of free core) | run 35 |
| outline | 1.6:1 rectangle, die at most 4,265,600 um2 | core 2499.64 x 1564.00 um, die 2510.68 x 1575.04 um (3.954 mm2) | run 35 |
| region density | 60% at most, padded | joint estimator 56% padded (52% of its fence unpadded); flag search about 68% padded, over the plan's 60% | trial 56 (the placement of runs 42 and 43), FLW-0928 |
| intake, descriptor, register pins; macro grid | west, east, south; 3 x 3, south row MX | as planned, middle row set back by the west passage (floorplan check passes) | run 47, floorplan check |
| scan | nine chains, none changing clock | 8 chains of 1,471 or 1,472 flops on clk_core, one of 79 on clk_cfg; shift simulation passes on the final netlist | run 47, floorplan check and make scan-shift |

## Status

Closed: the specification, interface and integration documents, the design-review table (DR1 to DR12, R1 to
R9, RV1 to RV4), the bit-exact reference model and its cases, the RTL of the size revision, the self-checking
testbench with all twelve runs passing (including an access in the first cycle after a cfg reset with
`clk_core` running and held still, and a latency pair at -4 and +4 kHz), coverage, the mutation check, the
region plan derived from the synthesized netlist with one rectangular fence a unit, and the hand-off scripts:
an abstract LEF that leaves the reserved met4 tracks open, the pin order file, both with checks that fail on
planted faults, Liberty models written from sign-off's extraction of each corner (`make timing-models`) and
their comparison with the block's own timing, and an ECO stage after the detailed route that repairs on each
corner's extraction, moves no routed cell and routes only the changed nets. On run 47's final database,
sign-off's design, size, structure, crossings, placement, equiv, grid, parasitics, corners, macros, bench,
coverage, exceptions, constrained, SDC, gatesim, mutants, power, IR drop and goals checks pass, and so do the
project's floorplan and scan check, scan shift through all nine chains and the four-state reset simulation.

Open, each listed in `signoff/pending` with its figure (run 47):

- Routability. The global route overflows by 756, at macro corners and edges and in the flag search's corner
  of the east column, whose fence is about 68% in the placer's padded view against the plan's 60%: the flag
  search kept its function over its cell budget.
- Routing, DRC, LVS, antenna. 746 route violations remain in sign-off's count, 392 of them at ring5's
  north-east corner and 129 in the joint estimator's part of the east column. 51 are met4 stubs at SRAM pins
  that the router ran past the 1 um reserved-track clearance (run 46 had 222 against obstructions up to the
  macro edge); a clearance of about 2 um is the next change. DRC on the GDS has 126 faults and LVS 21 shorts
  and 12 wires at SRAM edges; 778 nets break an antenna rule. Antenna repair is skipped while the route
  overflows, and diodes put on after the route made it far worse (trial 60).
- Timing. Setup misses by 2.992 ns at the slow corner on one endpoint, through a net that the ECO's reroute
  took round the congestion; before the ECO the routed database had +0.024 ns. Four clk_core port registers
  are up to 0.724 ns from the mean at ss: their clock comes down tree nets that cross the middle macro row and
  go round ring5, which the balancing after the tree judged by straight-line estimates. Buffering long clock
  wires after the tree doubled hold repair and cost 0.74 ns of setup (trial 65). Hold is met at every corner.
- Clock slew. 1,686 clock pins are over the 150 ps allowed at the typical corner (worst 331.7 ps), mostly on
  the leaves of the flag search's 32 table clocks, whose registers spread over about 316 by 305 um each.
  Splitting the large leaf nets cured the estimate but cost routing the block does not have (trials 61 and 64).
- Electrical. 420 pins over the slew limit and 19 over the capacitance limit at ss (run 46: 229 and 7).
- Yield rules. The reserved tracks and the padding are clean; 3,386 trunk shapes lie off met3 and met4 on 333
  of 349 trunk nets, most within 5 um of a pin: the detailed router takes no layer range for a net, and
  routing the trunks again on met3 and met4 alone left 8,572 violations (trial 63).
- Sign-off's rtl check: 218 registers differ, all through 68 RTL registers and 16 netlist registers without a
  partner, and the synthesized netlist alone shows the same, so synthesis makes them. Yosys merged address
  registers into the read ports of ROMs made from constant tables and mapped them with the register on the
  table's output under generated names. With that merge turned off (`flow/synth.tcl`, commit `dc285e8`, not
  yet laid out) the synthesized netlist has 95 differing, through 52 RTL register bits of the fine correlator
  and coarse detector that still have no partner (trial 67).
- Budgets. The joint estimator has 10,600 cells against 10,000 and the flag search 9,076 against 6,500, each
  with its function kept.
- Mutation survivors (CI's mutation run at commit `dd44b29`, and run 47's sign-off: 28 of 30 and 20 of 20
  caught): 23 (the ring's held test at a beat index above 2^20, out of reach of any bench run) and 3 (the joint
  estimator's amplitude saturation at 4095, which no burst can drive: the largest single amplitude is about
  3,212, and the model's pairs reach 2,202).

Weaknesses of the project's own checks and views:

- Until the port-skew script read its extraction back into the timer, it timed the clock tree without wire
  delay and passed run 43 (0.288 ns) where sign-off failed it. It now extracts each corner with the kit's
  rules and reads sign-off's figures on that database (0.562 ns at ss, 0.180 ns at ff).
- The Liberty models lack the block's derates (`write_timing_model` leaves them out), so their clk_core hold
  requirements read 0.57 to 0.65 ns low at the slow corner; the integration notes say what the chip must add.
- Each SRAM pin's route is judged only against the router's view of the reserved tracks; the yield report
  counts shapes on a track, not spacing to it. The 1 um clearance at SRAM edges is outside the reserved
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
database, and a round whose route ends worse than it began passes its input on. `ECO=0` leaves the stage out. Antenna repair is skipped while the route overflows.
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
