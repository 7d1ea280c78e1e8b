Release 1.4: register port across a core reset, and the credit cap
==================================================================

Two faults of the RTL were found in both revisions. Neither touches the
data of normal traffic, but in each the block broke a rule of its own
interface. Both are mended in the frozen RTL (commit adb85a1) and, through
``eco/rtl.patch``, in the ECO revision, and both revisions were laid out
and signed off again.

Register port across a core reset
---------------------------------

A commit (write to address 3) or a stall-count access (address 4) crosses
to the core by a four-phase handshake. When ``rst_n`` fell after the core
had raised its acknowledge but before the port had seen it, the reset
cleared the core's sets and its acknowledge, but the 1 already in the
port's acknowledge synchronizer completed the handshake. ``reg_ack`` then
rose during the reset, the commit was lost, and a stall-count read
returned the count from before the reset.

``rst_n`` now also has a reset synchronizer on ``reg_clk``
(``u_reset_core_register``). Its output asserts with the pin, and while it
is low the port holds ``commit_request`` and ``stall_request`` low. Once
the view is released the port waits for its acknowledge synchronizer to
read 0 and raises the request again, so the access is carried out after
the reset and then acknowledged. The view is released at least two
``reg_clk`` edges after the pin, so an acknowledge from before the reset
has left the synchronizer by then. The crossing is the raw reset into a
two-flop reset synchronizer, the scheme that ``rst_n`` already has on
``clk``, and the pin's bound of one core period covers it.

Credit cap against an issued beat
---------------------------------

The count moved by ``min(16, count + returned - issued)``. At a full count
a credit that the selector did not owe, returned in the cycle of an issued
beat, cancelled that beat's credit, so 17 beats could be presented into
the 16-entry buffer. The count now moves by ``min(16, count + returned) -
issued`` in both revisions. For a selector that returns only what it
holds the two orders agree, so the credit prediction and ``cost_ready``
are unchanged.

Tests
-----

===========================  =======================================  =====================================
check                        RTL before adb85a1                       RTL of adb85a1
===========================  =======================================  =====================================
base bench                   14 of 16 runs                            16 of 16 runs
ECO bench                    12 of 16 runs                            16 of 16 runs
cycle model self-test        fails in both revisions                  passes in both revisions
port trace, seed 1           (frozen from it)                         first differs at ``reg_clk`` cycle 330
port trace, credit change    20,000 cycles match                      n/a
===========================  =======================================  =====================================

The bench sequence ``core_reset_handshake`` sweeps a core reset over 53
placements from 0 to 119.6 ns after ``reg_req`` rises. On the old RTL it
failed with::

    BENCH FAIL [core_reset_handshake] cycle 7608: core reset 59.8 ns after reg_req: address 4 read acknowledged 38.2 ns after rst_n fell, with rst_n still low
    BENCH FAIL [core_reset_handshake] cycle 16076: core reset 73.6 ns after reg_req: address 3 write acknowledged 24.4 ns after rst_n fell, with rst_n still low

and ``credit_excess`` with::

    BENCH FAIL [credit_excess] cycle 83: cost_ready high with no credit
    BENCH FAIL [credit_excess] cycle 84: selector holds 17 beats, more than its 16 credits

The cycle model's self-test returns unowed credits at a full count and
checks that the count plus the beats that the selector holds never
exceeds 16. With the old order it fails (``16 credits with 1 beats
held``). The port trace was frozen again from adb85a1 (hold-loop record,
section Frozen revision). Coverage is 100% of lines and 98.93% of
branches, and the mutants check passes with the same three survivors.

Run 29: the global-route stage overflowed
-----------------------------------------

Run 29 is ``make gds`` on 8 threads from an empty build folder in a fresh
clone of 5ab3efd, with the flow of release 1.3. Its global-route stage
stopped after 20 minutes::

    worst slack max -1.008          (first route, before repair)
    worst slack max -0.259          (after the first repair round, 806 s)
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The stage's first route had no overflow (Metal2 at 48.96% of its
resource, Metal3 at 32.73%). The second repair round took 158 s, against
26 s in run 27, and its incremental route, which reroutes only the nets
that changed, ended with overflow. Run 23 had stopped the same way after
its global-route diodes. The hook did not write the failing route's
congestion report, so where the overflow stood was not read.

