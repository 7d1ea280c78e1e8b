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

Routed base revision of run 28 (release 1.3, commit fc6d168, Liberty 0.1.4; the ECO
revision's layout differs from it in 43 added, 43 removed, 2 moved and 4 resized cells), drawn by `flow/picture.py`: the macro column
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
| 1.3 | fc6d168 | 28 | SIGNOFF PASS | SIGNOFF PASS |

Release 1.3 (run record "Release 1.3: the block on the PDK's standard-cell
Liberty 0.1.4") moves the flow, both sign-off configurations and the
project's own scripts from the platform's copy of the standard-cell
Liberty (0.1.3) to the PDK's (0.1.4), and closes both revisions on it.
The PDK's copy gives nearly every input pin a capacitance range, whose
upper end setup reads about 10% heavier; run 22's layout read setup
-0.231 ns on it. Synthesis now maps against the slow corner with a 6.0 ns
target, the global-route stage repairs twice, every antenna ratio is kept
10% under the kit's rule by diodes after the detailed route
(`flow/antenna_margin.tcl`), and the ECO layout resizes the cells of its
critical paths on its extracted wires.

Run 28 is `make signoff SIGNOFF_ARGS=--record` on 8 threads from an empty
build folder in a fresh clone of e3ab6c8, with no change during the run.
Both revisions gave SIGNOFF PASS, and the project's own checks passed on
both final databases. Its rows are in runs/signoff.csv (commit fc6d168,
the release commit; later commits change documents only).

- `SIGNOFF PASS sgm_engine: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record` (run 28).
- `SIGNOFF PASS sgm_engine_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record` (run 28).
- The lock check has no locked limits to compare in a clone. In the
  project's checkout `signoff run --only lock,design,bench` passes.
- A plain `make signoff` of the release commit fc6d168 in run 28's
  folder rebuilt no layout stage and gave `SIGNOFF PASS sgm_engine: 29
  passed` and `SIGNOFF PASS sgm_engine_eco: 30 passed`, the record check
  passing in both (17 and 18 figures within 2% of runs/signoff.csv).

What moved from release 1.2 to 1.3 (base revision, sign-off and own checks):

| figure | release 1.2 (run 22) | release 1.3 (run 28) |
|---|---|---|
| standard-cell Liberty | platform copy, 0.1.3 | PDK, 0.1.4 |
| setup at slow | +0.0541 ns | +0.0425 ns (ECO revision +0.0660 ns) |
| hold at fast | +0.0660 ns | +0.0562 ns (ECO revision +0.0560 ns) |
| power, functional (typical) | 206.2 mW | 208.0 mW |
| cell area | 1.449 mm2 | 1.452 mm2 |
| cells in the synthesized netlist | 93,741 | 99,934 |
| clock insertion delay (own, slow) | 2.603 ns | 2.561 ns |
| hold-decision margin (own) | 0.5052 ns | 0.3766 ns |
| cells added or moved by the ECO | 41 | 45 (43 added, 2 moved; 4 resized) |

Release 1.2 (run 22, commit a5b344c) is the same RTL on the platform's
Liberty 0.1.3 (run record "Release 1.2: the sized clock branches in one
whole run"). Release 1.1 (run 17, commit 941afef, with its documents up to
04cfca1) had the full-size clock buffers: 272.8 mW and 1.578 mm2 of cells,
+0.047 ns of setup and +0.039 ns of hold (run record "Channel mouths: the
timing ECO's new cells in their channels"). Release 1.0 has the figures of
runs 12 and 13 (run record "Setup closure and release 1.0"), with five
channel mouths over 60% as its one open target.

## Targets and results

| target | required | base (run 28) | ECO revision (run 28) | state |
|---|---|---|---|---|
| core clock at slow, 1.08 V, 125 C, 5% OCV | 7.5 ns, setup slack >= 0 | +0.0425 ns | +0.0660 ns | met |
| hold at every corner | 50 ps uncertainty, slack >= 0 | +0.0562 ns at fast | +0.0560 ns at fast | met |
| port budgets (cost 3.0, sums 3.4, credit 3.0, register 9.0 ns) | from the mean clock arrival | sdc, constrained, exceptions and clocks pass | pass | met |
| clock pins | slew at most 150 ps at typical | clocks check passes | clocks check passes | met |
| electrical limits | Liberty's and the SDC's | every limit met | every limit met | met |
| clock insertion delay | at most 3.0 ns over every sink | 2.561 ns (own, flow SPEF) | not read | met (base) |
| DRC | clean, no waiver | clean with the kit's deck | clean with the kit's deck | met |
| LVS | clean | pass | pass | met |
| static IR drop per rail | 3% | 0.20% on VDD, 0.15% on VSS | ir check passes | met |
| power, functional mode | reported | 208.0 mW at typical | 208.0 mW at typical, 65.6 mW of it in the clock tree | reported |
| power, scan shift mode | reported | 50.9 mW at typical, 13.4 mW of it in the clock tree (`scripts/shift_power.sh`) | 50.9 mW | reported |
| global and detailed route | no overflow, no violation | 0 overflow, 0 violations | 0 routing violations after the ECO route | met |
| antenna ratios | the kit's rule; no gate within 10% (own check) | kit rule met; 0 values within 10%; stricter probe deck: no marker | kit rule met; 0 values within 10% | met |
| four-state check of the final netlist | no control output unknown after reset | pass | pass | met |
| scan shift | every chain shifts | 8 chains pass | 8 chains pass | met |
| sustained throughput | at least 0.94 pixel per cycle | 0.9907 | 0.9907 | met |
| latency without stalls | at most 9 cycles | 7 | 7 | met |
| hold-decision margin for the ECO | at least 0.3 ns in the base | 0.3766 ns (`scripts/eco_margin.tcl`) | not required | met |
| cells added or moved by the ECO | at most 250 | not applicable | 45: 43 added, 2 moved (43 removed, 4 resized) | met |
| starting utilization | 53% plus or minus 1 | 53.82% final | not read | met (base) |
| channel mouths | at most 60% of the tracks | 58 to 59% on all seven | not read | met (base) |
| outline | at most 4,572,600 um2 | 4,572,571 um2 (2,286.72 by 1,999.62 um) | same | met |
| planned size | 43,332 cells at four lanes (specification, Size) | 51,334 logic cells and flops in the synthesized netlist (counted on run 27's, which run 28's synthesis equals), under the ceiling of 62,000; the size check passes | size check passes | met |
| port trace against the frozen revision | matches | 20,000 cycles match | matches with both new pins low | met |

Figures come from run 28's sign-off of e3ab6c8 (runs/signoff.csv) and
from the project's own checks in the same run (run record "Release 1.3:
the block on the PDK's standard-cell Liberty 0.1.4"). The IR drop and the
clock-tree share of power come from the plain `make signoff` of fc6d168
on run 28's databases. The bench figures and the port trace
(`scripts/port_trace.sh` and `eco/port_trace_pins_low.sh` on the RTL) do
not depend on the layout and are those of the RTL, which is unchanged
since release 1.0.

## Status

Both revisions are signed off in release 1.3 (run 28, commit fc6d168) on
the PDK's Liberty 0.1.4, as they were in releases 1.2 (run 22), 1.1 (run
17) and 1.0 (runs 12 and 13) on the platform's Liberty 0.1.3. Every open
item stands in the list below. There is no pending list.

Closed:

- One library everywhere: the flow, both sign-off configurations and the
  project's clock latency, ECO margin, shift power and scan scripts read
  the PDK's standard-cell and SRAM Liberty (commit 94aed5d), and run 27's
  sign-off scripts show the PDK's files (run record "Release 1.3: the
  block on the PDK's standard-cell Liberty 0.1.4").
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
- The sign-off of both revisions (SIGNOFF PASS, run 28, and before it runs
  22, 16 and 17) and their own checks.
- Antenna margin: every gate that stays within 10% of the kit's ratio
  after `repair_antennas -ratio_margin 10` gets a diode of its own and its
  net is routed again (`flow/antenna_margin.tcl`, commit e3ab6c8). Run
  28's final databases have no gate within 10% (own check), and the
  stricter probe deck marks nothing in run 28's base GDS, where it had
  marked 3 gates at 200.44 to 200.53 against 200 in run 27's.
- The ECO revision's setup: the ECO layout resizes the cells of its paths
  under 0.05 ns on its extracted wires (run 27's ECO revision missed
  setup by 0.0069 ns; run 28's has +0.0660 ns).
- Clock power: the buffers under each clock gate copy are sized to their
  load, which took functional power from 272.8 to 206.2 mW (clock tree
  from 130.9 to 64.6 mW) and cell area from 1.578 to 1.449 mm2 (run record
  "Clock gate branches: buffers sized to their load", run 22).
- The ECO revision's layout: 43 cells added, 2 moved and 4 resized in run
  28 (41 added, 0 moved in runs 16, 17 and 22), frozen ports, pins,
  outline and clock tree, and every layout check of its sign-off passed.
- Hand-off views: `make views` and `make views-eco` built GDS, abstract LEF,
  netlist, SDC per mode, and Liberty and SPEF for the slow, typical and fast
  corners of both revisions on run 28 (release 1.3, `make views` and `make
  -o eco views-eco` of fc6d168 beside its plain `make signoff`, `-o eco` so that the ECO RTL folder that the running sign-off read was not rewritten),
  as they did on run 22 for release 1.2 and on runs 16 and 17 for release
  1.1. Each
  corner's Liberty is written in a session of its own (`cost_ready` from
  `clk` at the smallest load, 1.33 ns in run 22's fast view against 3.11 ns
  at slow). The hand-off GDS of each revision is its signed-off file byte
  for byte (compared on run 28, and on runs 22, 16 and 17 before
  it). The hand-off SDC files stand alone: `flow/handoff_sdc.tcl` replaces each
  `at_mean_arrival` of the sign-off command's `sdc.tcl` by the reference pin
  that it chose with all three corners loaded. On run 12's base database the
  hand-off SDC gave the same slow-corner setup and hold slack as the
  project's SDC, and port-path slacks within 0.0001 ns.
- Own checks, each seen to fail on a bad input: four-state reset check,
  held-data check, port trace replay, scan shift simulation, clock latency,
  floorplan check, crossing-register check, ECO margin, shift power,
  antenna ratio margin.
- CI (`make ci`) passed on commit e3ab6c8, the flow and scripts of run
  28, in a fresh clone with an empty HOME, in 9 minutes 7 seconds beside
  run 28's global route; later commits change runs/signoff.csv and
  documents. It passed on commit e58af09, the flow and scripts of run 27,
  in a fresh clone with an empty HOME, in 11 minutes 31 seconds beside run
  27's detailed route, and on 7a71325 in 9 minutes 45 seconds beside run
  24's global route. Later commits change the detailed-route hook, which
  CI does not run, and documents. It passed on commit bcd8860 in a fresh clone with an empty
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

- Setup at slow has +0.0425 ns in the base (run 28, +0.054 ns in release
  1.2). The timing ECO repairs to 0.05 ns and stops once setup is at
  least half of that, so the margin is thin and would move with any
  change near the lane carries that bind.
- Hold at fast has +0.0562 ns (run 28, +0.066 ns in release 1.2) from
  `cost_data[144]` to `cost_register[144]`, against the 50 ps
  uncertainty; the PDK's Liberty reads the loads at fast about 10%
  lighter for hold.
- Two intermediate aims of release 1.3 were missed: setup after the
  global-route repair was -0.090 ns against release 1.2's -0.060 ns, and
  before the timing ECO -0.117 ns against -0.094 ns (run 28; -0.102 ns in
  run 27). The antenna diodes of the margin add load there.
- The timing ECO's first round leaves the upper-left queue clock-gate
  enables at -0.607 ns (run 28; -0.423 ns in run 27), and its second
  round closes them by sizing. The cause was not analysed.
- `flow/antenna_margin.tcl` skips a net that `repair_antennas` served in
  the same round. In run 28's detailed-route stage one net stayed over
  the rule through rounds 3 to 5 that way (the timing ECO cleared it). A
  fix that routes such a net again was tried on run 28's database and is
  not committed, since it would change a layout input of the release.
- The hold-decision margin fell from 0.4010 ns (run 27) to 0.3766 ns; it
  keeps the required 0.3 ns.
- One tie cell per tied pin (0.095 mm2, run record "Closure of the base
  revision by class") is unchanged.
- The `scan_en` tree, about 1,900 buffers by the count in the job that
  opened release 1.3 (not counted again here), is unchanged.
- The SRAM enables are not blocked in shift mode, so memory contents do not
  survive a scan shift.
- The lanes are placed as blocks, not as the plan's stripes. The lane
  carries stay the worst setup paths.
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
final netlist, scan shift simulation, ECO margin, shift power, antenna
ratio margin), builds the
ECO revision from the base's final database meanwhile, and signs off the
ECO revision with the same own checks while the base's checks still run. `make signoff-base` and `make
signoff-eco` run one revision's checks. `make power-sources` regenerates
the IR feed points from the floorplan.
`make signoff SIGNOFF_ARGS=--record` also renews runs/signoff.csv. `make
antenna-margin` lists every gate whose antenna ratio on the final database
comes within 10% of the kit's rule (`scripts/antenna_margin.py`).

The flow's stages are `make synth floorplan place cts detail-route route
final gds`. `detail-route` ends at the detailed route, and `route` adds the
timing ECO on the routed database and the filler cells. `make eco-rtl`
writes the ECO revision's RTL to build/eco/rtl, `make eco` builds its
layout from the base's final database, and `make views` and `make
views-eco` write the hand-off views.
