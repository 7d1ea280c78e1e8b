Setup closure and release 1.0
=============================

Run 11 ended with one miss, setup at slow on 26 gate enables of the
upper-right queue. This record covers its cause and fix, the run that closed
it (run 12), and the ECO revision built and signed off on that run's final
database.

Setup lost in the second ECO round
----------------------------------

Run 11's timing ECO ended its first round at +0.015 ns with one driver over
its capacitance limit. The second round then ran ``repair_design`` again,
which put 4 buffers into the enable nets of the upper-right queue's gate
copies and timed them by their placement estimate. The repair that followed
read -0.999 ns on those enables and sized two cells back to +0.015 ns, still
on the estimate. Once the 16 nets were routed and extracted they read
-0.515 ns. The enables reach their gate copies through ``sg13g2_buf_1``
fanout buffers with slews over 1 ns, so a few tens of femtofarads on a new
wire move the arrival by tenths of a nanosecond.

A round after the first now only sizes cells: drivers over their
capacitance or slew limit take the next drive strength, and setup is
repaired by sizing and pin swaps (commit 07d12b9). A resized cell keeps its
wires, so what the round sees before its reroute holds after it. Run 12's
second round upsized the one driver, rerouted 2 nets and ended where the
first had, at +0.015 ns.

Build folder taken into a new checkout
--------------------------------------

Run 12 reused run 11's build folder in a new worktree. The stage stamps
found stages 1 to 5 up to date, but ORFS redid synthesis, because the new
checkout dated the SDC after ``clock_period.txt``, which ORFS makes from it.
The stamps now touch that file first when stage 1 is up to date (commit
4b45bcd). The run was stopped in synthesis and started again on a fresh
copy of run 11's build.

Run 12
------

Run 12 is ``make signoff SIGNOFF_ARGS=--record`` on 8 threads in a new
worktree of commit 07d12b9, with a copy of run 11's build folder (which
began empty). Stages 1 to 5 had the inputs recorded for them and were kept,
so its floorplan, placement, tree and routes are run 11's. The timing ECO,
fill, final report, GDS, the ECO revision and both revisions' sign-off were
done in this run. The worktree moved to later commits while it ran, which
changed the project's own checks and documents only. The base's sign-off
run was started again on commit 88b99c8 once the pending slack row had been
removed, and that whole run gives the base's figures.

- Timing ECO, before (extracted as sign-off extracts, flow SDC): -0.455 ns
  at slow, hold -0.028 ns at fast, as in run 11. After round 1: +0.015 ns,
  hold +0.265 ns at slow and +0.072 ns at fast, one capacitance miss. Round
  2 upsized that driver, rerouted 2 nets and ended at +0.015 ns with no
  capacitance or slew miss.
- ECO revision (``make eco``): 41 cells added, 0 moved, 40 removed, 5
  antenna diodes, 17 nets rerouted, 0 routing and antenna violations after
  one repair round. Under the flow SDC, which closes the decision flops at
  7.2 ns, 9 endpoints read -0.136 ns; sign-off times them at 7.5 ns.

The base's whole sign-off run::

    SIGNOFF PASS sgm_engine: 29 passed; not applicable: frozen, rebuilt,
    levels, faults, record

=============  ======  ===================================================================
check          result  figure
=============  ======  ===================================================================
slack          pass    setup +0.0324 ns at slow, hold +0.0740 ns at fast
clocks         pass    clock-pin slew 46.2 ps, port skew 0.099 ns
electrical     pass    every limit met
drc            pass    the kit's deck finds nothing
lvs            pass
ir             pass    0.23% on VDD
power          pass    271.0 mW at typical, 129.7 mW of it in the clock tree
others         pass    design, size, bench, structure, placement, antenna, coverage,
                       grid, crossings, equiv, parasitics, macros, corners,
                       constrained, exceptions, sdc, gatesim, mutants, rtl, routing
=============  ======  ===================================================================

The worst setup path of the base, from sign-off's report (slow)::

    u_scheduler.g_decision[5].flushing$_DFF_PN0_/CLK              2.1797
      .../Q (sg13g2_sdfrbpq_1)                                    2.5375
      _144092_/Y (sg13g2_o21ai_1, 98 fF, slew 0.95 ns)            3.3418
      fanout28031/X (sg13g2_buf_1)                                4.1379
      fanout28011/X (sg13g2_buf_1, 227 fF, slew 1.44 ns)          5.6301
      fanout28010/X .. fanout28006/X (four sg13g2_buf_1)          8.5203
      u_memory_vertical.u_gate_queue.u_cell_clone75/GATE          8.5287  arrival
      required (clock 9.0446, uncertainty 0.225, setup 0.2584)    8.5612
                                                                  0.0324  slack

