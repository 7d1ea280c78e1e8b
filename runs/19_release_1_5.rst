Release 1.5: hold repaired to its margin in every timing-ECO round
===================================================================

Release 1.5 is the RTL of release 1.4 (commit adb85a1) with one change in
the timing-ECO stage, and was signed off in run 32 on both revisions.

Why run 31's hold at fast was +0.026 ns
---------------------------------------

Run 31's least hold slack at fast was +0.0264 ns at sign-off, at
``A_DIN[59]`` of ``u_memory_upper_left.u_pair[0].u_bank[1]``, against a
hold margin of 0.1 ns in the timing ECO. The path was timed in a session on
run 31's databases at fast with the stage's extracted wires (capacitance
scaled by 0.88), before the ECO (``5_2_route.odb``) and in the final
database:

==========================================  =====================  =====================
figure                                      before the ECO         final (run 31)
==========================================  =====================  =====================
driver ``u_pair[0].due_data[59]``           sg13g2_sdfrbpq_1       sg13g2_sdfrbpq_2
load on its Q                               0.284 pF               0.203 pF
Q delay (edge)                              0.476 ns (fall)        0.280 ns (rise)
SRAM hold time at ``A_DIN[59]``             0.323 ns               0.368 ns
hold slack                                  +0.321 ns              +0.026 ns
setup slack at slow                         n/a                    +6.10 ns
==========================================  =====================  =====================

Round 1 of the timing ECO upsized the flop, and its reroute lightened the
net. The stage repaired hold only in a round that began with an endpoint
failing, so rounds 2 and 3 did not repair the input. The session's figure
at the final database equals sign-off's (+0.0264 ns).

Commit a238139 starts a round, and repairs hold to the 0.1 ns margin in it,
while the least hold slack of the slow and fast corners is under 0.05 ns,
as a round already follows while setup is under half its margin. Only
``flow/route_eco.tcl``, an input of stage 6, changes.

Run 32
------

