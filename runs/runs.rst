====
Runs
====

One row for each run of the flow that decided something. Timing is at the
slow corner under the sign-off functional constraints (5% derates, 0.225 ns
setup uncertainty). Before the clock tree the clocks are ideal and the
parasitics are placement estimates. Hold is at the fast corner.

=====  ========  ==============  ===========  ========  ==========  ==========  =========  ===========  ===================================
run    RTL       stage reached   WNS (ns)     TNS (ns)  hold (ns)   overflow    DRC        area         record
=====  ========  ==============  ===========  ========  ==========  ==========  =========  ===========  ===================================
1      c3b3ecb   synthesis       n/a          n/a       n/a         n/a         n/a        0.876 mm2    01_trial_synthesis_lanes
2      c3b3ecb   placement       -4.139       -624.956  -0.539      not run     not run    53.0%        02_placement_minimum_trees
3      758684b   placement       -0.351       -2.085    -0.251      not run     not run    53.0%        02_placement_minimum_trees
4      758684b   placement       -0.026       -0.113    -0.292      not run     not run    53.02%       02_placement_minimum_trees
5      9f5c6cf   placement       -16.738      -14134    -0.321      not run     not run    52.38%       04_channel_mouths
6      9f5c6cf   global route    +0.003       0.0       +0.100      26          not run    52.39%       05_backend_rework
7      a2e6148   global route    +0.001       0.0       +0.095      1,144 [#]_  not run    53.81%       06_pair_staging
8      a2e6148   global route    -0.329       -5.333    -0.376      0           not run    53.86%       06_pair_staging
8      a2e6148   sign-off        -0.804       -7.157    -0.312      0           0 [#]_     53.94%       07_routed_base
9      a2e6148   sign-off        -0.804       -7.157    -0.312      0           6 NW.b1    53.94%       08_gate_copies_eco
10     a2e6148   global route    0.000        0.0       +0.100      0           not run    53.60%       08_gate_copies_eco
10     a2e6148   detailed route  -0.221       -1.738    -0.219      0           0 router   53.60%       08_gate_copies_eco
10     a2e6148   sign-off [#]_   >= 0         0.0       -0.023      0           not run    53.71%       08_gate_copies_eco
11     e158c31   global route    -0.050       -0.282    +0.013      0           not run    n/a          09_base_closure
11     e158c31   detailed route  -0.455       -8.800    -0.028      0           0 router   n/a          09_base_closure
11     e158c31   sign-off        -0.515       -8.472    +0.074      0           0          53.79%       09_base_closure
12     e158c31   sign-off        +0.032       0.0       +0.074      0           0          53.79%       10_release
13     e158c31   sign-off        +0.032       0.0       +0.074      0           0          53.79%       10_release
14     e158c31   global route    -0.255       -1.626    +0.013      0 [#]_      not run    n/a          11_mouth_trial
15     e158c31   global route    -0.193       -2.812    -0.105      0           not run    n/a          12_mouth_candidate
15     e158c31   detailed route  -0.569       -17.716   -0.086      0           0 router   n/a          12_mouth_candidate
15     e158c31   sign-off        +0.0001      0.0       +0.039      0           0          53.89%       12_mouth_candidate
16     e158c31   sign-off        +0.047       0.0       +0.039      0           0          53.89%       13_mouth_closed
17     e158c31   sign-off        +0.047       0.0       +0.039      0           0          53.89%       13_mouth_closed
18     e158c31   global route    -0.060       -0.321    +0.024      0           not run    n/a          14_clock_branches
18     e158c31   detailed route  -0.094       -0.548    -0.036      0           0 router   n/a          14_clock_branches
18     e158c31   sign-off        -0.069       -0.069    +0.066      0           0          n/a          14_clock_branches
19     e158c31   sign-off        +0.054       0.0       +0.066      0           0          53.85%       14_clock_branches
21     e158c31   global route    -0.060       -0.321    +0.024      0           not run    n/a          14_clock_branches
21     e158c31   detailed route  -0.094       -0.548    -0.036      0           0 router   n/a          14_clock_branches
22     e158c31   global route    -0.060       -0.321    +0.024      0           not run    n/a          16_release_1_2
22     e158c31   detailed route  -0.094       -0.548    -0.036      0           0 router   n/a          16_release_1_2
22     e158c31   sign-off        +0.054       0.0       +0.066      0           0          53.85%       16_release_1_2
23     e158c31   global route    n/a [#]_     n/a       n/a         GRT-0116    not run    n/a          17_liberty_0_1_4
24     e158c31   global route    -0.179       -1.047    -0.041      0           not run    n/a          17_liberty_0_1_4
25     e158c31   global route    -0.089       -0.562    -0.016      0           not run    n/a          17_liberty_0_1_4
26     e158c31   global route    -0.221       -2.048    -0.050      0           not run    n/a          17_liberty_0_1_4
27     e158c31   global route    -0.090       -0.123    +0.086      0           not run    n/a          17_liberty_0_1_4
27     e158c31   detailed route  -0.102       -0.373    -0.162      0           0 router   n/a          17_liberty_0_1_4
27     e158c31   sign-off        +0.040       0.0       +0.056      0           0          53.81%       17_liberty_0_1_4
28     e158c31   global route    -0.090       -0.123    +0.086      0           not run    n/a          17_liberty_0_1_4
28     e158c31   detailed route  -0.117       -0.731    -0.157      0           0 router   n/a          17_liberty_0_1_4
28     e158c31   sign-off        +0.043       0.0       +0.056      0           0          53.82%       17_liberty_0_1_4
29     adb85a1   global route    -0.259       n/a       +0.035      GRT-0116    not run    n/a          18_release_1_4
30     adb85a1   global route    -0.008       -0.009    +0.066      0           not run    n/a          18_release_1_4
30     adb85a1   detailed route  -0.156       -1.649    -0.109      0           0 router   n/a          18_release_1_4
30     adb85a1   sign-off        +0.129       0.0       +0.026      0           0          n/a          18_release_1_4
31     adb85a1   detailed route  -0.156       -1.649    -0.109      0           0 router   n/a          18_release_1_4
31     adb85a1   sign-off        +0.130       0.0       +0.026      0           0          53.79%       18_release_1_4
32     adb85a1   sign-off        +0.130       0.0       +0.048      0           0          53.80%       19_release_1_5
33     adb85a1   sign-off        +0.130       0.0       +0.048      0           0          53.80%       19_release_1_5
=====  ========  ==============  ===========  ========  ==========  ==========  =========  ===========  ===================================

Run 6 is the trial build under build/backend with the scripts of commit
60e5f59. Its timing is the flow's own report after the clock tree (flow SDC,
estimated wires), and its overflow is that of global-route attempt 6.

Area is the cell area without macros for a synthesis run and the utilization
(cells with scan flops and macros over the core) for a placed run.

.. [#] Congestion markers at round 40 of the rip-up and reroute, where the run
   was stopped.

Runs 7 and 8 start from synthesis in an empty build folder. Their WNS and
hold are the flow's own figures: after the tree for run 7, and on the global
routes after the repair for run 8 (the sign-off functional SDC gives the same
-0.329 ns and -0.376 ns on that database). Their utilization is taken after
the tree. The sign-off row of run 8 is the first whole ``signoff run`` on the
routed database (func, slow corner for setup, worst corner for hold) and the
final utilization.

.. [#] Detailed-route violations and antenna violations after the router.
   The kit's DRC deck had not finished when the table was written (two
   of its parts with 0 errors).

Run 9 is ``make signoff`` on commit 311939d from an empty build folder, with
run 8's flow and RTL; its sign-off row is a whole run that ended, with DRC.
Run 10 is the flow of commit e299da1 (chain ends, clock gate copies, 7.2 ns
on the decision paths) from an empty build folder. Its global-route row is
the flow's own figure after repair, under the flow SDC. Its detailed-route
row is the timing ECO's figure before the repair, on wires extracted as
sign-off extracts them (slow corner, hold at slow; -0.180 ns at fast).

.. [#] ``signoff run --only`` without drc, lvs, ir, gatesim, mutants, rtl,
   coverage, macros, grid, parasitics and corners, on the final database
   after the timing ECO. Setup passed at every corner; hold is at fast.

Run 11 is ``make signoff`` with ``--record`` from an empty build folder. It
began on commit 396de15, stopped in the clock tree step (EST-0104), and went
on from that step on commit 214bbd1; stages 1 to 3 had the same inputs in
both commits. Its RTL is that of e158c31. Its global-route row is the flow's
own figure after repair under the flow SDC, and its detailed-route row the
timing ECO's figure before repair on wires extracted as sign-off extracts
them (setup at slow on the flow SDC, whose worst endpoints are ``scan_en``
pins that sign-off holds by case analysis; hold at fast).
Its sign-off row is the whole ``signoff run`` (setup at slow under the
sign-off SDC, hold at fast, the kit's DRC deck) and the floorplan check's
utilization.

Run 12 is run 11's build folder in a new checkout of commit 07d12b9, under
``make signoff SIGNOFF_ARGS=--record``. Stages 1 to 5 had the same inputs as
in run 11 and were kept, so its global and detailed route are run 11's. The
timing ECO, fill, GDS and both revisions' sign-off were redone. Its sign-off
row is the base's whole ``signoff run`` (SIGNOFF PASS) on commit 88b99c8.

Run 13 is ``make signoff SIGNOFF_ARGS=--record`` from an empty build folder.
It began on commit 4b45bcd, was stopped in the timing ECO stage, and went on
from that stage on commit 84ea190, whose stage inputs have the same content.
Its sign-off row is the base's whole ``signoff run`` (SIGNOFF PASS), whose
figures equal run 12's. Run 14 is the mouth trial on branch
``mouth-trial`` (flow commit 21f4d1f), from the floorplan to global route on
run 13's synthesized netlist. Its row is the flow's own figure at the end of
the global-route stage, under the flow SDC.

Run 15 is ``make signoff SIGNOFF_ARGS=--record`` from an empty build folder
on branch ``mouth-fix`` (commit dc634aa), the mouth candidate. Its
global-route row is the flow's own figure at the end of the stage (flow
SDC), and its detailed-route row the timing ECO's figure before repair on
wires extracted as sign-off extracts them (setup at slow, hold at fast).
Its sign-off row is the base's whole ``signoff run`` (SIGNOFF PASS).

Run 16 is run 15's build folder, copied, in the worktree of branch
``mouth-fix`` at commit 3926412, under ``make signoff SIGNOFF_ARGS=--record``.
Stages 1 to 5 had the same inputs as in run 15 and were kept; the timing
ECO, fill, GDS, the ECO revision and both revisions' sign-off were redone.
Its sign-off row is the base's whole ``signoff run`` (SIGNOFF PASS); the
ECO revision passed too.

Run 17 is ``make signoff SIGNOFF_ARGS=--record`` on 8 threads from an empty
build folder in a fresh clone of commit 941afef (main with branch
``mouth-fix`` merged). Its final netlists, DEFs and databases of both
revisions are byte-identical to run 16's, and both revisions' sign-off
figures equal run 16's. Both revisions passed (SIGNOFF PASS).

Run 18 is ``make signoff SIGNOFF_ARGS=--record`` on 8 threads from an empty
build folder on branch ``clock-branches`` (commit dafa35e: the buffers under
the clock gate copies sized to their load). Its global-route row is the
flow's own figure after repair (flow SDC), its detailed-route row the timing
ECO's figure before repair on extracted wires (setup at slow, hold at fast),
and its sign-off row the base's whole ``signoff run``, which failed on
setup alone; its ECO revision was stopped. Run 19 takes run 18's stages 1 to
5 and redoes the timing ECO stage onwards with commit 898f7e6 (a buffer
beside a driver that has no larger size on a failing path); its sign-off row
is the base's whole ``signoff run`` (SIGNOFF PASS). Its ECO revision
passed sign-off too (SIGNOFF PASS). Run 20, the rebuild of commit d40d0eb
from an empty build folder, was stopped in detailed routing when its machine
was replaced, and has no row.

Run 21 is ``make signoff SIGNOFF_ARGS=--record`` on 8 threads from an empty
build folder in a fresh clone of commit 026465b, whose flow and RTL are
those of d40d0eb. Its global-route row is the flow's own figure after
repair (flow SDC), the same as run 18's. Its detailed-route row is the timing
ECO's figure before repair on extracted wires (setup at slow, hold at
fast), the same as run 18's. After the timing ECO's second round the
stage reported setup +0.054 ns at slow and hold +0.061 ns at fast (FLW-0971,
0 routing violations), as in run 19. Neither revision of run 21 had been
signed off when this table was written, so it has no sign-off row.

Run 22 is ``make gds`` and ``make eco`` on 8 threads from an empty build
folder in a fresh clone of commit b309180, then ``make signoff
SIGNOFF_ARGS=--record`` in the same folder on commit bff22ca, which changes
no layout input, so that no layout stage was rebuilt (run 21's build folder
was lost with its machine before its sign-off). Its global-route and
detailed-route rows are the same figures as run 21's. Its sign-off row is
the base's whole ``signoff run`` (SIGNOFF PASS), and its ECO revision
passed too (SIGNOFF PASS).

Runs 23 to 27 read the PDK's standard-cell Liberty 0.1.4 (run record
"Release 1.3: the block on the PDK's standard-cell Liberty 0.1.4"). Each
is ``make signoff SIGNOFF_ARGS=--record`` on 8 threads from an empty build
folder in a fresh clone, except run 25, a trial on 6 threads with ABC at
the typical corner, stopped after the global route. Runs 23 (94aed5d) and
24 (7a71325) ended the global-route stage in overflow at the incremental
route after the diodes; run 24 then routed every net again, which gives its
row, and was stopped in detailed routing. Run 26 (e89bd0d) leaves the
diodes to the detailed route and was stopped there, and run 27 (e58af09)
adds a second repair round on the global routes. Their global-route rows
are the stage's last figures (flow SDC). Run 27's detailed-route row is the
timing ECO's figure before repair, and its sign-off row is the base's
whole ``signoff run`` (SIGNOFF PASS). Its ECO revision failed the slack
check (-0.0069 ns), so no row of run 27 is in runs/signoff.csv.

Run 28 is ``make signoff SIGNOFF_ARGS=--record`` on 8 threads from an
empty build folder in a fresh clone of e3ab6c8, the release run of 1.3.
Its global route equals run 27's; its detailed-route row is the timing
ECO's figure before repair, after the antenna rounds with diodes at every
gate within 10% of its rule. Both revisions gave SIGNOFF PASS, and
runs/signoff.csv holds their rows (commit fc6d168).

Run 29 is ``make gds`` on 8 threads from an empty build folder in a fresh
clone of 5ab3efd, the RTL of release 1.4 with release 1.3's flow. Its
global-route row is the first repair round's figure; the second round's
incremental route stopped with GRT-0116. Run 30 starts from a fresh clone
of bc43039 (every net routed again after such an overflow, and a third
round), and its clone moved to 3e953b0 after the timing-ECO stage had
stopped with EST-0104; stages 1 to 5 were kept. Its global-route row is
the stage's last figure (flow SDC) and its detailed-route row the timing
ECO's figure before repair (hold at fast).

Run 31 is ``make signoff SIGNOFF_ARGS=--record`` on 8 threads in run 30's
clone and build folder, moved to 43c5d03 (the clock branches over the
fanout limit split in the timing ECO). Stages 1 to 5 were kept by their
stamps, so its detailed-route row is run 30's database; the timing ECO,
the final stage, the ECO layout and both sign-offs ran again, and both
revisions gave SIGNOFF PASS.

Run 32 is ``make signoff SIGNOFF_ARGS=--record`` on 8 threads in a fresh
clone of a238139 (hold repaired in every timing-ECO round that starts with
a hold slack under 0.05 ns) with a copy of run 31's build folder. Stages 1
to 5 were kept by their stamps (run 30's databases); the timing ECO, the
final stage, the ECO layout and both sign-offs ran again, and both
revisions gave SIGNOFF PASS.

Run 33 is a plain ``make signoff`` on 8 threads in a fresh clone with an
empty build folder, started at 91dbea8 and moved to 454dd39 during the
global route. The commits between change no layout input (the case bench,
a new case, the CI target and documents). Every stage was built again. The
global route (-0.008 ns), the timing ECO's rounds and the sign-off figures
of both revisions equal run 32's, and the record check passed in both
(17 of 17 and 18 of 18).

.. [#] The incremental global route after repair stopped with GRT-0116. The
   row is the stage run again with congestion allowed, and a fresh global
   route of its database had no overflow.

.. [#] Stopped at the end of the global-route stage (GRT-0116); its repair
   had reported -0.070 ns by its own count.