The worst hold path (fast)::

    u_memory_vertical.u_pair[1].due_data[63]$_DFFE_PP_/CLK        0.8704
      .../Q (sg13g2_sdfrbpq_1)                                    1.1028
      hold28890/X (sg13g2_dlygate4sd3_1)                          1.4785
      wire25551/X (sg13g2_buf_4)                                  1.5852
      ...u_bank[0].u_sram.u_macro/A_DIN[63]                       1.5873  arrival
      required (clock 1.1235, uncertainty 0.05, CRPR -0.0417,
      library hold 0.3815)                                        1.5134
                                                                  0.0740  slack

The project's own checks on the base's final database:

==========================  ======  ==================================================
check                       result  figure
==========================  ======  ==================================================
four-state, final netlist   pass    no control output or ``scan_out`` bit unknown
scan shift                  pass    8 chains, 1,655 to 1,668 and 116 flops
clock insertion delay       pass    2.545 ns (limit 3.0 ns)
floorplan                   pass    utilization 53.79%; 5 mouths pending at 60 to 67%
ECO margin                  pass    +0.4245 ns at the decision flops, +1.9646 ns from
                                    ``sum_credit[0]`` to ``cost_ready``
shift power                 pass    63.3 mW at typical (clock tree 26.1 mW), 243,524
                                    of 248,069 pins from the record
==========================  ======  ==================================================

The ECO revision's first whole sign-off run, on commit 88b99c8 with run 12's
ECO database::

    SIGNOFF FAIL sgm_engine_eco (not signed off): 29 passed; failed: gatesim;
    not applicable: rebuilt, levels, faults, record

Every layout check passed: setup +0.0196 ns at slow (the base's worst path,
its launching clock 13 ps later), hold +0.0739 ns at fast, DRC clean, LVS,
IR 0.23%, clock-pin slew 46.2 ps, port skew 0.104 ns, power 271.0 mW, and
the frozen check with 41 cells added and 0 moved (goal at most 250).
Gatesim failed two of its 24 items, the ``eco_credits`` run on the
synthesized and the final netlist with every flop starting at one::

    BENCH FAIL [eco_credits] cycle 1879: no return beyond 16 with and without a beat issued
    returns beyond 16: 21 with no beat issued, 0 with a beat issued, 45 credits dropped

The run checks that its own stimulus met the credit cap both with and
without a beat issued in the same cycle, and its random early returns did
not meet the second case from that start. No check of the design's
behaviour failed. The RTL bench gives the same result when started from
ones (``+verilator+rand+reset+1``). The run now offers an early return in
every cycle that issues a beat while the count stands near 16 (commit
3f932af), which gives 7 to 12 such cases from zero, one or random starts.

A second whole sign-off run of the ECO configuration on commit 3f932af, on
the same ECO database, with ``--record``::

    SIGNOFF PASS sgm_engine_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Gatesim passed all 24 items, and every other figure came out as in the
first run.

The project's own checks on the ECO revision's final database:

==========================  ======  ==================================================
check                       result  figure
==========================  ======  ==================================================
four-state, final netlist   pass    no control output or ``scan_out`` bit unknown
scan shift                  pass    8 chains
clock insertion delay       pass    2.543 ns (limit 3.0 ns)
floorplan                   pass    utilization 53.79%; the same 5 mouths pending
shift power                 pass    63.3 mW at typical (clock tree 26.1 mW), 243,524
                                    of 248,074 pins from the record
==========================  ======  ==================================================

``make views-eco`` wrote the ECO revision's views (4 minutes, the ECO's
synthesis and layout found up to date). Its LEF is identical to the base's.

``make views`` on the base wrote every view (run 12, 9 minutes). It also
redid the final report on the way, because the stage stamps touched the
logs before the fill results, which the final report's log depends on. The
database came out byte-identical to the one that sign-off had read, and the
stamps now touch the fill results first (commit 98d2345).

Before and after:

==========================  ===================  ===================
figure                      run 11               run 12
==========================  ===================  ===================
setup at slow (sign-off)    -0.515 ns            +0.032 ns
hold at fast (sign-off)     +0.074 ns            +0.074 ns
base sign-off verdict       FAIL                 PASS
ECO margin (decision)       +0.4274 ns           +0.4245 ns
==========================  ===================  ===================

Run 13
------

