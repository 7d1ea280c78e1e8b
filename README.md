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

Routed block of run 11 (commit 214bbd1), drawn by `flow/picture.py`: the
macro column on the east edge with its pair channels (cells in the colour of
their memory unit) and the minima channel, the lanes in blue, green, orange
and purple, the scheduler in red, the register port in black on the west
edge and the clock tree in pale yellow. Combinational cells that synthesis
left with serial names take the colour of most of their neighbours. The
placer forms a block for each lane rather than the plan's north-to-south
stripes, since the lanes are not fenced; the pins follow the stripes.

## Targets and results

Figures come from run 11 unless a row names another run. Run 11 is `make
signoff SIGNOFF_ARGS=--record` from an empty build folder (RTL of e158c31,
flow of 214bbd1; it began on 396de15 and went on from the clock tree step
after a fix, run record "Closure of the base revision by class"). Its whole
`signoff run` ended with SIGNOFF FAIL: 24 checks pass, slack is open, and
drc, clocks and electrical fail only because their pending rows still
stood while every item passed (the rows are now removed). runs/signoff.csv
holds its figures. The project's own checks passed on the same database.

| target | required | measured | state | run |
|---|---|---|---|---|
| core clock at slow, 1.08 V, 125 C, 5% OCV | 7.5 ns, setup slack >= 0 | -0.515 ns on 26 gate enables of the upper-right queue (run 11); +0.0007 ns in run 10 | open | signoff slack |
| hold at every corner | 50 ps uncertainty, slack >= 0 | passes at every corner, worst +0.074 ns at fast (run 11) | met | signoff slack |
| placed timing within 5% of the period | WNS >= -0.375 ns | no setup violation at placement (run 8) | met | run record "Pair staging and a clean run to global route" |
| port budgets (cost 3.0, sums 3.4, credit 3.0, register 9.0 ns) | from the mean clock arrival | sdc, constrained and exceptions pass, port skew 0.099 ns (run 11) | met | signoff clocks |
| clock pins | slew at most 150 ps at typical | 46.2 ps with the 22 trunk sinks on leaf buffers (run 11); 152.05 ps in run 10 | met | signoff clocks |
| electrical limits | Liberty's and the SDC's | every limit met, every port buffered (run 11) | met | signoff electrical |
| clock insertion delay | at most 3.0 ns over every sink | 2.545 ns (run 11, flow's SPEF) | met | scripts/clock_latency.tcl |
| starting utilization | 53% plus or minus 1 | 53.79% final (run 11) | met | scripts/check_floorplan.py |
| static IR drop per rail | 3% | 0.23% on VDD, 0.17% on VSS (run 11); fed at the TopMetal1 and TopMetal2 crossings every 200 um | met | signoff ir |
| channel mouths | at most 60% of the tracks | 60 to 67% on five mouths (run 11) | open | scripts/check_floorplan.py |
| global route | no overflow | 0 overflow (runs 9, 10 and 11) | met | runs table |
| detailed route and antennas | no violation | 0 router violations, sign-off antenna passes (run 11) | met | runs table |
| DRC | clean | clean with the kit's deck, no waiver (run 11); 6 NW.b1 markers in run 9 | met | signoff drc |
| LVS | clean | pass (run 11) | met | signoff lvs |
| four-state check of the final netlist | no control output unknown after reset | pass (run 11) | met | scripts/xcheck.sh |
| scan shift | every chain shifts | 8 chains pass (run 11) | met | scripts/scan_shift.sh |
| sustained throughput | at least 0.94 pixel per cycle | 0.9907 (bench run workload, both revisions) | met | signoff bench |
| latency without stalls | at most 9 cycles | 7 (bench run workload, both revisions) | met | signoff bench |
| port trace against the frozen revision | matches | 20,000 cycles match for the RTL of e158c31, and for the ECO revision with both new pins low | met | scripts/port_trace.sh, eco/port_trace_pins_low.sh |
| hold-decision slack for the ECO | at least 0.3 ns | +0.3147 ns on run 10 (sign-off extraction); not read on run 11 | met (run 10) | run record "Closure of the base revision by class" |
| outline | at most 4,572,600 um2 | 4,572,571 um2 (2,286.72 by 1,999.62 um) | met | signoff goals |
| planned size | 43,332 cells at four lanes (specification, Size) | 51,170 logic cells and flops in the synthesized netlist, under the ceiling of 62,000 | met | signoff size |
| ECO revision | signed off, at most 250 cells added or moved | tried on a copy of run 10 only: 39 added, 0 moved, frozen and equiv pass (partial run) | open | run record "Closure of the base revision by class" |

## Status

The base revision is not signed off. Run 11 closed hold, the electrical
limits, the scan port buffers, the clock-pin slew, DRC (NW.b1) and the
four-state check of the final netlist, and lost setup on 26 gate enables in
the second round of its timing ECO. Setup is the only miss of its whole
sign-off run. Every miss stands in signoff/pending with its figure.

Closed:

- Specification, interface, review table (R1 to R18), hold-loop record with
  the ECO revision's change, and integration notes (doc/).
- RTL of every unit at full size with four lanes, the reference model and the
  testbench: `signoff run --only lock,design,bench,coverage,mutants` passes
  in CI with 12 bench runs.
- One RTL change after freeze (commit e158c31): the stall-count clear flag is
  held without a reset, and both resets must be asserted at power-up (review
  rows R17 and R18). Bench run `stall_clear_reset`, `scripts/held_data.sh`
  and the crossing-register check cover it; the latter two fail on the
  previous register port.
- The ECO revision's function: rules in the specification and interface, a
  cycle model (`model/scheduler.py`), `eco/rtl.patch` with `make eco-rtl`,
  five ECO bench runs (12 of 12 pass on the patched RTL with
  design_eco.json; the ECO runs fail on the base RTL).
- The ECO layout script (`make eco`) and `signoff/sgm_engine_eco.toml`,
  tried on a copy of run 10.
- `make views` and `make views-eco` write GDS, abstract LEF, netlist, SDC per
  mode, and Liberty and SPEF for the slow, typical and fast corners. The
  view script was tried at the slow corner on run 10's database; the make
  targets have not been run.
- Own checks, each seen to fail on a bad input: four-state reset check,
  held-data check, port trace replay, scan shift simulation, clock latency,
  floorplan check, crossing-register check.
- CI (`make ci`) passed on commit c0b8c72 in a fresh clone with an empty
  HOME in 15 minutes 34 seconds; the commits after it change the timing ECO
  script and documents only.

Open:

- Setup at slow: -0.515 ns on 26 enables of the upper-right queue gate
  copies (run 11). The timing ECO's second round rerouted 16 nets after its
  repair and did not repair setup again. The ECO script now takes a third
  round when a reroute leaves a setup miss; that change has not been run.
- Channel mouths: 60 to 67% on five mouths, since the gate copies bring
  their clock and enable into the channels.
- The ECO revision has not been run on the base's final database or signed
  off, and the hand-off views of both revisions and release 1.0 wait for it.
- Cell area grew without a cause in two classes (run record "Closure of the
  base revision by class"): three `sg13g2_buf_16` under each of the 1,381
  gated clock nets (0.19 mm2, about half the clock power), and one tie cell
  per tied pin (0.095 mm2). Neither was changed in this milestone.
- The flow and sign-off read the platform copy of the standard-cell Liberty.
  The kit's later copy reads the decision margin 0.09 ns lower and setup
  elsewhere 0.24 ns lower on run 10.
- The lanes are placed as blocks, not as the plan's stripes.
- Three mutants in control logic survive, the same three as in the run
  record "Mutants: three survivors" (the commit acknowledge synchronizer,
  the commit pulse and the reset of `minima_due_valid`); the mutants check
  passes with them.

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
the crossing-register check, the held-data check, the port trace replay,
the flow through global placement, `signoff run --early` on that database
and the floorplan check.

`make signoff` rebuilds every stage from a clean checkout to GDS, runs the
whole sign-off and then the project's own checks of the final database
(floorplan, clock insertion delay, four-state reset check on the final
netlist, scan shift simulation). `make power-sources` regenerates the IR
feed points from the floorplan.
`make signoff SIGNOFF_ARGS=--record` also renews runs/signoff.csv.

The flow's stages are `make synth floorplan place cts detail-route route
final gds`. `detail-route` ends at the detailed route, and `route` adds the
timing ECO on the routed database and the filler cells. `make eco-rtl`
writes the ECO revision's RTL to build/eco/rtl, `make eco` builds its
layout from the base's final database, and `make views` and `make
views-eco` write the hand-off views.
