# AIS burst detector

A multichannel AIS burst detector for the VDES receiver SoC, built as one flat block in sky130hd at 80 MHz. It
takes 32 channelized sample streams (eight beams by four GMSK channels), finds AIS bursts by their training
sequence and start flag, refines each candidate on a 32-point timing and frequency grid in a 2 x 4 systolic MAC
array, estimates the amplitudes of overlapping bursts jointly, confirms the HDLC flag, and sends one 64-bit
descriptor per burst to the demodulator. Nine SRAM macros hold the sample ring, the coarse detector's state and
the candidate queue.

![placement](runs/placement.png)

The design is **not signed off**. Run 38 (`make signoff` from a clean checkout of commit `631ba3a`, figures
below from it unless a row names another run) took the frozen RTL (`2ef7cf9`) to a GDS, the views and a whole
sign-off run with `--record`: SIGNOFF OPEN, with 20 checks passed and rtl, routing, antenna, DRC, LVS, slack,
clocks and electrical open. Run 38 had the ring's block at the west end of channel A, which took the global
route's overflow from 5,066 to 2,275 and the detailed router's violations from 53,991 to 2,156. What overflowed
there was about 80 nets that cross the middle SRAM row over the SRAMs, and the flag search's read beat, which
reaches the ring's grant across the die, missed setup by 4.88 ns (`runs/38_ring_west_and_crossings.rst`).
The flow at `b3a58da` and later places the block in the east column instead (trial 54: overflow 965, setup met
after the tree), which no whole run has yet taken to sign-off.

| target | specification | measured | run |
|---|---|---|---|
| clk_core setup at ss 1.60 V 100 C, 5% OCV, 375 ps uncertainty | slack at least 0 | -4.88 ns (430 of 27,962 endpoints), routed with overflow | run 38, sign-off |
| hold at ss, tt and ff | slack at least 0 (flow margin 0.1 ns) | -0.68 ns ss, -0.44 ns tt, -0.23 ns ff, routed with overflow | run 38, sign-off |
| port-register skew, clk_core | 3% of the period or 500 ps | 0.825 ns at ss (148 of 164 over) | run 38, sign-off |
| clock slew at the registers | 150 ps at tt | 390 ps (425 of 11,858 pins over) | run 38, sign-off |
| global route on met1 to met4 | no overflow | overflow 2,275, 55% of capacity; 679 over ring4, 422 over ring5 | run 38 |
| detailed route, antenna, DRC, LVS | clean | 2,158 route violations after 6 passes; 728 antenna nets; 1,288 DRC; 79 shorts | run 38, sign-off |
| yield rules (reserved tracks, trunks, padding) | 0 violations | 108, 2,686, 0; reserved-track occupancy 0.007% | run 38, make yield-report |
| static IR drop, SRAMs at 5 mW | 3% a rail | VSS 0.53%, VDD 0.33% (estimate: typical-only SRAM model) | run 38, sign-off |
| power on the bench's workload | reported | 103.6 mW (estimate: typical-only SRAM model) | run 38, sign-off |
| bench runs | all pass | 12 of 12 pass on RTL; gate-level runs pass on the final netlist | CI at `dd44b29` (RTL of `2ef7cf9`); run 38 |
| coverage (lines, branches) | 90% | 99.8%, 99.1% | CI at `dd44b29` |
| mutants caught | 85% of 30 over all modules, 70% of 20 in control logic | 93% (28 of 30); 100% (20 of 20) | CI at `dd44b29` |
| beats accepted, mean cycles | at most 130 | 16 | bench `test=workload` |
| cycles per candidate x array cells | at most 4,608 | 557 x 8 = 4,456 | bench `test=workload` |
| descriptor latency x array cells | at most 5,600 | 692 x 8 = 5,536 | bench `test=latency` |
| synthesized cells | about 38,000 (estimate); size check at most 114,000 | 60,484 (79,151 before the revision) | `make cell-count`, `2ef7cf9` |
| starting utilization | 44% | 44.0% (632,417 um2 of cells over 1,437,310 um2 of free core) | run 35 |
| outline | 1.6:1 rectangle, die at most 4,265,600 um2 | core 2499.64 x 1564.00 um, die 2510.68 x 1575.04 um (3.954 mm2) | run 35 |
| region density | 60% at most, padded | fences at global placement: flag search 57%, joint 57%, registers 56%, ring 55%, coarse lane and queue 42% (unpadded); final cells by region: channel A 57.1%, channel B 52.4%, east column 63.7%, pocket 62.4% | run 38, FLW-0930 and floorplan check |
| intake, descriptor, register pins; macro grid | west, east, south; 3 x 3, south row MX | as planned, middle row set back by a 50.6 um west passage (floorplan check passes) | run 38, floorplan check |
| scan | nine chains, none changing clock | 8 chains of 1,471 or 1,472 flops on clk_core, one of 79 on clk_cfg; shift simulation passes on the final netlist | run 38, floorplan check and make scan-shift |