Run 13 is ``make signoff SIGNOFF_ARGS=--record`` on 8 threads from an empty
build folder, started on commit 4b45bcd at the lowest priority beside run
12. Synthesis, floorplan, placement, the tree, global and detailed route
finished (the synthesized netlist, placed database and tree database
byte-identical to run 11's). The run was stopped in its timing ECO stage
when the session ended, and every stamp was lost with it, because the flow
target recorded the stage stamps only when it ended. The stamps of stages 1
to 5 were then written by ``scripts/stage_stamps.sh record`` from that
checkout. The Makefile now runs each stage as its own target and records
its stamp as it ends (commit 84ea190).

The run went on with the same command in a new checkout of commit 84ea190,
whose stage inputs have the same content as those of 4b45bcd. Stages 1 to 5
were kept, and the timing ECO, fill, final report, GDS, the ECO revision and
the sign-off of both revisions with the project's own checks ran in this
checkout::

    stage_stamps: inputs of stage 6 changed, so it and every later stage are redone
    [INFO FLW-0971] Before the ECO at slow: setup WNS -0.455 ns, TNS -8.800 ns, hold WNS 0.134 ns, TNS 0.000 ns.
    [INFO FLW-0971] After ECO round 2 at slow: setup WNS 0.015 ns, TNS 0.000 ns, hold WNS 0.265 ns, TNS 0.000 ns.
    [INFO FLW-0971] After ECO round 2 at fast: setup WNS 2.750 ns, TNS 0.000 ns, hold WNS 0.072 ns, TNS 0.000 ns.
    SIGNOFF PASS sgm_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    [INFO FLW-0818] 41 cells added, 0 moved, 40 removed, 5 antenna diodes added, 17 nets rerouted.
    SIGNOFF PASS sgm_engine_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The base's final netlist and DEF are byte-identical to run 12's, and its
GDS differs only in the date records of its 259 library and cell headers.
Each of the 90 figures of the base's sign-off report equals run 12's but the
RTL simulation time. The project's own checks gave run 12's figures too:
clock insertion 2.545 ns, four-state and scan shift pass, ECO margin
+0.4245 ns and +1.9646 ns, shift power 63.3 mW, utilization 53.79% and the
same five mouths pending. The ECO revision's netlist and DEF are
byte-identical to run 12's as well, its GDS differs only in date records,
and each of the 96 figures of its sign-off report equals that of run 12's
second ECO run but the RTL simulation time. Its own checks passed with the
figures of run 12: clock insertion 2.543 ns, four-state and scan shift
(8 chains) pass, the same five mouths pending, and shift power
63.3 mW. ``make signoff`` ended with no failed target.
``runs/signoff.csv``, renewed by ``--record``, came out unchanged.

``make views`` (commit d0a4665) wrote the base's views in 7 minutes. The
hand-off GDS is the signed-off file byte for byte, since the views no
longer merge the GDS again. ``make views-eco`` (run with ``-o eco``, since
the ECO revision had just been built by the same run) wrote the ECO
revision's views in 11 minutes. Its GDS is its signed-off file byte for byte
and its LEF is identical to the base's. The hand-off SDC of each revision
names a register clock pin within 1 ps of the mean arrival at every corner
(a different ``clk`` pin in each revision).

Checks added in this milestone
------------------------------

- ``scripts/eco_margin.tcl`` reads the setup slack of the hold-decision
  flops and of ``sum_credit[0]`` to the ``cost_ready`` flop on the database,
  Liberty, SPEF and SDC that the sign-off run read at slow, and fails under
  0.3 ns. On run 11 it read +0.4274 ns and +1.9647 ns, and it failed with
  ``-limit 0.5`` and with a missing sign-off folder.
- ``scripts/shift_power.sh`` gives the power in scan shift mode from a
  traced shift of the final netlist (every chain shifting a random pattern,
  400 cycles recorded once the chains are full) and fails when fewer than
  99% of the pins take the record's activity. On run 11 it read 63.3 mW at
  typical, 26.1 mW of it in the clock tree. It failed on a missing SPEF and
  on a wrong scope (0 of 248,077 pins annotated).
- ``scripts/eco_bench.sh`` runs the five base bench runs that the bench
  check's twelve leave out on the ECO revision's RTL. All five failed with
  a row-count write fault planted in a copy of that RTL.

Findings
--------

- In shift mode the SRAM enables are not blocked, so the macros are read
  and written with the shifted data (``A_WEN`` high in 14 to 34% of the
  cycles of the power run). Memory contents do not survive a scan shift.
- The via resistance step before OpenRCX in the ECO and view scripts
  changes nothing: the typical SPEF of run 11 came out the same without it.
- The hand-off SDC files source the sign-off command's ``sdc.tcl`` for the
  port budgets at the mean clock arrival, so a chip flow that reads them
  needs that file.