Commit bc43039 makes the repair round one procedure of
``flow/route_repair.tcl``. When its incremental route fails, every net is
routed again with the stage's own arguments, and a third round repairs on
those routes. A round whose incremental route passes does what it did
before.

Run 30: the release run
-----------------------

Run 30 is ``make gds`` on 8 threads from an empty build folder in a fresh
clone of bc43039. Stages 1 to 4 wrote databases byte-equal to run 29's
(``3_place.odb`` and ``4_cts.odb`` by SHA-1), and the global-route stage
met the same overflow and then took 41 minutes::

    worst slack max -0.259          (after round 1, 785 s)
    [WARNING FLW-0952] Incremental global route failed (GRT-0116), every net routed again.
    Total          3012890        719042           23.87%             0 /  0 /  0
    worst slack max -0.135          (on the full route)
    worst slack min -0.036
    worst slack max -0.008          (after round 3, 1207 s)
    tns max -0.009
    worst slack min 0.066

The detailed route had 0 violations, and the antenna rounds of
``flow/antenna_margin.tcl`` left no net over the rule and no gate within
10% of it after three rounds::

    [INFO FLW-0996] Antennas (route, after 0 rounds): 499 nets over the rule, 626 gates within 10% of it.
    [INFO FLW-0996] Antennas (route, after 3 rounds): 0 nets over the rule, 0 gates within 10% of it.
    [INFO FLW-0971] Before the ECO at slow: setup WNS -0.156 ns, TNS -1.649 ns, hold WNS -0.071 ns, TNS -0.141 ns.
    [INFO FLW-0971] Before the ECO at fast: setup WNS 2.873 ns, TNS 0.000 ns, hold WNS -0.109 ns, TNS -0.500 ns.

The timing-ECO stage then stopped in its second round::

    [INFO FLW-0971] After ECO round 1 at slow: setup WNS -0.120 ns, TNS -0.383 ns, hold WNS 0.293 ns, TNS 0.000 ns.
    [INFO FLW-0971] After ECO round 1 at fast: setup WNS 2.862 ns, TNS 0.000 ns, hold WNS 0.026 ns, TNS 0.000 ns.
    [INFO FLW-0972] After ECO round 1: 9 setup and 0 hold violations, 1 slew, 0 capacitance and 3 fanout.
    [INFO FLW-0983] 1 drivers over their capacitance or slew limit upsized.
    [ERROR EST-0104] inconsistent parasitics state

Round 1 had upsized nothing, and no earlier run had upsized a driver in a
later round. A session on run 30's routed database with its extracted
wires stopped the same way at ``repair_timing`` after three cells were
swapped by ``swapMaster``, and also after ``replace_cell``. With the
extracted wires read again after the swap, the repair started. Commit
3e953b0 reads the round's extraction again whenever a later round upsizes
a driver. The clone moved to 3e953b0, whose stage inputs differ from
bc43039's only in ``flow/route_eco.tcl``, so ``make gds`` kept stages 1 to
5 (by their stamps) and ran the timing ECO stage and the later ones again.

With 3e953b0 the second round upsized the same driver, read its extracted
wires again and closed setup::

    [INFO FLW-0983] 1 drivers over their capacitance or slew limit upsized.
    [INFO FLW-0975] 8 cells added or resized, 0 removed.
    [INFO FLW-0971] After ECO round 2 at slow: setup WNS 0.110 ns, TNS 0.000 ns, hold WNS 0.293 ns, TNS 0.000 ns.
    [INFO FLW-0971] After ECO round 2 at fast: setup WNS 2.862 ns, TNS 0.000 ns, hold WNS 0.026 ns, TNS 0.000 ns.
    [INFO FLW-0972] After ECO round 2: 0 setup and 0 hold violations, 0 slew, 0 capacitance and 3 fanout.

