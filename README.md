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

Routed base revision of run 32 (release 1.5, commit a238139; the ECO
revision's layout differs from it in 35 added, 31 removed, 2 moved and 2
resized cells), drawn by `flow/picture.py`: the macro column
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
| 1.4 | 43c5d03 | 31 | SIGNOFF PASS | SIGNOFF PASS |
| 1.5 | a238139 | 32 | SIGNOFF PASS | SIGNOFF PASS |

Release 1.5 (run record "Release 1.5: hold repaired to its margin in every
timing-ECO round") is the RTL of release 1.4 and its layout up to the
detailed route. Run 31's least hold slack at fast, +0.026 ns at an SRAM
data input, came from the timing ECO's first round, which upsized the
input's driving flop and lightened its net on the reroute; later rounds
repaired hold only where an endpoint failed. A timing-ECO round now
repairs hold to the 0.1 ns margin while any hold slack is under 0.05 ns
(commit a238139). Run 32 is `make signoff SIGNOFF_ARGS=--record` on 8
threads in a fresh clone of a238139 with a copy of run 31's build folder:
stages 1 to 5 were kept by their stamps, and the timing ECO, the final
stage, the ECO layout and both sign-offs ran again.

- `SIGNOFF PASS sgm_engine: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record` (run 32).
- `SIGNOFF PASS sgm_engine_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record` (run 32).
- Record check: a plain `make signoff` of 6b5f668 (runs/signoff.csv with
  run 32's rows) in the same folder rebuilt no stage and gave `SIGNOFF
  PASS sgm_engine: 29 passed` (record 17 of 17) and `SIGNOFF PASS
  sgm_engine_eco: 30 passed` (record 18 of 18), with every own check
  passing again.

| figure (base revision) | release 1.4 (run 31) | release 1.5 (run 32) |
|---|---|---|
| setup at slow | +0.1300 ns (ECO revision +0.1302 ns) | +0.1299 ns (ECO revision +0.1301 ns) |
| hold at fast | +0.0264 ns (ECO revision +0.0261 ns) | +0.0477 ns (ECO revision +0.0480 ns) |
| hold buffers inserted by the timing ECO | 14 | 35 (14 in round 1, 21 in round 2) |
| power, functional (typical) | 208.16 mW | 208.18 mW |
| cell area | 1.4539 mm2 | 1.4544 mm2 |
| clock insertion delay (own, slow) | 2.453 ns | 2.455 ns |
| hold-decision margin (own) | 0.5895 ns | 0.5900 ns |

Release 1.4 (run record "Release 1.4: register port across a core reset,
and the credit cap") mends two faults of the RTL in both revisions. A
commit or stall-count access that a core reset met after the core had
acknowledged it, but before the register port had seen that, was
acknowledged during the reset and lost. The register port now has a
`reg_clk` view of the core reset and holds its requests while the core is
in reset, so such an access is carried out after the reset and then
acknowledged. The credit count is capped at 16 before an issued beat takes
its credit, so a credit that the selector does not owe can no longer
cancel a beat's credit. The testbench has a test for each
(`core_reset_handshake` and `credit_excess`) that fails on the RTL of
release 1.3, and the port trace was frozen again. The layout was built
again: the global-route stage now routes every net again when a repair
round's incremental route overflows (commit bc43039), the timing ECO
reads its extracted wires again after a later round upsizes a driver
(commit 3e953b0), and its first round splits a clock-tree buffer that
drives more than 8 loads into copies of at most 8 each (commit 43c5d03,
`flow/clock_fanout.tcl`).

Run 30 is `make gds` on 8 threads from an empty build folder in a fresh
clone of bc43039, then `make gds` again in the same clone moved to
3e953b0, and `make signoff SIGNOFF_ARGS=--record`. Both revisions failed
the electrical check there: the two branch buffers under the `reg_clk`
root drove 16 leaf buffers each, against the Liberty's fanout limit of 8,
because the tree builder gave the short branches of that tree no buffers
below level 1. Run 31 is `make signoff SIGNOFF_ARGS=--record` in run 30's
clone and build folder moved to 43c5d03: stages 1 to 5 were kept by
their stamps (run 30's databases), and the timing ECO, the final stage,
the ECO layout and both sign-offs ran again.

- `SIGNOFF PASS sgm_engine: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record` (run 31).
- `SIGNOFF PASS sgm_engine_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record` (run 31).
- Record check: a plain `make signoff` of c0a7c82 (runs/signoff.csv with
  run 31's rows) in the same folder rebuilt no stage and gave `SIGNOFF
  PASS sgm_engine: 29 passed` (record 17 of 17) and `SIGNOFF PASS
  sgm_engine_eco: 30 passed` (record 18 of 18), with every own check
  passing again.

What moved from release 1.3 to 1.4 (base revision, sign-off and own checks):

| figure | release 1.3 (run 28) | release 1.4 (run 31) |
|---|---|---|
| setup at slow | +0.0425 ns (ECO revision +0.0660 ns) | +0.1300 ns (ECO revision +0.1302 ns) |
| hold at fast | +0.0562 ns (ECO revision +0.0560 ns) | +0.0264 ns (ECO revision +0.0261 ns) |
| setup after the global-route stage (flow SDC) | -0.090 ns | -0.008 ns |
| setup before the timing ECO (flow SDC) | -0.117 ns | -0.156 ns |
| power, functional (typical) | 208.0 mW | 208.2 mW |
| cell area | 1.452 mm2 | 1.454 mm2 |
| cells in the synthesized netlist | 99,934 | 99,793 |
| clock insertion delay (own, slow) | 2.561 ns | 2.453 ns |
| hold-decision margin (own) | 0.3766 ns | 0.5895 ns |
| cells added or moved by the ECO | 45 (43 added, 2 moved; 4 resized) | 37 (35 added, 2 moved; 31 removed, 2 resized) |

Release 1.3 (run 28, commit fc6d168) is the RTL before the two mends on
the PDK's Liberty 0.1.4 (run record "Release 1.3: the block on the PDK's
standard-cell Liberty 0.1.4"). Release 1.2 (run 22, commit a5b344c) is
the same RTL on the platform's Liberty 0.1.3 (run record "Release 1.2:
the sized clock branches in one whole run"). Release 1.1 (run 17, commit
941afef, with its documents up to 04cfca1) had the full-size clock
buffers: 272.8 mW and 1.578 mm2 of cells, +0.047 ns of setup and +0.039
ns of hold (run record "Channel mouths: the timing ECO's new cells in
their channels"). Release 1.0 has the figures of runs 12 and 13 (run
record "Setup closure and release 1.0"), with five channel mouths over
60% as its one open target.

## Targets and results

| target | required | base (run 32) | ECO revision (run 32) | state |
|---|---|---|---|---|
| core clock at slow, 1.08 V, 125 C, 5% OCV | 7.5 ns, setup slack >= 0 | +0.1299 ns | +0.1301 ns | met |
| hold at every corner | 50 ps uncertainty, slack >= 0 | +0.0477 ns at fast | +0.0480 ns at fast | met |
| port budgets (cost 3.0, sums 3.4, credit 3.0, register 9.0 ns) | from the mean clock arrival | sdc, constrained, exceptions and clocks pass | pass | met |
| clock pins | slew at most 150 ps at typical | clocks check passes | clocks check passes | met |
| electrical limits | Liberty's and the SDC's | electrical check passes (19 of 19; worst fanout 8 of 8) | passes | met |
| clock insertion delay | at most 3.0 ns over every sink | 2.455 ns (own, flow SPEF) | 2.453 ns (own) | met |
| DRC | clean, no waiver | clean with the kit's deck | clean with the kit's deck | met |
| LVS | clean | pass | pass | met |
| static IR drop per rail | 3% | 0.232% on VDD, 0.128% on VSS | 0.232% on VDD, 0.128% on VSS | met |
| power, functional mode | reported | 208.2 mW at typical | 208.2 mW at typical | reported |
| global and detailed route | no overflow, no violation | 0 overflow (after every net was routed again), 0 violations | routing check passes | met |
| antenna ratios | the kit's rule; no gate within 10% (own check) | kit rule met; 0 values within 10%; stricter probe deck: no marker | kit rule met; 0 values within 10%; stricter probe deck: no marker | met |
| four-state check of the final netlist | no control output unknown after reset | pass | pass | met |
| scan shift | every chain shifts | 8 chains pass | 8 chains pass | met |
| sustained throughput | at least 0.94 pixel per cycle | 0.9907 | 0.9907 | met |
| latency without stalls | at most 9 cycles | 7 | 7 | met |
| hold-decision margin for the ECO | at least 0.3 ns in the base | 0.5900 ns (`scripts/eco_margin.tcl`) | not required | met |
| cells added or moved by the ECO | at most 250 | not applicable | 37: 35 added, 2 moved (31 removed, 2 resized) | met |
| starting utilization | 53% plus or minus 1 | 53.80% final | 53.80% final | met |
| channel mouths | at most 60% of the tracks | 58 to 59% on all seven | 58 to 59% on all seven | met |
| outline | at most 4,572,600 um2 | 4,572,571 um2 (2,286.72 by 1,999.62 um) | same | met |
| port trace against the frozen revision | matches | 20,000 cycles match | matches with both new pins low | met |

Figures come from run 32's sign-off of a238139 (runs/signoff.csv, rows
committed in 6b5f668) and from the project's own checks in the same run
(run record "Release 1.5: hold repaired to its margin in every timing-ECO
round"). The bench
figures and the port trace do not depend on the layout and are those of
the RTL of adb85a1.

## Status

Release 1.5 (run 32, commit a238139) is the signed-off state of both
revisions. There is no pending list.

Closed:

- Rebuild from committed files: run 33, a plain `make signoff` on 8
  threads in a fresh clone with an empty build folder (started at 91dbea8,
  moved to 454dd39 during the global route, with no layout input
  changed), gave `SIGNOFF PASS sgm_engine: 29 passed` (record 17 of 17)
  and `SIGNOFF PASS sgm_engine_eco: 30 passed` (record 18 of 18), with
  run 32's figures (base setup +0.1299 ns, hold +0.0477 ns, 208.18 mW;
  ECO revision setup +0.1301 ns, hold +0.0480 ns) and every own check
  passing on both. The sign-off bench, gate-level simulation and mutants
  of this run are those of 454dd39.
- Path values at the penalty ceiling: the case `penalty_ceiling` (run
  record "Case bench: path values at the penalty ceiling") holds path
  values at C + P2 with P2 of 224 and 210, so that u(d) reaches 256 to
  286 where every cost of the pixel is at least 1. A path minimum that
  drops the ninth bit of u(d) then gives a wrong M. The sign-off bench is
  a locked file that loads fixed cases, so a case bench of its own
  (`tests/case`, `scripts/case_bench.sh`) plays the case in `make ci` on
  both revisions. It passes on this RTL. It fails on both revisions when
  the pair stage of the path minimum keeps only eight bits of a pair's
  even member, and on the base when it does so for the odd member. No
  RTL changed.
- Hold at fast: a timing-ECO round repairs hold to the 0.1 ns margin
  while any hold slack is under 0.05 ns (commit a238139). Run 32's second
  round inserted 21 hold buffers, and sign-off hold at fast rose from
  +0.0264 ns (run 31) to +0.0477 ns with setup unchanged (+0.1299 ns).
  The cause of run 31's figure was read on its databases: the first round
  had upsized the flop driving `A_DIN[59]` of an upper-left memory
  (`sg13g2_sdfrbpq_1` to `_2`), which took the path from +0.321 to
  +0.026 ns, and no later round repaired it.

- Register port across a core reset: a commit or stall-count access that
  the port had not acknowledged when the core reset began waits and is
  carried out after the reset, then acknowledged (commit adb85a1). The
  bench sequence `core_reset_handshake` sweeps the reset over 53
  placements and failed on the RTL of release 1.3 (15 of 53 reads and 18
  of 53 commits acknowledged during the reset in the base).
- Credit cap: the count is capped at 16 before an issued beat takes its
  credit, in both revisions (commit adb85a1). `credit_excess` failed on
  the RTL of release 1.3 with 17 beats presented into the 16-entry
  buffer. The cycle model's self-test checks the same bound and fails
  with the old order.
- Port trace frozen again from adb85a1, with its reason in the hold-loop
  record. The credit change alone matches the earlier trace in all
  20,000 cycles.
- Documents: the bank-hold window, given by the next beat to be taken at
  the input (from three beats before the start of a band after the first
  to about 32 beats into it), the bank-hold cost (up to 40 cycles for
  each band after the first, 0.963 pixels per cycle at W = 254 and
  R = 64), the open points of
  the register handshake, and the core-reset and credit rules of the
  mended RTL (specification, interface, hold-loop record, integration
  notes).
- Both revisions' function: specification, interface, review table (R1 to
  R18), hold-loop record, reference model and bank schedule model, RTL of
  every unit, the testbench with 12 bench runs for each revision (19
  sequences in the ECO revision's runs), and the case bench. Coverage is
  100% of lines and 98.93% of branches.
- `reg_clk` branch fanout: run 30's two branch buffers with 16 leaves
  each are split in the timing ECO into four with 8 each (commit
  43c5d03); the electrical check of runs 31 and 32 passes in every corner
  and mode of both revisions.
- Global-route stage: a repair round whose incremental route overflows now
  routes every net again and repairs once more (commit bc43039). Runs 30
  and 31 ended the stage at -0.008 ns (flow SDC) with no overflow, against
  -0.090 ns in run 28.
- Timing ECO: a later round that upsizes a driver reads its extracted
  wires again (commit 3e953b0), where run 30 had first stopped with
  EST-0104.
- Run 32's own checks on both final databases: floorplan (utilization
  53.80% in both, mouths 58 to 59%), clock insertion delay 2.455 ns
  (base) and 2.453 ns (ECO revision), four-state reset check, scan shift
  of all 8 chains, shift power 51.0 mW in each, antenna ratio margin (no
  gate within 10%), and the base's ECO margin of 0.5900 ns.
  The stricter antenna probe deck marked nothing on either revision's GDS
  of run 32 (33 steps each).
- Hand-off views of release 1.5: `make views` and `make -o eco views-eco`
  of 6b5f668 on run 32's databases wrote each revision's GDS, abstract
  LEF, netlist, Liberty and SPEF for slow, typical and fast (one session a
  corner) and the SDC of both modes. Each hand-off GDS is byte-equal to its
  revision's final GDS, and the base's fast Liberty gives `reg_rdata[0]`
  delays of 0.415 to 0.951 ns, against 0.957 to 2.271 ns in the slow
  one.
- Earlier releases' closed items stand: one library everywhere (PDK
  Liberty 0.1.4), channel mouths within 60%, clock power with the sized
  clock branches, the ECO revision's layout and sizing, and the own
  checks, each seen to fail on a bad input.
- CI (`make ci`) passed on commit 8d18b03 in a fresh clone with an empty
  HOME, in 12 minutes 36 seconds beside a layout run's global route, with
  the case bench passing on both revisions. The `lock` check passes in
  the project's checkout (the sign-off testbench is unchanged). Later
  commits change documents only (README, runs table, case generator's
  docstring, run record).

Open:

- Hold at fast is +0.0477 ns in run 32's base (+0.0562 ns in release
  1.3), against the 50 ps uncertainty, still under the timing ECO's
  margin of 0.1 ns. The least slack is at `cost_register[16]`, fed from
  the port `cost_data[16]` through its input buffer and a mux (+0.057 ns
  by the stage's own count). Run 32's second round repaired hold and
  reported every endpoint at 0.100 ns or more, but put no cell on this
  path, whose setup slack at slow is +1.798 ns or more; why was not
  read.
- Setup before the timing ECO was -0.156 ns in runs 30 to 32 (run 28
  -0.117 ns, release 1.2 -0.094 ns).
- The timing ECO's first round left setup at -0.192 ns in runs 31 and 32, on six
  bits of lane 3's vertical aggregator and two scheduler ready flops,
  after its reroute of 837 nets; the second round closes it.
- The tree stage still builds the `reg_clk` tree with 16 leaves under
  each branch buffer; the split is made only on the routed database.
  The flow's own fanout count includes antenna diodes, so it still
  reports one fanout miss (`fanout30533`, 8 cells and 4 diodes), which
  the electrical check counts as 8 of 8.
- `flow/antenna_margin.tcl` skips a net that `repair_antennas` served in
  the same round. Runs 31 and 32 left no net over the rule, but the skip
  is still in the script.
- One tie cell per tied pin (0.095 mm2, run record "Closure of the base
  revision by class") is unchanged.
- The `scan_en` tree, about 1,900 buffers by an earlier count (not
  counted again here), is unchanged.
- The SRAM enables are not blocked in shift mode, so memory contents do not
  survive a scan shift.
- The lanes are placed as blocks, not as the plan's stripes.
- The case bench is not the sign-off bench, so the sign-off command's
  coverage, mutants and gate-level simulation do not run the case
  `penalty_ceiling`.
- Three mutants in control logic survive, the same three as in the run
  record "Mutants: three survivors"; the mutants check passes with them.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| model/ | bit-exact reference model, case generator, bank schedule model |
| tests/ | testbench (tests/tb), cases written by the model (tests/cases), case bench (tests/case), four-state reset bench (tests/xcheck), port trace (tests/trace), scan shift bench (tests/scan) |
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
the case bench on the base RTL,
`signoff run --only design,bench` of the ECO configuration, the case bench
on the ECO revision's RTL,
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
