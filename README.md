# AIS burst detector

A multichannel AIS burst detector for the VDES receiver SoC, built as one flat block in sky130hd at 80 MHz. It
takes 32 channelized sample streams (eight beams by four GMSK channels), finds AIS bursts by their training
sequence and start flag, refines each candidate on a 32-point timing and frequency grid in a 2 x 4 systolic MAC
array, estimates the amplitudes of overlapping bursts jointly, confirms the HDLC flag, and sends one 64-bit
descriptor per burst to the demodulator. Nine SRAM macros hold the sample ring, the coarse detector's state and
the candidate queue.

![placement](runs/placement.png)

The design is **not signed off**. It is synthesized, placed, scanned and clock-tree built, but its global
route overflows (runs 12 to 33d), so detailed routing cannot finish clean. Run 34 took the best global
route (run 32a's database, RTL of commit `0abf5e5`) through one pass of the detailed router with the flow
of commit `bc12ebf` to a GDS, hand-off views and a whole sign-off run, with its overflow, so that what
fails after routing is known. That database is dirty, and its figures below are a list of failures rather
than a measure of the design. Its sign-off table is in `runs/34_overflowing_route_to_gds.rst`. The
function figures come from `signoff run --only bench,coverage,mutants` on commit `22a477d`, whose RTL this
README describes, and passed again in run 34's whole run.

| target | specification | measured | run |
|---|---|---|---|
| clk_core setup at ss 1.60 V 100 C, 5% OCV, 375 ps uncertainty | slack at least 0 | func -1.98 ns, 202 endpoints; shift +0.13 ns (extracted, dirty route; estimate where SRAMs are on the path) | run 34, sign-off slack |
| hold, ss, tt and ff -40 C 1.95 V | slack at least 0 | -0.72 ns ss, -0.54 ns tt, -0.34 ns ff in both modes (extracted, dirty route) | run 34, sign-off slack |
| port-register skew, clk_core | 3% of the period or 500 ps | 1.028 ns ss, 0.547 ns tt (extracted, dirty route); 0.211 ns with placement parasitics | run 34, sign-off clocks; run 32a |
| global route on met1 to met4 | no overflow | overflow 17,832, 62% of capacity | runs 32a and 34 |
| detailed route | no violation | 165,919 violations after one pass | run 34 |
| antenna | no violation | 871 nets over (repair skipped on the overflowing route) | run 34, sign-off antenna |
| yield rules (reserved tracks, trunks, padding) | 0 violations | 129, 2,406, 0; reserved tracks 0.010% occupied | run 34, `make yield-report` |
| DRC | clean | 27,400 markers of 23 rules, nearly all metal spacing (dirty route); GDS lacks the metal fill | run 34, sign-off drc |
| LVS | clean | 1,799 shorts, 56,135 wires touching SRAM met1 | run 34, sign-off lvs |
| static IR drop, SRAMs at 5 mW | 3% a rail | VDD 0.46%, VSS 0.34% (estimate) | run 34, sign-off ir |
| power | reported | 101.45 mW on the bench's workload (estimate) | run 34, sign-off power |
| bench runs | all pass | 12 of 12 pass on RTL | `signoff --only bench` |
| coverage (lines, branches) | 90% | 99.7%, 99.0% | `signoff --only coverage` |
| mutants caught | 85% of 30 over all modules, 70% of 20 in control logic | 96.7% (29 of 30); 95% (19 of 20) | `signoff --only mutants` |
| beats accepted, mean cycles | at most 130 | 16 | bench `test=workload` |
| cycles per candidate x array cells | at most 4,608 | 551 x 8 = 4,408 | bench `test=workload` |
| descriptor latency x array cells | at most 5,600 | 623 x 8 = 4,984 | bench `test=latency` |
| synthesized cells | about 38,000 (estimate); size check at most 114,000 | 79,151 (ABC speed script) | run 20, `make cell-count` |
| starting utilization | 44% | 44.0% (770,181 um2 of cells over 1,750,412 um2 of free core) | run 32a |
| outline | 1.6:1 rectangle | core 2598.08 x 1623.84 um, die 2609.12 x 1634.88 um (4.27 mm2) | run 32a |
| intake, descriptor, register pins; macro grid | west, east, south; 3 x 3, south row MX | as planned (floorplan check passes) | run 32a, CI |
| scan | nine chains, none changing clock | 8 x 1,604 or 1,605 flops on clk_core, 77 on clk_cfg; shift simulation passes on the final netlist once its port-clock nets are renamed | run 34, CI |
| four-state reset simulation (Icarus) | no control output unknown | passes on the final netlist once its port-clock nets are renamed | run 34, CI |

## Status

Closed: the specification, interface and integration documents, the design-review table, the bit-exact
reference model and its cases, the full RTL, the self-checking testbench with all twelve runs passing,
coverage, the mutation check, the floorplan with the three yield rules in force, nine scan chains stitched by
location, placed timing within 5% of the period, the clock trees with the SRAM clock pins on the register tree
and the port registers balanced to within 0.21 ns of the mean arrival with placement parasitics, a first
routed database, GDS and hand-off views (dirty, run 34), and the project's own checks (floorplan
and scan targets, scan shift through every chain, four-state reset simulation, port-register skew, yield-rule
report), each shown failing once on a planted fault. On run 34, sign-off passes lock, design, bench,
coverage, mutants, size, gatesim, equiv, structure, crossings, placement, macros, grid, power, ir, corners,
parasitics, sdc, constrained and exceptions; the netlist checks, gatesim, power and IR drop on the copy whose
port-clock nets are renamed (`make eco-net-names`).

