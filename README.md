# sgm_engine

`sgm_engine` is the three-path semi-global matching aggregation engine of the
Lifou-SGM stereo depth processor. It aggregates census matching cost along the
top-down vertical path and the two downward diagonals of 256-column image
strips, for 32 disparities, and emits each pixel's three-path sum. Four lanes
work four rows as a diagonal wavefront at one pixel per cycle. The block is
built flat in IHP SG13G2 with twelve 256 x 64 path memories and one 256 x 32
minima memory, at a 7.5 ns core clock and a 20 ns register-port clock.

![placed layout](runs/placed.png)

Placed layout of the trial build of run 6 (run record "Global placement, clock tree and global route of the pair-capture RTL"): the
macro column on the east edge with its six pair channels and the minima
channel, and the four lane stripes west of it.

## Targets and results

Figures come from the runs named in the last column, at the commits that the
rows name. Placement figures are at the slow corner under
the sign-off functional constraints with ideal clocks; nothing here comes from
the whole sign-off run yet.

| target | required | measured | state | run |
|---|---|---|---|---|
| core clock at slow, 1.08 V, 125 C, 5% OCV | 7.5 ns, WNS >= 0 | -0.026 ns placed (RTL 758684b, run 4); -0.018 ns placed and +0.003 ns after the clock tree in the trial build of run 6 (RTL 9f5c6cf, flow 60e5f59, estimated wires) | open: not routed | run record "Placement: minimum chains in the lanes", run record "Global placement, clock tree and global route of the pair-capture RTL" |
| hold at slow and fast | 50 ps uncertainty | +0.100 ns after the clock tree (run 6, flow's report) | open: not routed | run record "Global placement, clock tree and global route of the pair-capture RTL" |
| port budgets (cost 3.0, sums 3.4, credit 3.0, register 9.0 ns) | in the SDC, from the mean clock arrival | early sign-off: sdc, constrained and exceptions pass | open until the routed run | build/signoff/early |
| clock insertion delay | at most 3.0 ns | 1.58 to 2.46 ns, macros 1.84 to 2.41 ns (run 6, placement estimate) | open until measured on the routed block | scripts/clock_latency.tcl |
| starting utilization | 53% | 52.38% at global placement (run 5) | met | scripts/check_floorplan.py |
| static IR drop per rail | 3% | 0.64% VDD, 1.10% VSS (estimate before the clock tree) | open | specification, section Power grid |
| sustained throughput | at least 0.94 pixel per cycle | 0.9907 (bench run workload) | met | signoff --only bench |
| latency without stalls | at most 9 cycles | 7 (bench run workload) | met | signoff --only bench |
| port trace of the restructured RTL | matches the frozen revision | trace committed, replayed in CI | met for the current RTL; RTL not frozen yet | scripts/port_trace.sh |
| planned size | about 31,000 cells | 43,332 cells at four lanes (trial synthesis) | over the estimate | run record "Trial synthesis: lane count" |
| ECO revision | signed off | not started | open | |

## Status

The block is not signed off. No whole `signoff run` has been made yet, and the
layout stops at placement.

Closed:

- Specification, interface, review table and integration notes (doc/).
- RTL of every unit at full size with four lanes, the reference model and the
  testbench: `signoff run --only lock,design,bench,coverage,mutants` passes
  (coverage 100% of lines and 98.8% of branches, mutants 30 of 30 and 17 of
  20 in control logic). The three surviving control mutants are argued
  equivalent in run record "Mutants: three survivors".
- The four-state reset check, the port trace replay and the scan shift
  simulation (on the placed database) pass.
- Constraints by mode. `signoff run --early` on the globally placed database
  passes its sdc, constrained and exceptions checks.

Open:

- Placed timing of the current RTL. With RTL 758684b the flow placed the
  block at WNS -0.026 ns (slow corner, ideal clocks). The pair capture of
  commit 9f5c6cf, which the channel mouths need, made global placement
  diverge with the flow of commit 911b192 (run 5, -16.7 ns). The flow of
  commit 60e5f59 places the channel cells itself and lifts the fences during
  global placement. A trial build with these scripts placed at -0.018 ns and
  reached +0.003 ns after the clock tree, but global route still overflows
  (26 overflows at best), and a clean run of this flow from synthesis has not
  been made.
- Channel mouths and keep-outs at global placement: four channels at 64 to
  86% of their mouth tracks against the 60% limit, and 149 buffers outside
  their fences (CI run on commit 60e5f59, signoff/pending).
- Detailed routing, GDS, the whole sign-off run, RTL freeze and the ECO
  revision.
- The locked planned size of 62,000 cells is twice the specification's
  estimate of about 31,000; signoff/pending lists it.
- A later session gets the build folder back with a new checkout, but the
  flow still decides by file dates, so it reruns every stage then.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| model/ | bit-exact reference model, case generator, bank schedule model |
| tests/ | testbench (tests/tb), cases written by the model (tests/cases), four-state reset bench (tests/xcheck), port trace (tests/trace), scan shift bench (tests/scan) |
| constraints/ | SDC by mode (func, shift) and the flow's SDC |
| flow/ | OpenROAD-flow-scripts configuration and the project's Tcl hooks |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, locked limits and the pending list |
| doc/ | specification, interface, design review, hold-loop record |
| runs/ | table of runs, run records, layout pictures and report excerpts |

## Tools

The project needs the `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts with the ihp-sg13g2 platform, the IHP SG13G2 PDK in
`$PDK_ROOT`, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and
Python 3. Only `SIGNOFF PASS` from `signoff` counts as signed off.

## Commands

The test command, which CI runs:

    make ci

It runs the reference model's self-test and the bank schedule model, `signoff
run --only lock,design,bench,coverage,mutants`, the flow through placement,
`signoff run --early` on the placed database and the floorplan check.

`make signoff` rebuilds every stage from a clean checkout and runs the whole
sign-off. `make views` writes the hand-off views.
