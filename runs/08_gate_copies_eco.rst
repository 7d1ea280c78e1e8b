Clock gate copies, chain ends and the timing ECO
================================================

Run 9: the release run of the base
----------------------------------

Run 9 is ``make signoff`` from an empty build folder on commit 311939d, the
flow and RTL of run 8. It gave run 8's figures to the last digit (global
route -0.329 ns and -0.376 ns after repair, final setup -0.804 ns), so the
flow repeats exactly at 8 threads. Detailed routing took 61 minutes with
three antenna rounds (6, 1 and 0 violations). Its whole ``signoff run``
ended this time:

=============  ======  ===================================================================
check          result  figure or first failure
=============  ======  ===================================================================
slack          open    setup -0.804 ns (func, slow, 37 endpoints) at the upper-right queue
                       gate's enable; hold -0.312 ns at slow, -0.219 ns at fast (A_DIN)
electrical     open    fanout 32 on gated-clock buffers, 378.8 fF on the decision
                       inverter ``_144011_``, 0.688 ns slew on four A_DIN pins
clocks         open    port skew 0.882 ns at slow on 5 of 565 port registers
drc            fail    6 x NW.b1 (p-well between n-wells of different nets under 1.8 um)
                       at the west edge of the macro column, at macro corners
record         fail    runs/signoff.csv had no row (the run was not made with --record)
24 others      pass    lock, design, size, bench, coverage, mutants, structure, placement,
                       antenna, grid, parasitics, crossings, corners, macros, equiv,
                       gatesim, exceptions, constrained, sdc, power (218.7 mW), rtl,
                       routing, ir, lvs
=============  ======  ===================================================================

DRC took 92 minutes of the run's 104. The project's own checks after it:
floorplan check pass with two mouths pending (upper-left 2/3 and minima at
61%), clock latency 2.977 ns (pass), scan shift of all 8 chains pass, and the
four-state check of the final netlist fail (``scan_out`` unknown, 930
samples), as in run 8.

The six NW.b1 markers sit where a standard-cell row meets the macro column
at a macro's corner, for example ``(1491.84, 1502.49)`` against the top of
``u_memory_vertical.u_pair[1].u_bank[1]``, and two 1.66 um strips along a
macro's west edge. The cells there are filler cells that abut the column.
Their n-well reaches past the cell edge, so the p-well left to the macro's
own n-well is 1.66 um. A halo of one site west of the column would clear
it. The halo changes the floorplan and so every later stage, and it was not
made in this session.

Changes
-------

- Chain ends (``flow/scan_stitch.tcl``). Each chain now ends on a flop with
  a reset, outside the channels, nearest its ``scan_out`` pin, on an
  ungated clock where the domain has one. On a globally placed netlist of
  run 9, ``scripts/xcheck.sh`` passes with these ends.
- Clock gate copies (``flow/gate_clones.tcl`` in PRE_CTS_TCL). Every gate
  with more than 8 registers is copied until each copy drives at most 8 and
  stands at their middle: 33 gates, 1,347 copies. The enables are repaired
  right after (``repair_design``).
- Timing ECO on the routed database (``flow/route_eco.tcl`` in
  PRE_FILLCELL_TCL), stage 6 of ``scripts/stage_stamps.sh``.
- The flow constraints close the paths into the decision flops at 7.2 ns.

The first tree with copies (commit 17b14ec) failed: the copies' enables had
no buffering, one inverter drove 94 gates at 2.4 ns slew, and repair after
the tree ended at -1.364 ns with 2,652 failing endpoints. The run was
stopped at global route. Commit e299da1 repairs the enables before the tree.

Tree builder and gate copies
----------------------------

The tree builder puts the gate copies and the macros on one tree (1,394
sinks, depth 9) and the other registers on another (744 sinks, depth 6 to
7), ahead of which it sets seven delay buffers. The gated registers then
arrive with the free ones, and each copy is clocked about 0.7 ns ahead of
its registers, not 1.4 ns. The worst enable path after the tree is
-0.137 ns (flow SDC).

The copies bring their clock and enable into the channels, so the mouths
read 60 to 64% after the tree (58 to 59% at placement), against 59 to 61% in
run 8. Global routing had no overflow.

Trial of the ECO on run 9
-------------------------

``flow/route_eco.tcl`` was tried on a copy of run 9's routed database in a
scratch folder. Its figures before the repair equal the sign-off run's
(-0.804 ns, 37 setup endpoints, hold -0.312 ns and -0.219 ns, 56 hold
endpoints, 4 slew). After it, hold was +0.265 ns at slow and -0.010 ns at
fast (2 endpoints), and setup -1.155 ns (13 endpoints), worse than before,
with 2 slew, 3 capacitance and 12 fanout violations left.

Run 10: copies, chain ends and the ECO stage from an empty folder
-----------------------------------------------------------------