## Status

Closed: the specification, interface and integration documents, the design-review table (DR1 to DR12, R1 to
R9, RV1 to RV4), the bit-exact reference model and its cases, the RTL of the size revision, the self-checking
testbench with all twelve runs passing (including an access in the first cycle after a cfg reset with
`clk_core` running and held still, and a latency pair at -4 and +4 kHz), coverage, the mutation check, the
region plan derived from the synthesized netlist with one rectangular fence a unit, and the hand-off scripts:
an abstract LEF that leaves the reserved met4 tracks open, the pin order file, both with checks that fail on
planted faults, and a comparison of the Liberty models with the block's own timing. On run 38's final
database, sign-off's design, size, structure, crossings, placement, equiv, grid, parasitics, corners, macros,
bench, coverage, exceptions, constrained, SDC, gatesim, mutants, power, IR drop and goals checks pass, and so
do the project's floorplan and scan check, scan shift through all nine chains and the four-state reset
simulation. The port-skew check's own failure test now delays the latest port register that is within the
limit, so it no longer misses where the fixed register was already over (run 37).

Open, each listed in `signoff/pending` with its figure:

- Routability. The global route of run 38 overflows by 2,275. Channel A routes with the ring's block at its
  west end, but about 80 nets then cross the middle SRAM row over `ring4` and `ring5`, where the SRAMs leave no
  track. A step that buffers every crossing net in the passage, a gap or the east column (`GAP_BUFFERS = 1`)
  took them off the SRAMs but cost the flag search's read beat 1.9 ns, so it is off (trials 50 to 53). Since
  commit `b3a58da` the flow puts the ring's block in the south of the east column instead, with the fine
  correlator in all of channel A: at global route the overflow fell to 965 and setup was met after the tree
  (trial 54, `runs/39_ring_in_column.rst`). Its detailed route left 2,886 violations after six passes, only 59
  of them over `ring4` and `ring5` but 2,029 in the east column, where the ring's nets to the north now run
  through the joint estimator's fence. That floorplan has not been through `make signoff` yet.
- Routing, DRC, LVS, antenna. 2,156 violations remained after six passes of the detailed router, 839 of them
  over `ring4` and `ring5`; 1,288 DRC faults, 79 shorts and 728 antenna nets follow from that route. Repair
  after global routing and antenna repair are skipped while the route overflows.
- Timing. Setup misses by 4.88 ns at the slow corner on the flag search's read beat through the ring's grant,
  which is now across the die, on a wire that repair after global routing would have buffered; after the tree
  the ring's grant to the fine correlator's read beat already missed by 0.74 ns, a path that is longer than
  the period (balancing its registers' clocks made it worse). Hold misses by up to 0.68 ns. The clk_core port
  registers drift 0.8 ns from the mean once the clock wires are routed, and the clk_core trunk crosses `ring4`
  on met1 and met2, because the tree builder places its buffers without regard to the SRAMs.
- Clock slew. 425 clock pins are over the 150 ps allowed at the typical corner (worst 390 ps).
- Yield rules. 108 signal shapes on reserved met4 tracks, at SRAM pins that no macro position keeps clear,
  and 2,686 trunk shapes off met3 and met4 on 292 of 327 trunk nets, most of them detours of the overflowing
  route.
- Sign-off's rtl check: all 218 differing registers come through 68 RTL registers without a partner (unread or
  constant ones that synthesis removes, and the joint estimator's step selection, which it recodes) and 16
  netlist registers without one; the `[[retimed]]` entries for them are not yet written.
- Budgets. The joint estimator has 10,600 cells against 10,000 and the flag search 9,076 against 6,500, each
  with its function kept.
- Mutation survivors (CI's mutation run at commit `dd44b29`, and run 38's sign-off: 28 of 30 and 20 of 20
  caught): 23 (the ring's held test at a beat index above 2^20, out of reach of any bench run) and 3 (the joint
  estimator's amplitude saturation at 4095, which no burst can drive: the largest single amplitude is about
  3,212, and the model's pairs reach 2,202).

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
so that their failures are known; that database is dirty and not a sign-off candidate. Repair after global
routing runs with the global route's parasitics, and the ECO stage (`flow/eco.tcl`, a stage of its own after
the detailed route) repairs slew, capacitance, setup and hold on the extracted routed database, keeps every
unchanged cell in place and routes only the changed nets again; `ECO=0` leaves it out. Antenna repair is skipped while the route overflows.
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
