# AIS burst detector

A multichannel AIS burst detector for the VDES receiver SoC, built as one flat block in sky130hd at 80 MHz. It
takes 32 channelized sample streams (eight beams by four GMSK channels), finds AIS bursts by their training
sequence and start flag, refines each candidate on a 32-point timing and frequency grid in a 2 x 4 systolic MAC
array, estimates the amplitudes of overlapping bursts jointly, confirms the HDLC flag, and sends one 64-bit
descriptor per burst to the demodulator. Nine SRAM macros hold the sample ring, the coarse detector's state and
the candidate queue.

![placement](runs/placement.png)

The design is **not signed off**. The layout figures below come from run 57, the last layout taken through
sign-off: the RTL of commit `71f7a7b`, taken from the global route of trial 77 through 16 passes of the detailed
router, the ECO stage, the GDS, the views and `make signoff` with `--record`
(`runs/47_flag_corner_queue_fence.rst`). The picture is run 57's final database, and `runs/signoff.csv` holds
run 57's figures. This revision's RTL (commit `f166143`, with the data-test, odd-window and earlier flag-search
mends) was placed and globally routed in run 63 (commit `951a007`): first global route 628, setup -0.438 ns at the
slow corner after the repair at the global route, 889 overflow after it, 612 of that in the flag search's fence.
Its detailed route stood at 11,976 violations after six passes when this revision landed (run 61: 3,282), so it has no
route, GDS or sign-off (`runs/50_data_test_odd_try_and_flag_fence.rst`). The function figures (bench, coverage,
mutants) are from a CI dry run from a clean clone of commit `5f4cd9f`, whose RTL and cases are this commit's.

| target | specification | measured | run |
|---|---|---|---|
| clk_core setup at ss 1.60 V 100 C, 5% OCV, 375 ps uncertainty | slack at least 0 | -0.252 ns on 2 of 27,958 endpoints (`u_intake/stream_q` to `u_coarse/index_q[7]`); shift mode +3.221 ns; routed with overflow | run 57, sign-off |
| hold at ss, tt and ff | slack at least 0 (flow margin 0.1 ns) | +0.353 ns ss, +0.125 ns tt, +0.099 ns ff | run 57, sign-off |
| port-register skew, clk_core | 3% of the period or 500 ps | 0.315 ns at ss | run 57, sign-off |
| clock slew at the registers | 150 ps at tt | 218.2 ps (481 of 11,856 pins over) | run 57, sign-off |
| global route on met1 to met4 | no overflow | 969 in run 57; 628 at the first global route of this revision's RTL (889 after the repair at the global route) | trial 77, run 57 and run 63 |
| detailed route, antenna, DRC, LVS | clean | 258 route violations and 16 shorts; 586 antenna nets; 85 DRC; 828 faults at the 512x32 macros' edges and 1 short | run 57, sign-off |
| yield rules (reserved tracks, trunks, padding) | 0 violations | 4, 2,963, 0; reserved-track occupancy 0.000% (0.3 um) | run 57, make yield-report |
| static IR drop, SRAMs at 5 mW | 3% a rail | VSS 0.53%, VDD 0.32% (estimate: typical-only SRAM model) | run 57, sign-off |
| power on the bench's workload | reported | 107.3 mW (estimate: typical-only SRAM model) | run 57, sign-off |
| bench runs | all pass | 16 of 16 items pass, 39.5 s of simulation against 40 s (on a machine busy with a detailed route) | CI at `5f4cd9f` |
| coverage (lines, branches) | 90% | 99.8%, 99.1% | CI at `5f4cd9f` |
| mutants caught | 85% of 30 over all modules, 70% of 20 in control logic | 93% (28 of 30) and 95% (19 of 20); survivors listed below | CI at `5f4cd9f` |
| beats accepted, mean cycles | at most 130 | 16 | bench `test=workload`, CI at `5f4cd9f` |
| cycles per candidate x array cells | at most 4,608 | 560 x 8 = 4,480 | bench `test=workload`, CI at `5f4cd9f` |
| descriptor latency x array cells, from the beat that holds the flag's last sample | at most 5,600 | 693 x 8 = 5,544 (at the channelizer's rate, flags on either sample of a beat, and the three late-offset bursts) | bench `test=latency`, CI at `5f4cd9f` |
| synthesized cells | about 38,000 (estimate); size check at most 114,000 | 62,226 (the flag search 10,743) | make cell-count on run 63's synthesis (RTL of `f166143`) |
| starting utilization | 44% | 44.0% (632,842 um2 of cells over 1,438,277 um2 of free core) | run 57, FLW-0910 |
| outline | 1.6:1 rectangle, die at most 4,265,600 um2 | core 2500.10 x 1561.28 um, die 2511.14 x 1575.04 um (3.955 mm2) | run 57 |
| region density | 60% at most, padded | channel A 62.0%, east column 64.3% (missed), pocket 57.5%, channel B 49.8% (the floorplan check bounds it at 80%) | run 57, floorplan check |
| intake, descriptor, register pins; macro grid | west, east, south; 3 x 3, south row MX | as planned, middle row set back by the west passage (floorplan check passes) | run 57, floorplan check |
| scan | nine chains, none changing clock | 8 chains of 1,471 or 1,472 flops on clk_core, one of 79 on clk_cfg; shift simulation passes on the final netlist | run 57, floorplan check and make scan-shift |

