# sgm_engine

`sgm_engine` is the three-path semi-global matching aggregation engine of the
Lifou-SGM stereo depth processor. It aggregates census matching cost along the
top-down vertical path and the two downward diagonals of 256-column image
strips, for 32 disparities, and emits each pixel's three-path sum. Four lanes
work four rows as a diagonal wavefront at one pixel per cycle. The block is
built flat in IHP SG13G2 with twelve 256 x 64 path memories and one 256 x 32
minima memory, at a 7.5 ns core clock and a 20 ns register-port clock. Two
revisions ship: the base, and an ECO revision that reads a two-bit credit
return and a pause.

![routed layout](runs/routed.png)

Routed base revision of run 22 (release 1.2; the ECO revision's layout
differs from it in 41 cells), drawn by `flow/picture.py`: the macro column
on the east edge with its pair channels (cells in the colour of their
memory unit) and the minima channel, the lanes in blue, green, orange and
purple, the scheduler in red, the register port in black on the west edge
and the clock tree in pale yellow. Combinational cells that synthesis left
with serial names take the colour of most of their neighbours. The placer
forms a block for each lane rather than the plan's north-to-south stripes,
since the lanes are not fenced; the pins follow the stripes.

## Releases and the current state

| release | commit | run | base | ECO revision |
|---|---|---|---|---|
| 1.0 | 4e327ab | 12 and 13 | SIGNOFF PASS | SIGNOFF PASS |
| 1.1 | 941afef | 17 | SIGNOFF PASS | SIGNOFF PASS |
| 1.2 | a5b344c | 22 | SIGNOFF PASS | SIGNOFF PASS |

