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

Routed base revision of run 16, whose layout run 17 rebuilt byte for byte
(the ECO revision's layout differs from it in 41 cells), drawn by
`flow/picture.py`: the macro column on the east edge with its pair channels
(cells in the colour of their memory unit) and the minima channel, the lanes
in blue, green, orange and purple, the scheduler in red, the register port
in black on the west edge and the clock tree in pale yellow. Combinational
cells that synthesis left with serial names take the colour of most of their
neighbours. The placer forms a block for each lane rather than the plan's
north-to-south stripes, since the lanes are not fenced; the pins follow the
stripes.

## Releases and the current state

Main has carried branch `clock-branches` since commit d40d0eb: the buffers
under each clock gate copy are sized to their load, and the timing ECO
buffers weak drivers on failing paths (run record "Clock gate branches:
buffers sized to their load"). Its base revision signed off in run 19
(`SIGNOFF PASS sgm_engine: 29 passed`, setup +0.054 ns, hold +0.066 ns,
206.2 mW against 272.8 mW), which began at the timing ECO stage on run
18's first five stages, and run 19's ECO revision signed off too
(`SIGNOFF PASS sgm_engine_eco: 30 passed`). Run 20, the rebuild of commit
d40d0eb from an empty build folder, was in detailed routing when its
machine was replaced, and run 19's build folder went with it. Run 21
rebuilds commit 026465b (the inputs of `make signoff` are those of
d40d0eb) with `make signoff SIGNOFF_ARGS=--record` on 8 threads from an
empty build folder. When this was written it had finished its first
stages: global route with 0 overflow and, after the flow's repair, setup
-0.060 ns (TNS -0.321 ns) and hold +0.024 ns, as in run 18; detailed route
with 0 violations (1 h 55 min); and the timing ECO stage, which took setup
from -0.094 ns to +0.054 ns at slow and hold from -0.036 ns to +0.061 ns at
fast on its own extraction with 0 routing violations, as in runs 18 and 19.
Neither revision of run 21 had reached sign-off, and its build folder was
lost with its machine. Run 22 rebuilds main's layout from an empty build
folder on commit b309180, whose layout inputs are those of d40d0eb, and is
to be signed off on the commit that carries the ECO bench's merged runs
(run record "ECO bench: seventeen sequences in twelve runs"), which
changes no layout input. Until a whole run of main's state ends, the
targets table below gives release 1.1's figures, and release 1.1 is the
signed-off state.

| release | commit | run | base | ECO revision |
|---|---|---|---|---|
| 1.0 | 4e327ab | 12 and 13 | SIGNOFF PASS | SIGNOFF PASS |
| 1.1 | 941afef | 17 | SIGNOFF PASS | SIGNOFF PASS |

Release 1.1's figures come from run 17 (run record
"Channel mouths: the timing ECO's new cells in their channels"): `make
signoff SIGNOFF_ARGS=--record` on 8 threads from an empty build folder in a
fresh clone of commit 941afef, which merged branch `mouth-fix` into main.

- The base revision is signed off: `SIGNOFF PASS sgm_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record` (run 17).
- The ECO revision is signed off: `SIGNOFF PASS sgm_engine_eco: 30 passed; not applicable: rebuilt, levels, faults, record` (run 17).
- Every channel mouth is within 60% (58 to 59%) on both final databases,
  so every target of the requirements is met.
- Run 17's final netlists, DEFs and databases of both revisions are
  byte-identical to those of run 16, the candidate run on branch
  `mouth-fix` (commit 3926412), and its sign-off figures equal run 16's.

The commits after 941afef up to 04cfca1 change documents, the pending
list's text and the CI target (`make ci` judges the placed database); the
inputs of `make signoff` are those of run 17.

Release 1.0 has the figures of runs 12 and 13 (run record "Setup closure
and release 1.0"): both revisions signed off, with five channel mouths over
60% as its one open target.

## Targets and results

| target | required | base (run 17) | ECO revision (run 17) | state |
|---|---|---|---|---|
| core clock at slow, 1.08 V, 125 C, 5% OCV | 7.5 ns, setup slack >= 0 | +0.047 ns | +0.047 ns | met |
| hold at every corner | 50 ps uncertainty, slack >= 0 | +0.039 ns at fast | +0.039 ns at fast | met |
| port budgets (cost 3.0, sums 3.4, credit 3.0, register 9.0 ns) | from the mean clock arrival | sdc, constrained, exceptions pass; port skew 0.131 ns | pass; port skew 0.131 ns | met |
| clock pins | slew at most 150 ps at typical | 40.7 ps | 40.7 ps | met |
| electrical limits | Liberty's and the SDC's | every limit met | every limit met | met |
| clock insertion delay | at most 3.0 ns over every sink | 2.604 ns (flow SPEF) | 2.604 ns | met |
| DRC | clean, no waiver | clean with the kit's deck | clean | met |
| LVS | clean | pass | pass | met |
| static IR drop per rail | 3% | 0.22% | 0.22% | met |
| power, functional mode | reported | 272.8 mW at typical, 130.9 mW of it in the clock tree | 272.8 mW, 130.9 mW in the clock tree | reported |
| power, scan shift mode | reported | 63.7 mW at typical, 26.2 mW of it in the clock tree (`scripts/shift_power.sh`) | 63.7 mW, 26.2 mW in the clock tree | reported |
| global and detailed route | no overflow, no violation | 0 overflow, 0 violations | 0 violations after the ECO route | met |
| four-state check of the final netlist | no control output unknown after reset | pass | pass | met |
| scan shift | every chain shifts | 8 chains pass | 8 chains pass | met |
| sustained throughput | at least 0.94 pixel per cycle | 0.9907 | 0.9907 | met |
| latency without stalls | at most 9 cycles | 7 | 7 | met |
| hold-decision margin for the ECO | at least 0.3 ns in the base | +0.4396 ns (`scripts/eco_margin.tcl`) | not required | met |
| cells added or moved by the ECO | at most 250 | not applicable | 41 added, 0 moved (40 removed) | met |
| starting utilization | 53% plus or minus 1 | 53.89% final | 53.89% | met |
| channel mouths | at most 60% of the tracks | 58 to 59% on all seven | the same | met |
| outline | at most 4,572,600 um2 | 4,572,571 um2 (2,286.72 by 1,999.62 um) | same | met |
| planned size | 43,332 cells at four lanes (specification, Size) | 51,202 logic cells and flops in the synthesized netlist, under the ceiling of 62,000 | 51,260 | met |
| port trace against the frozen revision | matches | 20,000 cycles match | matches with both new pins low | met |

Figures come from run 17's sign-off runs and runs/signoff.csv on commit
941afef, which equal run 16's (run record "Channel mouths: the timing ECO's
new cells in their channels"); the
synthesized sizes and the bench figures equal those of runs 12 and 13. The
clock insertion delay, utilization, mouths, four-state, scan shift,
margin and shift power come from the project's own checks on the same
database. The port trace is `scripts/port_trace.sh` and
`eco/port_trace_pins_low.sh` on the RTL.

## Status

Both revisions are signed off (runs 16 and 17, and for release 1.0 runs 12 and
13), and every target of the requirements is met. Every open item stands in
the list below; the pending list is empty and removed.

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
  repairs to a margin of 0.05 ns (+0.047 ns at sign-off in runs 16 and 17, against
  +0.032 ns in release 1.0).
- Channel mouths: all seven within 60% (58 to 59%) on both revisions' final
  databases (runs 16 and 17). Each channel has its own scan-enable buffer and the
  ties of its macros inside, each signal enters a channel once except the
  clock (2 to 4 tree nets a channel) and two data bits, and the timing
  ECO's new cells join the channel that they serve.
- The sign-off of both revisions (SIGNOFF PASS, runs 16 and 17) and their own
  checks.
- The ECO revision's layout: 41 cells added, 0 moved, frozen ports, pins,
  outline and clock tree, and every layout check of its sign-off passed
  (run 16).
- Hand-off views: `make views` and `make views-eco` built GDS, abstract LEF,
  netlist, SDC per mode, and Liberty and SPEF for the slow, typical and fast
  corners of both revisions on run 16 (commit 3926412) and again on run 17
  (commit 941afef); the netlists, LEFs, Liberty files and SDC files of the
  two runs are byte-identical. Each corner's Liberty is written in a session
  of its own (`cost_ready` from `clk`, 1.33 ns in the fast view against 3.13
  ns at slow, smallest load). The hand-off GDS of each revision is its
  signed-off file byte for byte (compared on runs 16 and 17). The hand-off
  SDC files stand alone: `flow/handoff_sdc.tcl` replaces each
  `at_mean_arrival` of the sign-off command's `sdc.tcl` by the reference pin
  that it chose with all three corners loaded. On run 12's base database the
  hand-off SDC gave the same slow-corner setup and hold slack as the
  project's SDC, and port-path slacks within 0.0001 ns.
- Own checks, each seen to fail on a bad input: four-state reset check,
  held-data check, port trace replay, scan shift simulation, clock latency,
  floorplan check, crossing-register check, ECO margin, shift power.
- CI (`make ci`) passed on commit 3964873 in a fresh clone with an empty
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

- Setup at slow has +0.047 ns (runs 16 and 17) on
  `u_lane[1].u_datapath.u_aggregator_vertical.partial_stage3[0]`, whose
  last gate, an `sg13g2_o21ai_1`, drives 45 fF with a 0.71 ns slew. The
  timing ECO repairs to 0.05 ns, so the margin is thin and would move with
  any change near those nets.
- Hold at fast has +0.039 ns (runs 16 and 17, +0.074 ns in release 1.0) on the
  `A_DIN` pins of the vertical path's pair 0 bank 1, whose macro clock
  arrives late through `clkbuf_6_63__f_clk` (0.339 pF of wire). The timing
  ECO's hold repair reached +0.100 ns by its estimate and its reroute left
  +0.039 ns on the extracted wires.
- Cell area grew without a cause in two classes (run record "Closure of the
  base revision by class"): three `sg13g2_buf_16` under each of the 1,381
  gated clock nets (0.19 mm2, about half the clock power), and one tie cell
  per tied pin (0.095 mm2). Release 1.1 carries both. Branch
  `clock-branches`, merged into main as d40d0eb, sizes the buffers under
  each gate copy to their load and adds a step to the timing ECO (its run
  record "Clock gate branches: buffers sized to their load"). Its base
  revision signed off in run 19 with +0.054 ns of setup and +0.066 ns of
  hold, 206.2 mW against 272.8 mW (64.6 mW in the clock tree against 130.9
  mW) and 1.449 mm2 of cells against 1.578 mm2. The tie cells were not
  changed.
- Antennas under a stricter deck than the kit's (a diffusion protects a
  gate only where the layers up to the one judged join it, not through a
  higher metal), run as a probe on run 16's
  base GDS: 8 gate shapes on 3 nets read cumulative ratios of 200.4 to
  203.7 against 200. The kit's deck in sign-off passes them (run record
  "Channel mouths: the timing ECO's new cells in their channels"). The
  sign-off command's notes on closing (`signoff help closing`, version
  1.6d) let a ratio of up to 220 stand under this stricter deck, which
  these shapes are within; the probe's result stays listed. The probe's
  deck, made again outside the repository on a new machine, marks a
  made-up layout whose diode joins a 300 um2 Metal2 net only through
  Metal3 (Ant.b on Metal2), which the kit's deck passes; on run 21's base
  GDS (50 min) it marks 8 gate shapes (Ant.b: 2 on Metal2, 4 on Metal3, 2
  on Metal4), whose ratios and nets were not read before this landed.
- The SRAM enables are not blocked in shift mode, so memory contents do not
  survive a scan shift.
- The flow and sign-off read the platform copy of the standard-cell
  Liberty. The kit's later copy reads the decision margin 0.09 ns lower and
  setup elsewhere 0.24 ns lower on run 10.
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