The RTL of commit `0abf5e5`, unchanged since, is proposed for freeze. It synthesizes to 770,181 um2 of
standard cells (79,151 cells), which at 44% starting utilization gives 1,750,412 um2 of free core, and with
the nine macros (2,467,020 um2) a core of 2598.08 x 1623.84 um and a die of 2609.12 x 1634.88 um (4.27 mm2)
at 1.6:1 (synthesis and floorplan of run 28, repeated in runs 29 to 32a).

Open, each listed in `signoff/pending` with its figure:

- Routability. The global route overflows by 17,832 with the demand at 62% of the capacity that met1 to met4
  leave (run 32a, repeated in run 34, `runs/congestion.png`). 12,181 of it lies in cells of zero capacity
  over the SRAMs, 9,122 vertically over the middle row, from nets that join channel B to channel A and cross
  straight over the macros, and most of the rest along channel A. Fences that kept units out of channel B or
  fenced the array rows, more route iterations, middle-row gaps of 60 um and the CUGR router all left as much
  or more (runs 27 to 33d, 18,735 to 165,077).
- Run 34's routed database (one detailed-route pass on that route) has 165,919 routing violations, 871
  antenna violations, 2,406 clock-trunk shapes off met3 and met4 and 129 signal shapes on reserved tracks at
  SRAM pins. With extracted parasitics it misses setup by 1.98 ns and hold by 0.72 ns (slow) and 0.34 ns
  (fast), and the port registers spread to 1.03 ns of the mean. These follow from the detoured, shorted
  wires and the timing repair that was skipped after the global route; they are not yet a measure of the
  design. The final netlist named 15 port-clock buffers and their nets alike, which stopped Icarus and
  Yosys; the flow is fixed (`033b68f`), and `scripts/eco_net_names.tcl` renames them on run 34's database,
  where the scan shift and reset simulations then pass.
- Sign-off's rtl check reports 3,506 of 12,727 registers of run 34's netlist as differing from the RTL or
  unmatched. The synthesized netlist names the bits of some two-dimensional arrays by their flat index
  (`u_fine.part_high_q[0][21]` in a 20-bit array), most reported registers belong to such arrays, and both
  netlists pass every bench run, so a naming mismatch is likely; it has not been traced.
- The GDS lacks the metal fill that the database holds (met1 to met3), which the DRC and LVS checks report;
  the cause in the flow's stream-out has not been traced.
- `make signoff` has not been run from a clean checkout to the end. Run 34 ran its stages one by one on
  run 32a's database, with the same flow and settings.
- Port-register skew is within the limit on run 32a's tree with placement parasitics, not on run 34's dirty
  route, and the project's skew check estimates the wires from placement even on a routed database. The balancing step estimates single clock nets with a command that
  OpenROAD documents for debugging, and takes the SDC's 5% derate as a constant. The flow's two-corner
  session and a one-corner session choose different mean-arrival references, so the port budgets differ
  between them by tens of picoseconds.
- Size. 79,151 synthesized cells against the statement of work's estimate of about 38,000, with 13,044 flops.
  The RTL is neither padded nor cut and the array stays at 2 x 4 cells. The locked limit plans 76,000 cells,
  twice the estimate, and the size check allows 114,000. The joint estimator's eight lanes (29,901 cells) are
  the largest unit.
- The detailed router takes clock trunks down to met1 and met2 although the global route holds them to met3
  and met4 (run 34, and earlier a small block routed with the project's platform).
- Mutation survivors: 5 (the ring's held test at a beat index above 2^20) is out of reach of any bench run, and
  106 (the flag search taking the joint estimator's duplicate flag in every cycle but the last) changes no
  value that is read, by reasoning; the tool's proof of it ran out of time.
- With `clk_core` stopped, a register request made within about two `clk_cfg` cycles of the bridge leaving a
  cfg reset can be acknowledged by the core's old acknowledge, with the old data, because the reset clears
  the bridge's acknowledge synchronizer. The specification's wording allows it; the bench waits eight cycles
  and does not exercise that window.

Known weaknesses of the detector itself, from the reference model (design review R5 to R8): at Es/N0 10 dB
about half the bursts give a descriptor, and the count is specified to within two samples of the flag's last
sample rather than exactly.

## Running

The test command, which CI runs:

    make ci

It runs `signoff run signoff/ais_detector.toml --only lock,design,bench,coverage,mutants`, the flow through
global placement with the floorplan and scan check (`make ci-place`), the same check on a deliberately broken
copy of the database, which must fail (`make check-floorplan-bad`), the scan shift and four-state reset
simulations of the placed netlist with their planted faults, and `signoff run --early` on the placed database.

`make place`, `make cts` and `make route` run the flow's stages; `make timing` reports a stage's timing at
one corner, `make cell-count`, `make picture` and `make congestion-picture` give the cell count by unit, the
placement picture and the overflow map. `make signoff` rebuilds everything to GDS and the views, runs the
project's checks and then the whole sign-off; it stops at global routing while the route overflows. Given
`ROUTE_OVERFLOW_ACCEPTED=1 SKIP_INCREMENTAL_REPAIR=1 SKIP_ANTENNA_REPAIR_POST_DRT=1 DETAILED_ROUTE_END_ITERATION=0`,
it takes the overflowing route on through one pass of the detailed router to the GDS, the views and the
sign-off run, so that their failures are known (run 34); that database is dirty and not a sign-off candidate.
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