Release 1.2 is main's state with the sized clock-gate branches (run record
"Clock gate branches: buffers sized to their load") and the ECO bench's
seventeen sequences in twelve runs (run record "ECO bench: seventeen
sequences in twelve runs"). Run 22 built every stage of both revisions from
an empty build folder in a fresh clone of b309180 on 8 threads, and then
`make signoff SIGNOFF_ARGS=--record` on bff22ca in the same folder judged
both revisions. That commit changes no layout input, so the stage stamps
kept every layout stage (run record "Release 1.2: the sized clock branches
in one whole run"). Commit a5b344c adds run 22's rows to runs/signoff.csv,
and a plain `make signoff` of it in run 22's folder passed for both
revisions with the record check (`SIGNOFF PASS sgm_engine: 29 passed`,
`SIGNOFF PASS sgm_engine_eco: 30 passed`).

- The base revision is signed off: `SIGNOFF PASS sgm_engine: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record` (run 22).
- The ECO revision is signed off: `SIGNOFF PASS sgm_engine_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record` (run 22).
- The lock check found no locked limits to compare in run 22's clone.
  Run where the locked limits are present, it passed for both
  configurations on the same commit.
- The project's own checks passed on both final databases, and every
  target of the requirements is met.

Release 1.1 (run 17, commit 941afef, with its documents up to 04cfca1) had
the full-size clock buffers: 272.8 mW and 1.578 mm2 of cells, +0.047 ns of
setup and +0.039 ns of hold (run record "Channel mouths: the timing ECO's
new cells in their channels"). Release 1.0 has the figures of runs 12 and
13 (run record "Setup closure and release 1.0"), with five channel mouths
over 60% as its one open target.

## Targets and results

| target | required | base (run 22) | ECO revision (run 22) | state |
|---|---|---|---|---|
| core clock at slow, 1.08 V, 125 C, 5% OCV | 7.5 ns, setup slack >= 0 | +0.054 ns | +0.054 ns | met |
| hold at every corner | 50 ps uncertainty, slack >= 0 | +0.066 ns at fast | +0.066 ns at fast | met |
| port budgets (cost 3.0, sums 3.4, credit 3.0, register 9.0 ns) | from the mean clock arrival | sdc, constrained, exceptions pass; port skew 0.159 ns | pass; port skew 0.159 ns | met |
| clock pins | slew at most 150 ps at typical | 69.8 ps | 69.8 ps | met |
| electrical limits | Liberty's and the SDC's | every limit met | every limit met | met |
| clock insertion delay | at most 3.0 ns over every sink | 2.603 ns (flow SPEF) | 2.603 ns | met |
| DRC | clean, no waiver | clean with the kit's deck | clean | met |
| LVS | clean | pass | pass | met |
| static IR drop per rail | 3% | 0.171% on VDD, 0.115% on VSS | the same | met |
| power, functional mode | reported | 206.2 mW at typical, 64.6 mW of it in the clock tree | 206.2 mW, 64.6 mW in the clock tree | reported |
| power, scan shift mode | reported | 50.5 mW at typical, 13.1 mW of it in the clock tree (`scripts/shift_power.sh`) | 50.5 mW, 13.1 mW in the clock tree | reported |
| global and detailed route | no overflow, no violation | 0 overflow, 0 violations | 0 violations after the ECO route | met |
| four-state check of the final netlist | no control output unknown after reset | pass | pass | met |
| scan shift | every chain shifts | 8 chains pass | 8 chains pass | met |
| sustained throughput | at least 0.94 pixel per cycle | 0.9907 | 0.9907 | met |
| latency without stalls | at most 9 cycles | 7 | 7 | met |
| hold-decision margin for the ECO | at least 0.3 ns in the base | +0.5052 ns (`scripts/eco_margin.tcl`) | not required | met |
| cells added or moved by the ECO | at most 250 | not applicable | 41 added, 0 moved (40 removed) | met |
| starting utilization | 53% plus or minus 1 | 53.85% final | 53.85% | met |
| channel mouths | at most 60% of the tracks | 58 to 59% on all seven | the same | met |
| outline | at most 4,572,600 um2 | 4,572,571 um2 (2,286.72 by 1,999.62 um) | same | met |
| planned size | 43,332 cells at four lanes (specification, Size) | 51,202 logic cells and flops in the synthesized netlist, under the ceiling of 62,000 | 51,260 | met |
| port trace against the frozen revision | matches | 20,000 cycles match | matches with both new pins low | met |

Figures come from run 22's sign-off of commit bff22ca and runs/signoff.csv
in commit a5b344c (run record "Release 1.2: the sized clock branches in one
whole run"). The clock insertion delay, utilization, mouths, four-state,
scan shift, margin and shift power come from the project's own checks on
the same databases. The synthesized sizes and the bench figures equal those
of runs 12 and 13. The port trace is `scripts/port_trace.sh` and
`eco/port_trace_pins_low.sh` on the RTL.

## Status

Both revisions are signed off in release 1.2 (run 22), as they were in
releases 1.1 (run 17) and 1.0 (runs 12 and 13), and every target of the
requirements is met. Every open item stands in the list below, and the
pending list is empty and removed.

Closed:

- Both revisions' function: specification, interface, review table (R1 to
  R18), hold-loop record with the ECO revision's change, reference model
  and bank schedule model, RTL of every unit, and the testbench with 12
  bench runs for each revision. The ECO revision's twelve runs hold all
  seventeen sequences: five runs play a base sequence and then a
  register-port sequence, with both resets between them (run record "ECO
  bench: seventeen sequences in twelve runs"), and a fault that only the
  second sequence of such a run catches fails the bench check.
- Setup: the timing ECO's rounds after the first only size cells, so
  their repairs hold once routed (run 11 had lost 0.515 ns there), and it
  repairs to a margin of 0.05 ns (+0.054 ns at sign-off in run 22,
  +0.047 ns in runs 16 and 17 and +0.032 ns in release 1.0).
- Channel mouths: all seven within 60% (58 to 59%) on both revisions' final
  databases (runs 16, 17 and 22). Each channel has its own scan-enable buffer and the
  ties of its macros inside, each signal enters a channel once except the
  clock (2 to 4 tree nets a channel) and two data bits, and the timing
  ECO's new cells join the channel that they serve.
- The sign-off of both revisions (SIGNOFF PASS, run 22, and before it runs
  16 and 17) and their own checks.
- Clock power: the buffers under each clock gate copy are sized to their
  load, which took functional power from 272.8 to 206.2 mW (clock tree
  from 130.9 to 64.6 mW) and cell area from 1.578 to 1.449 mm2 (run record
  "Clock gate branches: buffers sized to their load", run 22).
- The ECO revision's layout: 41 cells added, 0 moved, frozen ports, pins,
  outline and clock tree, and every layout check of its sign-off passed
  (runs 16, 17 and 22).
- Hand-off views: `make views` and `make views-eco` built GDS, abstract LEF,
  netlist, SDC per mode, and Liberty and SPEF for the slow, typical and fast
  corners of both revisions on run 22 (release 1.2, after its plain `make
  signoff` of a5b344c), as they did on runs 16 and 17 for release 1.1. Each
  corner's Liberty is written in a session of its own (`cost_ready` from
  `clk` at the smallest load, 1.33 ns in run 22's fast view against 3.11 ns
  at slow). The hand-off GDS of each revision is its signed-off file byte
  for byte (compared on run 22, and on runs 16 and 17 before it). The hand-off
  SDC files stand alone: `flow/handoff_sdc.tcl` replaces each
  `at_mean_arrival` of the sign-off command's `sdc.tcl` by the reference pin
  that it chose with all three corners loaded. On run 12's base database the
  hand-off SDC gave the same slow-corner setup and hold slack as the
  project's SDC, and port-path slacks within 0.0001 ns.
- Own checks, each seen to fail on a bad input: four-state reset check,
  held-data check, port trace replay, scan shift simulation, clock latency,
  floorplan check, crossing-register check, ECO margin, shift power.
- CI (`make ci`) passed on commit bcd8860 in a fresh clone with an empty
  HOME, in 8 minutes 30 seconds on an otherwise idle machine, and on commit
  bff22ca in 8 minutes 16 seconds beside run 22's detailed route; it runs the
  ECO configuration's design and bench checks in place of the former
  script. It passed on commit 3964873 in a fresh clone with an empty
  HOME on a new machine, in 21 minutes 33 seconds beside run 21's detailed
  route, and on commit 026465b in 24 minutes 15 seconds beside run 21's
  placement and clock tree. It passed on commit 04cfca1 (release 1.1's documents) in a fresh clone
  with an empty HOME, in 12 minutes 20 seconds beside the detailed route of
  another run, and before that on commit 15c04e7. It runs the flow
  through placement, and the floorplan check passes there with nothing
  pending: no cell outside its fence and every mouth at 57 to 58%. CI had
  judged the global placement, where the fence script has not yet run; on
  the merge commit 941afef it failed there, with three mouths at 60 to 70%
  once the mouth row had left the pending list.

Open:

- Setup at slow has +0.054 ns (run 22) from
  `u_lane[2].u_bypass.u_transfer.upper_left_delay[9][34]` to
  `u_lane[2].u_datapath.u_aggregator_upper_left.partial_stage3[30]`. The
  timing ECO repairs to 0.05 ns, so the margin is thin and would move with
  any change near those nets.
- Hold at fast has +0.066 ns (run 22, +0.039 ns in release 1.1) from
  `cost_data[26]` to `cost_register[26]`, against the 50 ps uncertainty.
- One tie cell per tied pin (0.095 mm2, run record "Closure of the base
  revision by class") is unchanged in release 1.2.
- Antennas under a stricter deck than the kit's (a diffusion protects a
  gate at a layer only where the layers up to that one join it, not
  through a higher metal), run as a probe outside the repository: on run
  22's base GDS it marks 8 gate shapes on 3 nets at cumulative ratios of
  200.18 (Metal4), 200.48 (Metal2) and 206.00 (Metal3, the `A_DIN[23]`
  gates inside both macros of the upper-left pair 0) against 200 (run
  record "Release 1.2: the sized clock branches in one whole run"). The
  kit's deck in sign-off passes them. The allowance of 220 in the sign-off
  command's notes on closing is written for nets that cross a hardened
  block's edge, and this block is flat, so these shapes stay listed. Their
  fix, a diode at each marked gate or a layer change of the long segment,
  comes with the next layout change. Run 16's base GDS read 8 shapes on 3
  nets at 200.4 to 203.7.
- The plain `make signoff` of release 1.2's commit ran in run 22's own
  build folder, where it rebuilt no layout stage. A plain run of that
  commit from a clean checkout with an empty build folder has not been
  made, and neither has a rebuild on another machine.
- The SRAM enables are not blocked in shift mode, so memory contents do not
  survive a scan shift.
- The flow and sign-off read the platform copy of the standard-cell
  Liberty (revision 0.1.3), while the PDK carries 0.1.4. The kit's later
  copy reads the decision margin 0.09 ns lower and setup elsewhere 0.24 ns
  lower on run 10. The next job re-closes the block on the PDK's current
  Liberty.
- The lanes are placed as blocks, not as the plan's stripes.
- Three mutants in control logic survive, the same three as in the run
  record "Mutants: three survivors"; the mutants check passes with them.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| model/ | bit-exact reference model, case generator, bank schedule model |
| tests/ | testbench (tests/tb), cases written by the model (tests/cases), four-state reset bench (tests/xcheck), port trace (tests/trace), scan shift bench (tests/scan) |
| constraints/ | SDC by mode (func, shift) and the flow's SDC |
| flow/ | OpenROAD-flow-scripts configuration and the project's Tcl hooks |
| scripts/ | the project's own checks and generators |
| signoff/ | sign-off configuration, locked limits and IR feed points |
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
the crossing-register check, the held-data check, the port trace replay,
`signoff run --only design,bench` of the ECO configuration,
the flow through placement, `signoff run --early` on that database
and the floorplan check.

`make signoff` rebuilds every stage from a clean checkout to GDS, runs the
whole sign-off of the base and the project's own checks of its final
database (floorplan, clock insertion delay, four-state reset check on the
final netlist, scan shift simulation, ECO margin, shift power), builds the
ECO revision from the base's final database meanwhile, and signs off the
ECO revision with the same own checks while the base's checks still run. `make signoff-base` and `make
signoff-eco` run one revision's checks. `make power-sources` regenerates
the IR feed points from the floorplan.
`make signoff SIGNOFF_ARGS=--record` also renews runs/signoff.csv.

The flow's stages are `make synth floorplan place cts detail-route route
final gds`. `detail-route` ends at the detailed route, and `route` adds the
timing ECO on the routed database and the filler cells. `make eco-rtl`
writes the ECO revision's RTL to build/eco/rtl, `make eco` builds its
layout from the base's final database, and `make views` and `make
views-eco` write the hand-off views.