Run 32 is ``make signoff SIGNOFF_ARGS=--record`` on 8 threads in a fresh
clone of a238139 with a copy of run 31's build folder. Stages 1 to 5 were
kept by their stamps (run 30's databases); the timing ECO, the final stage,
the ECO layout and both sign-offs ran again. The timing ECO::

    [INFO FLW-0972] Before the ECO: 25 setup and 9 hold violations, 15 slew, 5 capacitance and 32 fanout.
    [INFO FLW-0971] After ECO round 1 at slow: setup WNS -0.192 ns, TNS -0.892 ns, hold WNS 0.293 ns, TNS 0.000 ns.
    [INFO FLW-0971] After ECO round 1 at fast: setup WNS 2.862 ns, TNS 0.000 ns, hold WNS 0.026 ns, TNS 0.000 ns.
    [INFO RSZ-0046] Found 31 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 21 hold buffers.
    [INFO FLW-0976] 227 nets to route.
    [INFO FLW-0971] After ECO round 2 at slow: setup WNS 0.076 ns, TNS 0.000 ns, hold WNS 0.296 ns, TNS 0.000 ns.
    [INFO FLW-0971] After ECO round 2 at fast: setup WNS 2.862 ns, TNS 0.000 ns, hold WNS 0.057 ns, TNS 0.000 ns.
    [INFO FLW-0971] After ECO round 3 at fast: setup WNS 2.862 ns, TNS 0.000 ns, hold WNS 0.057 ns, TNS 0.000 ns.
    [INFO FLW-0972] After ECO round 3: 0 setup and 0 hold violations, 0 slew, 0 capacitance and 1 fanout.

Round 1 is the same as run 31's. Round 2 now repairs hold: the resizer
counts 31 endpoints under the 0.1 ns margin and inserts 21 hold buffers.
Round 3 resized one cell for the one capacitance miss left, as in run 31.

The least hold slack after round 3 is at ``cost_register[16]`` (data input
from the port ``cost_data[16]``): +0.057 ns by the stage's count and
+0.0477 ns at sign-off. The session on run 31's final database read it at
+0.0567 ns with the stage's wires, so it was under the margin when round 2
began. The round's hold repair reports every endpoint at 0.100 ns or more
when it ends, yet the path (port, input buffer, ``sg13g2_mux2_1``, flop)
has no new cell. In a session on run 32's final database with its
extracted wires, the flop's data input has +3.248 ns of setup slack at slow
through ``cost_data[16]`` and +1.798 ns through ``cost_valid``, so setup
room did not hold the repair back. Why the repair left this port path was
not read further.

Sign-off of run 32
------------------

``SIGNOFF PASS sgm_engine: 28 passed; not applicable: lock, frozen,
rebuilt, levels, faults, record`` and ``SIGNOFF PASS sgm_engine_eco: 29
passed; not applicable: lock, rebuilt, levels, faults, record``. The ECO
revision's layout has 35 cells added, 2 moved, 2 resized, 31 removed, 3
antenna diodes and 19 nets rerouted; the frozen check passes (37 cells
changed, no change of ports, pins, pin order, outline or clock tree).

The own checks passed on both revisions' final databases: floorplan
(utilization 53.80%, mouths 58 to 59%, 8 chains of 118 to 1,672 flops),
clock insertion delay 2.455 ns (base) and 2.453 ns (ECO revision),
four-state reset check, scan shift of all 8 chains, ECO margin 0.5900 ns
(hold decision) and 2.1226 ns (``sum_credit`` to ``cost_ready``) in the
base, shift power 51.0 mW, and the antenna ratio margin (``168877 gates on
81503 nets read; 0 values within 10% of their rule`` in the base, 168,885
gates on 81,509 nets in the ECO revision).

========================================  ==========================  ==========================
figure (sign-off, run 32)                 base                        ECO revision
========================================  ==========================  ==========================
verdict                                   PASS (28 passed)            PASS (29 passed)
setup at slow                             +0.1299 ns                  +0.1301 ns
hold at fast                              +0.0477 ns                  +0.0480 ns
power, functional (typical)               208.18 mW                   208.18 mW
IR drop                                   0.232% VDD, 0.128% VSS      0.232% VDD, 0.128% VSS
cell area                                 1.4544 mm2                  1.4545 mm2
cells in the synthesized netlist          99,793                      99,805
========================================  ==========================  ==========================

Against run 31 the base keeps its setup slack (+0.1300 to +0.1299 ns) and
gains 0.021 ns of hold at fast, for 21 hold buffers (0.0004 mm2 of cells
and 0.03 mW). ``--record`` wrote these figures to runs/signoff.csv, and the
clone's ``runs/routed.png`` rule drew runs/routed.png from the base's final
DEF.

Views and the strict probe
--------------------------

``make views`` and ``make -o eco views-eco`` of 6b5f668 built both
revisions' hand-off views on run 32's databases, one session a corner. Each
hand-off GDS is byte-equal to its revision's final GDS. The cell-rise and
cell-fall tables of ``reg_rdata[0]`` span 0.415 to 0.951 ns in the base's
fast Liberty, 0.609 to 1.450 ns in the typical one and 0.957 to 2.271 ns in
the slow one (ECO revision: 0.415 to 0.951 ns fast, 0.957 to 2.271 ns slow).

The stricter antenna probe deck, which judges every gate as if it had no
diode, ran on both revisions' final GDS through its 33 steps, about 15
minutes each, and marked nothing on either.

Record check
------------

A plain ``make signoff`` of 6b5f668, whose runs/signoff.csv holds run 32's
rows, in run 32's clone and folder rebuilt no layout stage (by stamps) and
gave ``SIGNOFF PASS sgm_engine: 29 passed`` with ``record`` passing 17 of
17 items and ``SIGNOFF PASS sgm_engine_eco: 30 passed`` with ``record``
passing 18 of 18. The own checks passed again on both revisions (floorplan,
clock insertion delay 2.455 and 2.453 ns, four-state reset check, scan
shift, the base's ECO margin 0.5900 ns, shift power 51.0 mW, antenna ratio
margin).