The stage wrote the final database and the GDS, and ``make signoff
SIGNOFF_ARGS=--record`` followed in the same clone.

Sign-off of run 30
------------------

The base's sign-off fails one check::

    FAIL  electrical   13 of 19 items passed, 152 s
        fail fanout/func/slow_1p08V_125C: 2 pins over; worst clkbuf_1_0_0_reg_clk/X 16 (at most 8), clkbuf_1_1_0_reg_clk/X 16 (at most 8)

and the same two pins in each corner of both modes. The ``reg_clk`` tree
has 160 sinks, two more than release 1.3, since the new reset
synchronizer's flops are on ``reg_clk``. In the final netlist the root
drives two ``sg13g2_buf_16`` branch buffers, and each of them drives 16
leaf buffers (``clkbuf_5_*__f_reg_clk``, five sinks each) with no level
between them. The tree builder holds the leaf clusters to 8 sinks
(``CTS_CLUSTER_SIZE``), but nothing holds a branch buffer to the Liberty's
fanout limit of 8. Why run 30's tree has 32 leaves without the levels
between them, and what release 1.3's tree looked like, was not read. The
mend belongs to the clock-tree stage (a branch split into drivers of at
most 8 loads each, in ``flow/cts_repair.tcl``) or to an ECO of the routed
database that copies each branch buffer and gives the copy half of the
leaves, followed by a new sign-off of both revisions. Neither was run in
this session.

The ECO revision's layout (35 cells added, 2 moved, 2 resized, 31
removed, 3 antenna diodes, 19 nets rerouted) gives ``SIGNOFF FAIL
sgm_engine_eco (not signed off): 28 passed; failed: electrical`` on the
same two pins, with DRC clean and the frozen check passing (37 cells
changed). Its floorplan check (utilization 53.79%), clock latency
(2.455 ns), four-state and scan shift checks passed; its shift power and
antenna ratio margin checks were still running at hand-in and were
stopped with the session's runs.

========================================  ==========================  ====================================
figure (sign-off, run 30)                 base                        ECO revision
========================================  ==========================  ====================================
verdict                                   FAIL (electrical)           FAIL (electrical)
setup at slow                             +0.1290 ns                  +0.1300 ns
hold at fast                              +0.0256 ns                  +0.0253 ns
power, functional (typical)               208.14 mW                   208.14 mW
IR drop                                   0.232% VDD, 0.128% VSS      ir check passes
cells in the synthesized netlist          99,793                      99,805
========================================  ==========================  ====================================

The base's own checks passed: floorplan (mouths 58 to 59%, 8 chains of
118 to 1,672 flops), clock insertion delay 2.455 ns, four-state reset
check, scan shift of every chain, ECO margin 0.5976 ns, shift power
50.9 mW, and no antenna value within 10% of its rule. Hold at fast fell
to +0.0256 ns (+0.0562 ns in release 1.3), since the timing ECO repairs
hold only where an endpoint fails and ended at +0.026 ns by its own
count. ``--record`` rewrote the clone's runs/signoff.csv, whose rows were
not taken into the repository, because neither revision passed.

Not run on run 30: the hand-off views, the stricter antenna probe
deck, a record check, and CI after 0d08d94 (later commits change the
global-route and timing-ECO hooks, which CI does not run, and documents).

Why the reg_clk branches drove 16 leaves
----------------------------------------

The clock-tree log of run 30 has no H-tree report for ``reg_clk``: the
tree builder's message limit (1,000 of CTS-0027) was reached before it.
Its tree was read from the tree stage's database (``4_1_cts.odb``)
instead: the root ``clkbuf_0_reg_clk`` drives two ``sg13g2_buf_16``
branch buffers, and each of them 16 leaf buffers (``clkbuf_5_*__f``, four
registers on each leaf net). The leaves are named for level 5 of the
H-tree, so levels 2 to 4 exist in the topology but have no buffer. The
builder puts a buffer on a branch only every ``CTS_BUF_DISTANCE`` (250 um,
six wire units), and the ``reg_clk`` leaf buffers stand in a strip from x = 22 to
101 um and y = 907 to 1,406 um beside the register pins, whose branches
below level 1 are shorter than that. The trees of ``clk`` and
``clk_regs`` span the core, with branches of 6 to 24 units, and have a
buffer at every level.

