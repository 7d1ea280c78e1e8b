Clock gate branches: buffers sized to their load
================================================

The cell-area class "clock buffers" of the run record "Closure of the base
revision by class" grew without a cause that the function needs: three
``sg13g2_buf_16`` under each clock gate copy. This record finds where they
come from, sizes them to their load in the tree stage, and judges the change
at the tree stage, at global route and in a whole run (run 18).

Cause
-----

The flow copies every clock gate until each copy drives at most 8 registers
(specification, Clock tree). The tree builder then treats each copy's gated
net as a clock net of its own: with 8 sinks it makes a root buffer and two
leaf buffers, each leaf for four registers, and it takes its largest buffer
for all three. On run 16's tree-stage database, read by a scratch script
that walks each gate's output net:

=============================================================  ===========
buffers under a gate copy (size: sinks of each leaf)           gate copies
=============================================================  ===========
root ``sg13g2_buf_16``, two leaves ``sg13g2_buf_16`` (4, 4)     1,367
root ``sg13g2_buf_16``, two leaves ``sg13g2_buf_16`` (3, 3)     6
root ``sg13g2_buf_16``, two leaves ``sg13g2_buf_16`` (4, 5)     4
root ``sg13g2_buf_16``, two leaves ``sg13g2_buf_16`` (2, 2)     3
no buffer (the gate drives its register)                       1
=============================================================  ===========

A leaf ``sg13g2_buf_16`` (45.36 um2, 17 fF of input) drives four register
clock pins and a wire inside a 50 um cluster. The tree builder's options
do not reach these buffers alone: in the trials of the run record "Channel
mouths: the timing ECO's new cells in their channels", a buffer list and a
leaf buffer left the root ``sg13g2_buf_16`` on every copy, and a smaller
tree buffer, which applies to the main tree too, lost 0.4 ns of setup.

Fix
---

Commit dafa35e (branch ``clock-branches``) adds one section to
``flow/cts_repair.tcl``, which runs right after the tree is built and
before the timing repair of the tree stage. It collects every buffer in a
gate copy's branch (dummy loads aside), makes each an ``sg13g2_buf_4`` in
its place, estimates the wires, and makes an ``sg13g2_buf_8`` of each one
whose net then has a slew above 0.1 ns at the slow corner. The branch keeps
its levels, so the tree's balance moves only by the buffers' own delays,
which the tree stage's repair then sees. The flow logs the count and the
worst slew (FLW-0941).

Trials at the tree stage
------------------------

The tree stage was run on run 16's placed database with 4 threads, once for
each buffer choice, and each result was read at typical with placement
estimates and the tool's default activity (``report_power``; a scratch
script outside the repository). Setup and hold are the stage's own figures
after its repair, under the flow SDC.

=====================  =========  ===========  ============  ===========  ========  ======
branch buffers         clock      clock tree   worst clock   register     setup     hold
                       buffers    power        pin slew      clock pins   (ns)      (ns)
                       (mm2)      (mW)         at typical    over 60 ps
=====================  =========  ===========  ============  ===========  ========  ======
``sg13g2_buf_16``      0.223      105.2        45 ps         0            -0.132    +0.100
(run 16)
all ``sg13g2_buf_4``   0.095      61.1         110 ps        134          -0.146    +0.099
all ``sg13g2_buf_8``   0.133      76.3         64 ps         4            -0.133    +0.100
``sg13g2_buf_4``,      0.096      61.2         65 ps         33           -0.146    +0.099
``sg13g2_buf_8`` over
0.1 ns (commit
dafa35e)
=====================  =========  ===========  ============  ===========  ========  ======

The rule of commit dafa35e made 4,113 of the 4,140 branch buffers
``sg13g2_buf_4`` and 27 ``sg13g2_buf_8``, with a worst slew of 0.095 ns at
slow on their nets. Power in this table is the placement estimate with
default activity, for comparison between the rows only; the sign-off power
comes from the workload's activity on extracted wires.

Run 18
------

Run 18 is ``make signoff SIGNOFF_ARGS=--record`` on 8 threads from an empty
build folder in a fresh clone of commit dafa35e. Its tree stage gave the
trial's figures (FLW-0941 as above, setup -0.146 ns, hold +0.099 ns).
Against run 17, which has the same inputs up to the tree stage:

==========================================  ==================  ==================
stage figure                                run 17 (941afef)    run 18 (dafa35e)
==========================================  ==================  ==================
global route, after repair (flow SDC)       -0.193 ns setup,    -0.060 ns setup,
                                            TNS -2.812 ns,      TNS -0.321 ns,
                                            hold -0.105 ns      hold +0.024 ns
global route overflow                       0                   0
detailed route                              0 violations,       0 violations,
                                            57 minutes          61 minutes
before the timing ECO, extracted, slow      -0.569 ns setup,    -0.094 ns setup,
                                            TNS -17.716 ns      TNS -0.548 ns
before the timing ECO, extracted, fast      hold -0.086 ns      hold -0.036 ns
violations before the timing ECO            106 setup, 14 hold  15 setup, 9 hold
==========================================  ==================  ==================