Run 10 is the flow of commit e299da1 from synthesis in an empty build
folder, with the ECO script of commit 6c897ae added for stage 6.

=================================  ====================  ====================
figure                             run 9                 run 10
=================================  ====================  ====================
after the tree, flow SDC           -0.013 / +0.074 ns    -0.137 / -0.099 ns
global route before repair         -0.629 / -0.330 ns    -0.555 / -0.417 ns
global route after repair          -0.329 / -0.376 ns    0.000 / +0.100 ns
global route overflow              0                     0
detailed route                     0 violations          0 violations
extracted, before the ECO (slow)   -0.804 / -0.312 ns    -0.221 / -0.219 ns
failing endpoints, setup / hold    37 / 56               11 / 39
utilization (cells and macros)     53.94% final          53.60% routed
=================================  ====================  ====================

Each pair of figures is setup and hold slack. The repair on the global
routes now ends clean, where run 9's ended 0.33 ns short on both. The worst
setup paths on the extracted wires still end at gate enables, now of the
upper-left queue copies (-0.221 ns), and the worst hold at macro data
inputs. The routed database also has 17 slew misses (3.2 ns on the enable
of the upper-right pair 1 capture copies, whose eight gates sit in the
channel), 7 capacitance and 13 fanout misses, which the ECO stage repairs.

The ECO stage on run 10
-----------------------

Stage 6 took 61 minutes: repair inserted 38 buffers and resized 330 cells
(no delay cell was needed), 646 nets were rerouted to 0 violations, and
three antenna rounds (24, 5 and 0 nets) followed. Its own figures, on wires
extracted as sign-off extracts them:

==========================  ==================  ==================
figure                      before the ECO      after the ECO
==========================  ==================  ==================
setup WNS at slow           -0.221 ns (11)      -0.009 ns (1)
hold WNS at slow            -0.219 ns           +0.120 ns
hold WNS at fast            -0.180 ns (39)      -0.023 ns (2)
slew, capacitance, fanout   17, 7, 13           0, 3, 1
==========================  ==================  ==================

``signoff run --only`` on the final database (bench, size, placement,
routing, antenna, power, slack, electrical, clocks, constrained, exceptions,
sdc, equiv, structure, crossings) with ``--record`` passed everything but
three checks, and wrote runs/signoff.csv:

- slack: hold -0.023 ns at fast on 2 of 25,832 endpoints (A_DIN of the
  upper-right pair 1); setup passes at every corner, by 0.0007 ns.
- power (pass): 271.8 mW against run 9's 218.7 mW. The 1,347 gate copies
  and their clock tree switch every cycle, and the ECO added buffers; the
  split of the rise has not been measured. IR drop was not rerun with it.
- electrical: 3 pins over 300 fF at slow (314.3 fF), and the scan ports
  meet a flop with no buffer, because each chain now ends on the flop
  nearest its ``scan_out`` pin after the ports were buffered.
- clocks: 152.05 ps of clock-pin slew at typical on ``u_scheduler.sum_valid``
  against 150 ps; port skew passes.

The project's own checks on the final database: clock latency 2.615 ns
(pass), scan shift of all 8 chains (pass), floorplan check pass with six
mouths pending at 61 to 67% and utilization 53.71%. The four-state check of
the final netlist fails in a new way: ``scan_out[6:0]`` turns unknown at the
register-port reset during core traffic (69 samples), because the chosen
chain ends are bits of ``u_scheduler.stall_count``. Why the stall counter
becomes unknown there has not been analysed.

Not run on run 10: drc, lvs, ir, gatesim, mutants, rtl, coverage, macros,
grid, parasitics and corners, for lack of time in the session. The NW.b1
markers of run 9 are expected again, since the floorplan is unchanged.

Second repair pass
------------------

Commit 9003aa7 also carries a later version of ``flow/route_eco.tcl``, which
repeats the repair, legalization and reroute once more when hold, slew or
capacitance misses remain after the new extraction. It was tried only on a
copy of run 9's routed database, not on run 10, and it has not been judged by
sign-off:

==========================  ==================  ==================  ==================
figure (flow SDC, run 9)    before              one pass            two passes
==========================  ==================  ==================  ==================
setup WNS / TNS at slow     -0.804 / -7.159 ns  -0.064 / -0.251 ns  -0.090 / -0.115 ns
hold WNS at slow / fast     -0.312 / -0.219 ns  -0.113 / -0.138 ns  +0.253 / +0.037 ns
failing setup / hold        37 / 56             6 / 4               3 / 0
slew, capacitance, fanout   4, 7, 17            0, 2, 14            0, 2, 12
run time on 4 threads                           1 h 23 min          2 h 21 min
==========================  ==================  ==================  ==================

The second pass adds 261 delay cells in all and moves no existing cell. Run
10's figures above come from the single pass of commit 6c897ae.