Commit 43c5d03 splits such a branch in the first round of the timing ECO
on the routed database (``flow/clock_fanout.tcl``). Each clock-tree
buffer whose net has more loads than 8 gets copies of its own cell, fed
from its own input net; its loads are sorted along the longer side of
their bounding box and shared in runs of at most 8, the buffer keeping the
run nearest to it and each copy placed at its run's centre. The leaves
keep their depth, so the tree stays balanced, and the root drives four
branch buffers. The split runs after the round's incremental global route
has started, so that the router takes the new and changed nets. A session
on run 30's routed database split both buffers into two of 8 leaves each,
legalized the two copies, and left no clock net over the limit; the
extracted wires read again after the split name leaf pins that have left
the old nets (64 warnings STA-1651, no other effect). The fix is in the
timing-ECO stage rather than the tree stage, so that the routed database
of run 30 could be kept.

Run 31: the release run
-----------------------

Run 31 is ``make signoff SIGNOFF_ARGS=--record`` on 8 threads in run 30's
clone and build folder, moved to 43c5d03. Among the stage inputs only
``flow/route_eco.tcl``, ``flow/clock_fanout.tcl`` and the stamp script's
list of them differ from 3e953b0, so stages 1 to 5 were kept by their
stamps (the same databases as run 30's) and the timing ECO, the final
stage, the ECO layout and both sign-offs ran again. The timing ECO::

    [INFO FLW-0972] Before the ECO: 25 setup and 9 hold violations, 15 slew, 5 capacitance and 32 fanout.
    [INFO FLW-0981] clkbuf_1_1_0_reg_clk: 16 loads shared among 2 buffers of at most 8.
    [INFO FLW-0981] clkbuf_1_0_0_reg_clk: 16 loads shared among 2 buffers of at most 8.
    [INFO FLW-0975] 427 cells added or resized, 0 removed.
    [INFO FLW-0976] 837 nets to route.
    [INFO FLW-0971] After ECO round 1 at slow: setup WNS -0.192 ns, TNS -0.892 ns, hold WNS 0.293 ns, TNS 0.000 ns.
    [INFO FLW-0971] After ECO round 1 at fast: setup WNS 2.862 ns, TNS 0.000 ns, hold WNS 0.026 ns, TNS 0.000 ns.
    [INFO FLW-0972] After ECO round 1: 8 setup and 0 hold violations, 1 slew, 0 capacitance and 1 fanout.
    [INFO FLW-0971] After ECO round 2 at slow: setup WNS 0.074 ns, TNS 0.000 ns, hold WNS 0.295 ns, TNS 0.000 ns.
    [INFO FLW-0972] After ECO round 2: 0 setup and 0 hold violations, 0 slew, 1 capacitance and 1 fanout.
    [INFO FLW-0971] After ECO round 3 at slow: setup WNS 0.074 ns, TNS 0.000 ns, hold WNS 0.295 ns, TNS 0.000 ns.
    [INFO FLW-0971] After ECO round 3 at fast: setup WNS 2.862 ns, TNS 0.000 ns, hold WNS 0.026 ns, TNS 0.000 ns.
    [INFO FLW-0972] After ECO round 3: 0 setup and 0 hold violations, 0 slew, 0 capacitance and 1 fanout.

The first round's failing endpoints are the same as run 30's: six bits of
lane 3's vertical aggregator (``partial_stage3[28]`` to ``[33]``, worst
-0.192 ns against run 30's -0.120 ns), and the scheduler's ``cost_ready``
(-0.083 ns) and ``g_decision[0].ready`` (-0.073 ns), after the round's
reroute of 837 nets. The second round upsized the driver of the one slew miss,
gave three drivers on the failing paths that have no larger size a
buffer each, sized three cells, and closed setup; the third upsized the register whose output (``u_pair[0].word[30]``
of the vertical memory) the second round's reroute had left at 0.32 pF
against 0.30. The one fanout that the flow still counts is
``fanout30533`` (net30532): 8 cells and the 4 antenna diodes that the
route put on it. The sign-off electrical check counts 8 there and passes.

Sign-off of run 31
------------------

``SIGNOFF PASS sgm_engine: 28 passed; not applicable: lock, frozen,
rebuilt, levels, faults, record``. The electrical check passes 19 of 19
items. The base's own checks passed on its final database: floorplan
(pins, 8 chains of 118 to 1,672 flops, routing layers), clock insertion
delay 2.453 ns, four-state reset check, scan shift of all 8 chains, ECO
margin 0.5895 ns (hold decision) and 2.1230 ns (``sum_credit`` to
``cost_ready``), shift power 50.9 mW, and the antenna ratio margin
(``168851 gates on 81477 nets read; 0 values within 10% of their rule``).

The ECO revision's layout (35 cells added, 2 moved, 2 resized, 31
removed, 8 antenna diodes, 19 nets rerouted) gives ``SIGNOFF PASS
sgm_engine_eco: 29 passed; not applicable: lock, rebuilt, levels, faults,
record``, with the frozen check passing (37 cells changed, no change of
ports, pins, pin order, outline or clock tree). Its own checks passed:
floorplan (utilization 53.80%, mouths 58 to 59%), clock insertion delay
2.454 ns, four-state reset check, scan shift of all 8 chains, shift power
50.9 mW, and the antenna ratio margin (``168859 gates on 81483 nets
read; 0 values within 10% of their rule``).