## Status

Closed: the specification, interface and integration documents, the design-review table, the bit-exact
reference model and its cases (its flag search follows the RTL's acceptance timing), the RTL with the detector
mends below, the self-checking testbench (latency measured from the beat that holds each burst's flag's last
sample, taken from the burst's true timing), the region plan with one rectangular fence a unit and one for the
last-burst table, and the hand-off scripts: an abstract LEF that leaves the reserved met4 tracks open, the pin
order file, both with checks that fail on planted faults, Liberty models written from sign-off's extraction of
each corner, one resolved SDC for each sign-off mode (`make mode-sdc`), and an ECO stage after the detailed
route that repairs on each corner's extraction, moves no routed cell, routes only the changed nets, reruns a
round whose route stops on a pin without access (DRT-1231) with that pin's net rerouted, and keeps a round only
if it leaves no class worse. On run 57's final database (the RTL of `71f7a7b`), sign-off's design, size,
structure, crossings, placement, equiv, rtl, grid, parasitics, corners, macros, exceptions, constrained, SDC,
power, IR drop and goals checks pass (17), and hold is met at every corner.

Detector mends, each with a bench case that fails on the RTL before it:

- The flag search takes an offset only once its samples have arrived (`noise_wait`, in `test=wrong_flag`).
- The coarse lane evaluates the second sample of each beat, so a flag is not found a stream beat late
  (`latency`).
- A result waits in the array only behind an entry of its stream that is being read, decided or sent, so a
  stream that waits for samples holds up no other stream (`held`).
- Phantoms: a match within 800 samples of the stream's last burst is dropped as that burst's own data when the
  ten samples before its flag have a steady envelope at the level of the last burst's own ten samples, which the
  last-burst table now keeps, and the window's amplitude stays below 1.2 times their sum, or, under a single
  answer, when they open at that level and end in the noise. A match whose samples rise from noise into a burst
  (a slow ramp, or for a single a fast one whose first two samples are still noise) is a flag drop. In the
  reference model 20,000 strong single bursts give no phantom alone in their data and one phantom pair at seed 7
  (none at seed 11; 1 pair and 5 alone, and 1 and 2, on the RTL before), and of 942 real second bursts that
  reached the data test in the pair runs one was dropped as data (10 before) (`long_bursts`, `strong_phantom`,
  `phantom_reach`, `phantom_onset`, `phantom_data`, `phantom_end`, `phantom_steady` and `phantom_pair_data` in
  `test=strong`, `stronger_second`, `stronger_near`, `second_after` and `second_under` in `test=pairs`).
- An entry that sends a burst supersedes the other entries of its stream; a newer result no longer drops a
  waiting entry that alone decodes the flag (`superseded_wait` in `test=corners`). A result joins a waiting
  entry of its stream only when its window ends from one sample before to seven after the entry's, so under a
  descriptor stall a later burst is held until the first has written the last-burst table and leaves as a pair
  (`stalled_pair` in `test=drops`).
- A candidate tries offset +1 first with some symbol ends early, its last two one sample early for a window that
  ends on an even sample and `a_-1`, `a_6` and `a_7` two samples early for one that ends on an odd sample, so a
  flag whose last sample is a beat's second sample is decided from that beat without waiting for the next one
  (`late_offset`, `late_offset_even` and `late_offset_odd` in `test=latency`).
- The hand-off SDC is one resolved file for each signed-off mode.

Open, each listed in `signoff/pending` with its figure:

- Layout of this revision's RTL: run 63 placed it and routed it globally (first global route 628, 889 after the
  repair, 612 of it where the flag search's fence runs at 75 to 83% after the repairs, and setup -0.438 ns at
  the slow corner on the global route's parasitics, `u_fine/u_control_gate`). Its detailed route, ECO, GDS and
  sign-off did not finish. The next floorplan must give the flag search and its table more room (record 50).
- From run 57 (RTL of `71f7a7b`): 258 route violations and 16 shorts, 586 antenna nets, 85 DRC faults and 828
  LVS faults at the 512x32 macros' edges, on nets that crossed the middle row over ring5 (the crossing fixes of
  this revision took those nets off ring5 at the global route); setup at ss -0.252 ns on two endpoints; 481 clock
  pins over 150 ps; 376 pins over the slew limit and 1 over the capacitance limit at ss; 4 reserved-track shapes
  and 2,963 trunk shapes off met3 and met4; region density over the plan's 60% in channel A (62.0%) and the east
  column (64.3%).
- Budgets: the joint estimator and the flag search are over their cell budgets with their function kept.
- Mutation survivors 3 and 25, out of reach of any burst, and 96 (the hand-over's waiting test), which no case
  catches since the hand-over also asks a waiting entry to lie beside the result; the `duplicate_answer` case catches survivor 109
  only while its matches land on the joint answer's cycle, which rests on the RTL's exact read timing.

Weaknesses of the project's own checks and views:

- The floorplan check bounds each region's density at 80%, not at the plan's 60%.
- The Liberty models lack the block's derates (`write_timing_model` leaves them out); the integration notes say
  what the chip must add.
- Each SRAM pin's route is judged only against the router's view of the reserved tracks; the yield report
  counts shapes on a track, not spacing to it.

Known weaknesses of the detector itself, from the reference model: at Es/N0 10 dB about half the bursts give a
descriptor (57% within two samples of the flag in 6,000, measured before this revision's mends; the phantom
measure's weak bursts at 10 dB are now found 1,199 times in 2,000); the count is specified to within two samples of the
flag's last sample and is most often one sample early; bursts whose flag's last sample is the first of its beat
are found less often than the others; and 1.4 to 2% of clean single bursts at 60 to 100 LSB with 60 data
symbols give no descriptor within two samples at the channelizer's rate (55 of 4,000 with the flag on a beat's
second sample, 82 of 4,000 at random timing, `python3 -m model.rate second 4000` and `random 4000`). The last
burst's data test cannot tell a second burst within about 1 dB of the first, right after the end of the first
burst's data, from that data when its window's amplitude comes out below 1.2 times the sum of its samples (one
of 942 second bursts in the pair runs), and phantoms in a first burst's data whose samples already carry the
second burst are not caught (part of the 38, 46 and 60 other descriptors in the three pair runs at seed 7,
against 28, 36 and 48 before the odd window's early try, which matches in such data more often). One strong
single burst in 20,000 (seed 7) still gives a phantom pair: decided at a grid point 250 Hz off, its data 42
samples on pairs with it at an amp2 of 1.24 times the sum, above the data test's 1.2.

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
`make signoff` then writes the Liberty models again from sign-off's extraction (`make timing-models`) and one
resolved SDC for each sign-off mode, `ais_detector_func.sdc` and `ais_detector_shift.sdc`, from the final database
with the constraints that sign-off reads (`make mode-sdc`). `make liberty-compare` sets the models' port arcs
beside the routed block's own timing.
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