The timing ECO stage then ended 0.069 ns short at slow on one endpoint,
``u_lane[2].u_datapath.cost_minimum_stage3[3]``, which read -0.057 ns
before the stage, -0.068 ns after round 1, -0.044 ns after round 2 and
-0.069 ns after round 3 (the stage's own figures on extracted wires). Hold
at fast ended at +0.062 ns (run 17: +0.039 ns). The path, read on the
stage's database and its round 3 extraction at slow (flow SDC)::

    Fanout   Cap    Slew    Delay    Time   Description
         8   0.030  0.495   0.231   5.903 ^ _099422_/Y (sg13g2_o21ai_1)
         1   0.052  0.551   0.669   6.572 v _099431_/Y (sg13g2_o21ai_1)
         ...
         8   0.032  0.426   0.306   7.792 v _099464_/Y (sg13g2_o21ai_1)
         2   0.062  0.966   0.963   8.755 ^ _099470_/Y (sg13g2_o21ai_1)
         1   0.012  0.090   0.394   9.148 ^ place22200/X (sg13g2_buf_2)
                    0.090   0.001   9.149 ^ u_lane[2].u_datapath.cost_minimum_stage3[3]$_DFF_P_/D
                                   -0.069   slack (VIOLATED)

``_099470_`` stands at (291.8, 1035.7) um and its load, the placement
repair's buffer ``place22200`` beside the register, at (443.5, 914.8) um:
an ``sg13g2_o21ai_1``, the kit's only size of that cell, drives 270 um of
wire. The later rounds only size cells and swap pins, which cannot help
such a driver; rounds 2 and 3 read +0.039 and +0.054 ns in their own repair
and lost it again once rerouted.

Run 18's database after the stage went on through fill, GDS and the base's
whole sign-off run (its ECO revision was stopped, since the base was to
change). Sign-off failed on this one endpoint alone and passed the other 28
checks, DRC and LVS among them::

    FAIL  slack        38 of 39 items passed
            fail setup/func/slow_1p08V_125C: -0.068802 ns (at least 0), u_lane[2].u_datapath.cost_stage2[9]$_DFF_P_/Q to u_lane[2].u_datapath.cost_minimum_stage3[3]$_DFF_P_/D; 1 of 25838 endpoints miss, by 0.0688 ns in all
    SIGNOFF FAIL sgm_engine (not signed off): 28 passed; failed: slack; not applicable: frozen, rebuilt, levels, faults, record

Its figures against run 17, from each sign-off run's report (the workload's
activity on extracted wires, typical corner):

============================  ==============  ==============
sign-off figure               run 17          run 18
============================  ==============  ==============
power                         272.8 mW        206.2 mW
of it in the clock tree       130.9 mW        64.7 mW
cell area                     1.578 mm2       1.449 mm2
clock pin slew (typical)      40.7 ps         69.8 ps
port skew                     0.131 ns        0.159 ns
clock insertion (slow)        2.157 ns        2.140 ns
IR drop                       0.224%          0.171%
setup at slow                 +0.0473 ns      -0.0688 ns
hold at fast                  +0.0389 ns      +0.0662 ns
============================  ==============  ==============

Commit 898f7e6 adds one step to each round of ``flow/route_eco.tcl``, ahead
of its setup repair: on each failing path, a driver that has no larger size
and whose slew at slow is above 0.5 ns gets an ``sg13g2_buf_4`` beside it
that takes all of its loads (FLW-0987). On run 18's database after the
stage, in a scratch session with the round 3 extraction, the step buffered
four drivers of that path, ``_099470_`` among them, whose delay fell from
0.963 to 0.154 ns under placement estimates.

Run 19
------

Run 19 is ``make signoff SIGNOFF_ARGS=--record`` on 8 threads in a fresh
clone of commit 898f7e6, with run 18's stages 1 to 5 copied into its empty
build folder with their stamps, so that it starts at the timing ECO stage
(stage 6), whose only input changed.

Its timing ECO stage buffered 10 drivers in round 1 (FLW-0987) and reached
-0.002 ns of setup at slow after round 1 (two clock gate test-enable pins)
and +0.054 ns after round 2, with hold at fast at +0.061 ns and no other
violation. The base's whole sign-off run passed::

    SIGNOFF PASS sgm_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with these figures against run 17, the signed-off state of main (sign-off's
report, and the project's own checks on the same database):

================================  ==============  ==============
figure                            run 17          run 19
================================  ==============  ==============
setup at slow                     +0.0473 ns      +0.0541 ns
hold at fast                      +0.0389 ns      +0.0660 ns
power, functional (typical)       272.8 mW        206.2 mW
of it in the clock tree           130.9 mW        64.6 mW
power, scan shift (typical)       63.7 mW         50.5 mW
of it in the clock tree           26.2 mW         13.1 mW
cell area                         1.578 mm2       1.449 mm2
utilization (floorplan check)     53.89%          53.85%
clock pin slew (typical)          40.7 ps         69.8 ps
port skew                         0.131 ns        0.159 ns
clock insertion delay (own)       2.604 ns        2.603 ns
IR drop                           0.224%          0.171%
ECO margin, hold decision         0.4396 ns       0.5052 ns
channel mouths                    58 to 59%       58 to 59%
================================  ==============  ==============

The floorplan check, the clock insertion delay, the four-state check, the
scan shift simulation of all 8 chains, the ECO margin and shift power
passed on run 19's base. Run 19's ECO revision was built from that base
(FLW-0818: 41 cells added, 0 moved, 40 removed, 2 antenna diodes added, 17
nets rerouted). Its sign-off, ``make signoff-eco SIGNOFF_ARGS=--record``
on run 19's build folder, ended with ``SIGNOFF PASS sgm_engine_eco: 30
passed; not applicable: rebuilt, levels, faults, record``, and the project's
own checks on the ECO database passed (clock insertion delay 2.603 ns). The
machine that held run 19's build folder was replaced before its sign-off
rows were copied into runs/signoff.csv, so the rows of this branch's state
come from run 21, which rebuilds it from an empty build folder (runs 18 and
19 together cover every stage, but no single run of them does).
