# sgm_engine

`sgm_engine` is the three-path semi-global matching aggregation engine of the
Lifou-SGM stereo depth processor. It aggregates census matching cost along the
top-down vertical path and the two downward diagonals of 256-column image
strips, for 32 disparities, and emits each pixel's three-path sum. Four lanes
work four rows as a diagonal wavefront at one pixel per cycle. The block is
built flat in IHP SG13G2 with twelve 256 x 64 path memories and one 256 x 32
minima memory, at a 7.5 ns core clock and a 20 ns register-port clock.

![routed layout](runs/routed.png)

Routed layout of run 10 (RTL a2e6148, flow e299da1 with the ECO stage of
6c897ae): the macro column on the east edge with its six pair channels and
the minima channel, the four lane stripes west of it, and the Metal5 routes
that enter the channels.

## Targets and results

Figures come from the runs named in the last column. Run 9 is `make
signoff` on commit 311939d from an empty build folder (RTL a2e6148, the flow
of run 8), with a whole `signoff run` that ended. Run 10 is the flow of
commit e299da1 (chain ends, clock gate copies) with the timing ECO stage of
commit 6c897ae, from an empty build folder, judged by `signoff run --only`
without drc, lvs, ir, gatesim, mutants, rtl, coverage, macros, grid,
parasitics and corners.