========================================  ==========================  ====================================
figure (sign-off, run 31)                 base                        ECO revision
========================================  ==========================  ====================================
verdict                                   PASS (28 passed)            PASS (29 passed)
setup at slow                             +0.1300 ns                  +0.1302 ns
hold at fast                              +0.0264 ns                  +0.0261 ns
power, functional (typical)               208.16 mW                   208.16 mW
IR drop                                   0.232% VDD, 0.128% VSS      0.232% VDD, 0.128% VSS
cell area                                 1.4539 mm2                  1.4540 mm2
cells in the synthesized netlist          99,793                      99,805
worst fanout (electrical)                 8 of 8 (``fanout30533``)    8 of 8 (``fanout30533``)
========================================  ==========================  ====================================

``--record`` wrote these figures to runs/signoff.csv, and the clone's
``runs/routed.png`` rule drew runs/routed.png from the base's final DEF.

Views and the strict probe
--------------------------

``make views`` and ``make -o eco views-eco`` of 43c5d03 built both
revisions' hand-off views on run 31's databases, one session a corner.
Each hand-off GDS is byte-equal to its revision's final GDS. The fast
Liberty's ``reg_rdata[0]`` rise delays run from 0.418 to 0.951 ns across
its table, the typical's from 0.615 to 1.450 ns and the slow's from 0.966
to 2.271 ns, so each view has its own corner's delays.

The stricter probe deck (the kit's antenna deck changed so that a diode
that joins the net only above the judged metal is not counted)
ran on both revisions' final GDS through its 33 steps, in 21 and 19
minutes, and marked nothing on either.

Record check
------------

A plain ``make signoff`` of c0a7c82, the commit with run 31's rows in
runs/signoff.csv, in run 31's clone and folder rebuilt no layout stage (by
stamps) and gave ``SIGNOFF PASS sgm_engine: 29 passed`` with ``record 17
of 17 items passed`` and ``SIGNOFF PASS sgm_engine_eco: 30 passed`` with
``record 18 of 18 items passed``. The own checks passed again on both
revisions. Its report gives 208.16 mW of functional power for each
revision, 65.5 mW of it in the clock tree, and a static drop of 0.232% on
VDD. ``scripts/eco_margin.tcl -limit 0`` on its ECO sign-off folder read
the ECO revision's ready flops at +0.312 ns or more and ``sum_credit[0]``
to ``cost_ready`` at +1.697 ns.
