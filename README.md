# sgm_engine

`sgm_engine` is the three-path semi-global matching aggregation engine of the
Lifou-SGM stereo depth processor. It aggregates census matching cost along the
top-down vertical path and the two downward diagonals of 256-column image
strips, for 32 disparities, and emits each pixel's three-path sum. Four lanes
work four rows as a diagonal wavefront at one pixel per cycle. The block is
built flat in IHP SG13G2 with twelve 256 x 64 path memories and one 256 x 32
minima memory, at a 7.5 ns core clock and a 20 ns register-port clock.

![routed layout](runs/routed.png)

Routed layout of run 8 (RTL a2e6148, flow c633191): the macro column on the
east edge with its six pair channels and the minima channel, the four lane
stripes west of it, and the Metal5 routes that enter the channels.

## Targets and results

Figures come from the runs named in the last column, at the commits that the
rows name. Timing, power and IR drop come from the first whole
`signoff run` on the routed database of run 8 (RTL a2e6148, flow c633191),
at every corner with extracted parasitics, unless the row says otherwise.

| target | required | measured | state | run |
|---|---|---|---|---|
| core clock at slow, 1.08 V, 125 C, 5% OCV | 7.5 ns, setup slack >= 0 | -0.804 ns in func (37 of 24,491 endpoints, TNS -7.16 ns); worst path from a decision copy to the enable of the upper-right queue clock gate | open | run record "Detailed route, GDS and the first whole sign-off run" |
| hold at every corner | 50 ps uncertainty, slack >= 0 | -0.312 ns at slow, -0.219 ns at fast (13 to 56 endpoints, worst at macro data inputs) | open | same |
| placed timing within 5% of the period | WNS >= -0.375 ns | no setup violation at placement, sign-off functional SDC, ideal clocks (run 8) | met | run record "Pair staging and a clean run to global route" |
| port budgets (cost 3.0, sums 3.4, credit 3.0, register 9.0 ns) | from the mean clock arrival | sdc, constrained and exceptions pass; port skew 0.88 ns at slow against 0.5 ns on 5 of 565 port registers | open (skew) | signoff clocks |
| clock insertion delay | at most 3.0 ns over every sink | 1.549 to 2.977 ns, macro clock pins 1.754 to 2.675 ns (flow's SPEF) | met | scripts/clock_latency.tcl |
| starting utilization | 53% plus or minus 1 | 53.13% placed, 53.94% final (cells with scan flops and macros over the core) | met | scripts/check_floorplan.py |
| static IR drop per rail | 3% | 0.16% on VDD, 0.13% on VSS at 219 mW, fed at the TopMetal1 and TopMetal2 crossings every 200 um | met | signoff ir |
| channel mouths | at most 60% of the tracks | 59 to 61%; upper-left 2/3 and minima at 61% | open | scripts/check_floorplan.py |
| global route | no overflow | 0 overflow (run 8) | met | runs table |
| detailed route and antennas | no violation | 0 router violations, 0 antenna violations; sign-off routing and antenna pass | met | run record "Detailed route, GDS and the first whole sign-off run" |
| DRC and LVS | clean | LVS passes; DRC had not finished when this was written (two parts of the deck with 0 errors, the others still running) | open (DRC not finished) | signoff drc, lvs |
| sustained throughput | at least 0.94 pixel per cycle | 0.9907 (bench run workload) | met | signoff bench |
| latency without stalls | at most 9 cycles | 7 (bench run workload) | met | signoff bench |
| port trace of the restructured RTL | matches the frozen revision | 20,000 cycles match; RTL frozen at a2e6148 (tag rtl-freeze-base) | met | scripts/port_trace.sh |
| hold-decision slack for the ECO | at least 0.3 ns | +0.061 ns (flow's SPEF) | open | make timing-final |
| planned size | about 31,000 cells | 43,332 cells at four lanes (trial synthesis) | over the estimate | run record "Trial synthesis: lane count" |
| ECO revision | signed off | not started | open | |

## Status

The block is not signed off. The first whole `signoff run` of the base
(run 8) had not ended when this was written: its DRC part was still
running, so the run has no verdict yet and runs/signoff.csv was not written.
Every miss that it had printed stands in signoff/pending with its figure.

Closed:

- Specification, interface, review table (R1 to R16), hold-loop record and
  integration notes (doc/).
- RTL of every unit at full size with four lanes, the reference model and the
  testbench: `signoff run --only lock,design,bench,coverage,mutants` passes on
  commit 90a9b11 (coverage 100% of lines and 98.9% of branches, mutants 30 of
  30 and 17 of 20 in control logic; run record "Mutants: three survivors").
- The second review's four cases: the flush ends at the next strip's first
  beat, the write-back queue moves only with the reads, every strip has
  4 W ceil(R / 4) + 24 beats, and the registers that cross the clock domains
  have no reset. Each has a directed test or check (review rows R13 to R16).
- Each facing pair of path macros stages its own write entry and read address
  in its channel, and the nine copies of the hold decision survive synthesis
  (hold-loop record, section Changes). Both are cycle-exact against the
  frozen port trace.
- Placement within 5% of the period: run 8 placed with no setup violation at
  the slow corner under the sign-off constraints (ideal clocks).
- Global route with no overflow (run 8).
- Own checks, each seen to fail on a bad input: four-state reset check
  (Icarus), port trace replay, scan shift simulation, clock latency, floorplan
  check, crossing-register check.
- A stage of the flow is redone when the content of its inputs changes
  (`scripts/stage_stamps.sh`), so a fresh checkout reuses the build folder.

Open:

- Setup and hold after routing (signoff/pending): -0.804 ns of setup on the
  enables of the memories' queue clock gates, which sit near the root of the
  tree about 1.4 ns ahead of their registers, and -0.31 ns of hold on macro
  data inputs. No post-route repair stage has been written yet; the next
  pass moves the gates down the tree or repairs on the routed database.
- Electrical limits: gated-clock tree buffers with 16 to 32 sinks against
  the fanout limit of 8, six nets over 300 fF and four macro inputs over the
  slew limit.
- Port skew of 0.88 ns on five port registers, led by scan chains that end
  on read-capture flops in the channels. The same chain ends leave
  `scan_out` unknown after reset in the four-state check of the final
  netlist. Ending each chain on a flop with reset near the mean clock
  arrival fixes both; it is not made yet.
- Gate-level runs: the whole run failed gatesim because the bench judged
  `cost_ready` before the reset had acted (all-ones start). The bench of
  commit 425e9f3 waits for the first clock edge in reset, and `signoff run
  --only bench,gatesim` then passed (22 of 22 from three random starts and
  all ones). The whole run has not been repeated with it. The sample half a
  cycle after a mid-traffic reset assertion is no longer judged.
- The hold-decision endpoints keep +0.061 ns, short of the 0.3 ns that the
  plan keeps for the ECO revision.
- Channel mouths: upper-left 2/3 and the minima channel at 61% against 60%.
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