| target | required | measured | state | run |
|---|---|---|---|---|
| core clock at slow, 1.08 V, 125 C, 5% OCV | 7.5 ns, setup slack >= 0 | +0.0007 ns, setup passes at every corner (run 10); run 9 had -0.804 ns | met (run 10, partial run) | signoff slack |
| hold at every corner | 50 ps uncertainty, slack >= 0 | -0.023 ns at fast on 2 of 25,832 endpoints, macro data inputs (run 10); run 9 had -0.312 ns | open | signoff slack |
| placed timing within 5% of the period | WNS >= -0.375 ns | no setup violation at placement, sign-off functional SDC, ideal clocks (run 8) | met | run record "Pair staging and a clean run to global route" |
| port budgets (cost 3.0, sums 3.4, credit 3.0, register 9.0 ns) | from the mean clock arrival | sdc, constrained and exceptions pass; port skew passes (run 10; run 9 had 0.88 ns against 0.5 ns) | met | signoff clocks |
| clock pins | slew at most 150 ps at typical | 152.05 ps on one flop (run 10) | open | signoff clocks |
| electrical limits | Liberty's and the SDC's | 3 pins at up to 314.3 fF against 300 fF; scan ports without a buffer (run 10) | open | signoff electrical |
| clock insertion delay | at most 3.0 ns over every sink | 2.615 ns (run 10, flow's SPEF) | met | scripts/clock_latency.tcl |
| starting utilization | 53% plus or minus 1 | 53.71% final (run 10), cells with scan flops and macros over the core | met | scripts/check_floorplan.py |
| static IR drop per rail | 3% | 0.16% on VDD, 0.13% on VSS at 218.7 mW, fed at the TopMetal1 and TopMetal2 crossings every 200 um (run 9); not run on run 10, whose power is 271.8 mW | met (run 9) | signoff ir, power |
| channel mouths | at most 60% of the tracks | 60 to 67% (run 10); 59 to 61% (run 9) | open | scripts/check_floorplan.py |
| global route | no overflow | 0 overflow (runs 9 and 10) | met | runs table |
| detailed route and antennas | no violation | 0 router and 0 antenna violations, sign-off routing and antenna pass (runs 9 and 10) | met | runs table |
| DRC | clean | 6 NW.b1 markers where filler cells abut the macro column (run 9; not run on run 10) | open | signoff drc |
| LVS | clean | pass (run 9; not run on run 10) | met (run 9) | signoff lvs |
| sustained throughput | at least 0.94 pixel per cycle | 0.9907 (bench run workload) | met | signoff bench |
| latency without stalls | at most 9 cycles | 7 (bench run workload) | met | signoff bench |
| port trace of the restructured RTL | matches the frozen revision | 20,000 cycles match; RTL frozen at a2e6148 (tag rtl-freeze-base) | met | scripts/port_trace.sh |
| hold-decision slack for the ECO | at least 0.3 ns | +0.061 ns (run 9, flow's SPEF); not read out on run 10 | open | make timing-final |
| planned size | about 31,000 cells | 43,332 cells at four lanes (trial synthesis) | over the estimate | run record "Trial synthesis: lane count" |
| ECO revision | signed off | not started | open | |

## Status

The block is not signed off. The whole `signoff run` of run 9 ended with
SIGNOFF FAIL: 24 checks pass, drc and record fail, and slack, clocks and
electrical are open on the pending list. Run 10 closes setup and port skew
and leaves hold at -0.023 ns, three capacitance misses, unbuffered scan
ports and one clock-pin slew, but no whole run has been made on it.
runs/signoff.csv holds the figures of the `--only` run on run 10 (setup
+0.0007 ns, hold -0.023 ns, 271.8 mW against run 9's 218.7 mW, the rise
coming with the clock gate copies and the ECO's buffers). Every miss
stands in signoff/pending with its figure.

Closed:

- Specification, interface, review table (R1 to R16), hold-loop record and
  integration notes (doc/).
- RTL of every unit at full size with four lanes, the reference model and the
  testbench: `signoff run --only lock,design,bench,coverage,mutants` passes
  (coverage 100% of lines and 98.9% of branches, mutants 30 of 30 and 17 of
  20 in control logic; run record "Mutants: three survivors").
- The second review's four cases (review rows R13 to R16), each with a
  directed test or check.
- RTL frozen at a2e6148 with the port trace replay in CI.
- Placement within 5% of the period (run 8), global and detailed route with
  no overflow and no violation (runs 9 and 10), setup at every corner and
  port skew (run 10).
- `make signoff` rebuilds every stage from a clean checkout, runs the whole
  sign-off and the project's own checks (run 9, about 3 hours on 8 threads).
- Own checks, each seen to fail on a bad input: four-state reset check
  (Icarus), port trace replay, scan shift simulation, clock latency, floorplan
  check, crossing-register check.
- A stage of the flow is redone when the content of its inputs changes
  (`scripts/stage_stamps.sh`), with the timing ECO as a stage of its own.
- CI (`make ci`) passed on commit 6c897ae in a fresh clone with an empty
  HOME in about 16 minutes.

Open:

- Hold at fast: -0.023 ns on two macro data inputs after the ECO stage
  (run 10). The ECO saw no hold miss once it had repaired, and its own
  extraction after the reroute reads the same two endpoints at -0.023 ns,
  so the rerouted wires took the margin away. The committed ECO script
  (9003aa7) repeats the repair after the reroute; on a copy of run 9 it
  cleared every hold miss, but it has not been run on run 10 or judged by
  sign-off.
- Electrical (run 10): three pins at up to 314.3 fF against 300 fF, and the
  scan ports, which the chain ends now drive with no buffer between.
- Clock-pin slew of 152.05 ps against 150 ps at typical on one flop.
- The four-state check of the final netlist (run 10): the core chains end on
  bits of the stall counter, which turn unknown at a register-port reset in
  the netlist simulation, so `scan_out[6:0]` is unknown in 69 samples.
- DRC: six NW.b1 markers at the macro column's west edge (run 9). A halo of
  one site west of the column is the planned fix; it changes the floorplan
  and has not been run.
- Channel mouths: 60 to 67% in run 10, since the gate copies bring their
  clock and enable into the channels.
- The hold-decision endpoints kept +0.061 ns in run 9, short of the 0.3 ns
  that the plan keeps for the ECO revision. The flow now closes them at
  7.2 ns; their slack in run 10 has not been read out.
- Run 10 has had no drc, lvs, ir or gatesim run.
- The locked planned size of 62,000 cells is twice the specification's
  estimate of about 31,000; signoff/pending lists it.
- The ECO revision has not been started.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| model/ | bit-exact reference model, case generator, bank schedule model |
| tests/ | testbench (tests/tb), cases written by the model (tests/cases), four-state reset bench (tests/xcheck), port trace (tests/trace), scan shift bench (tests/scan) |
| constraints/ | SDC by mode (func, shift) and the flow's SDC |
| flow/ | OpenROAD-flow-scripts configuration and the project's Tcl hooks |
| scripts/ | the project's own checks and generators |
| signoff/ | sign-off configuration, locked limits, IR feed points and the pending list |
| doc/ | specification, interface, design review, hold-loop record, integration notes |
| runs/ | table of runs, run records, layout pictures, sign-off figures |

## Tools

The project needs the `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts with the ihp-sg13g2 platform, the IHP SG13G2 PDK in
`$PDK_ROOT`, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and
Python 3. Only `SIGNOFF PASS` from `signoff` counts as signed off.

## Commands

The test command, which CI runs:

    make ci

It runs the reference model's self-test and the bank schedule model, `signoff
run --only lock,design,bench,coverage,mutants`, the four-state reset check,
the crossing-register check, the port trace replay, the flow through global
placement, `signoff run --early` on that database and the floorplan check.

`make signoff` rebuilds every stage from a clean checkout to GDS, runs the
whole sign-off and then the project's own checks of the final database
(floorplan, clock insertion delay, four-state reset check on the final
netlist, scan shift simulation). `make power-sources` regenerates the IR
feed points from the floorplan.
`make signoff SIGNOFF_ARGS=--record` also renews runs/signoff.csv.

The flow's stages are `make synth floorplan place cts detail-route route
final gds`. `detail-route` ends at the detailed route, and `route` adds the
timing ECO on the routed database and the filler cells.
