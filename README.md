# AIS burst detector

A multichannel AIS burst detector for the VDES receiver SoC, built as one flat block in sky130hd at 80 MHz. It
takes 32 channelized sample streams (eight beams by four GMSK channels), finds AIS bursts by their training
sequence and start flag, refines each candidate on a 32-point timing and frequency grid in a 2 x 4 systolic MAC
array, estimates the amplitudes of overlapping bursts jointly, confirms the HDLC flag, and sends one 64-bit
descriptor per burst to the demodulator. Nine SRAM macros hold the sample ring, the coarse detector's state and
the candidate queue.

![placement](runs/placement.png)

The design is **not signed off**: the flow stops at detailed placement and placed timing is still 4.8 ns short.
The layout figures below come from commit `8f41bc0` (RTL, constraints and flow) and the runs named in the
last column; the function figures come from commit `75db7e7`, whose RTL also shortens the two path families
that run 06 left (not yet placed). The run records are in `runs/`.

| target | specification | measured | run |
|---|---|---|---|
| clk_core at ss 1.60 V 100 C, placed, 5% OCV, 375 ps uncertainty | slack at least 0 | WNS -4.80 ns, TNS -111 ns (two path families) | run 06 |
| bench runs | all pass | 12 of 12 pass on RTL | `signoff --only bench`, commit 75db7e7 |
| coverage (lines, branches) | 90% | passed | `signoff --only coverage` |
| beats accepted, mean cycles | at most 130 | 16 | bench `test=workload` |
| cycles per candidate x array cells | at most 4,608 | 551 x 8 = 4,408 | bench `test=workload` |
| descriptor latency x array cells | at most 5,600 | 623 x 8 = 4,984 | bench `test=latency` |
| synthesized cells | about 38,000 (estimate); size check at most 114,000 | 78,203 | run 06 |
| starting utilization | 44% | 44% (797,190 um2 of cells over 1,811,794 um2 of free core) | run 06 |
| outline | 1.6:1 rectangle | core 2616.94 x 1637.44 um, die 2627.98 x 1648.48 um (4.33 mm2) | run 06 |
| intake, descriptor, register pins | west, east, south | as planned (floorplan check passes) | run 06 |
| macros | 3 x 3 grid, south row MX | as planned (floorplan check passes) | run 06 |
| mutants caught | 85% of 30 over all modules, 70% of 20 in control logic | 80% (24 of 30); control logic passes | `signoff --only mutants`, commit 75db7e7 |
| static IR drop per rail | 3% | not run (no routed database) | |
| yield rules (reserved tracks, trunks, padding) | 0 violations | in force from the floorplan; no routed database to report on yet | |

## Status

Closed: the specification, interface and integration documents, the design-review table, the bit-exact
reference model and its cases, the full RTL, the self-checking testbench with all twelve runs passing on the
RTL, coverage, the control-logic part of the mutation check, the floorplan with the three yield rules in
force, scan insertion of nine chains, and the early sign-off of the placed database.

Open, each listed in `signoff/pending` with its figure:

- Placed timing: two path families in the joint estimator (a 37-bit negate) and the flag search (a
  product and add in one stage) miss by up to 4.8 ns (run 06).
- Mutation check over all modules: 24 of 30 caught against 26 needed; the survivors sit in the joint
  estimator's pair arithmetic, the timing phase, the flag search's duplicate distance and the ring's held test.
- Everything after placement: clock tree, routing, GDS, and the sign-off checks that need them (gate-level
  simulation, equivalence, crossings, timing, IR drop, DRC, LVS), and the project's yield-rule report, scan
  shift simulation and four-state reset simulation.
- Size: 78,203 synthesized cells against the statement of work's estimate of about 38,000. The RTL is
  neither padded nor cut and the array stays at 2 x 4 cells. The locked limit plans 76,000 cells, twice the
  estimate, and the size check allows 114,000.
- The sample ring's logic placed in the north-east corner, away from its macros (run 06); the next
  floorplan fences it into channel A.

Known weaknesses of the detector itself, from the reference model (design review R5 to R8): at Es/N0 10 dB
about half the bursts give a descriptor, and the count is specified to within two samples of the flag's last
sample rather than exactly.

## Running

The test command, which CI runs:

    make ci

It runs `signoff run signoff/ais_detector.toml --only lock,design,bench,coverage,mutants`, the flow through
global placement with the floorplan and scan check (`make ci-place`), the same check on a deliberately broken
copy of the database, which must fail (`make check-floorplan-bad`), and `signoff run --early` on the placed
database; it takes about 45 minutes. `make place` takes the design through detailed placement (about 35
minutes on 8 threads) and `make timing-placed` reports its slow-corner timing. The stages after placement
and a `make signoff` target that rebuilds everything to GDS and runs the whole sign-off are not written yet.

Required tools, all on the `chip` machine image: the `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator 5, KLayout, Python 3 with NumPy, and the
sky130A PDK with its SRAM macros (`$PDK_ROOT`).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `pattern_rom.sv` and `sincos_rom.sv` are generated by `scripts/gen_tables.py` |
| `tb/` | the top-level testbench |
| `model/` | the bit-exact reference model and the burst generator |
| `tests/cases/` | bench cases written by `scripts/gen_cases.py` |
| `constraints/` | SDC for the flow and for the `func` and `shift` modes |
| `flow/` | ORFS configuration and the project's Tcl hooks (floorplan, pins, power grid, yield rules, scan) |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | table of runs, run records, layout picture and report excerpts |
