Release 1.2: the sized clock branches in one whole run
======================================================

Main has carried the sized clock-gate branches since d40d0eb (run record
"Clock gate branches: buffers sized to their load"). Runs 18 and 19 signed
that state off only together, and run 21 was lost with its machine before
its sign-off. Run 22 builds it in one run from an empty build folder.

The run
-------

Run 22 is a fresh clone of commit b309180 on 8 threads, with build/ a link
to an empty folder. ``make gds`` and then ``make eco`` built every stage of
both revisions. The checkout then moved to commit bff22ca in the same
folder. That commit changes the bench, the ECO design file, the ECO
sign-off configuration and the Makefile's CI and sign-off targets (run
record "ECO bench: seventeen sequences in twelve runs"), and no input of
a layout stage. ``make signoff SIGNOFF_ARGS=--record`` then found stages 1
to 7 and both ECO steps up to date by their stamps, so it rebuilt no layout
stage. The flow merged the base's GDS again, which its gds target does on
every call, and both revisions were judged on bff22ca.

========================================  ==========
step                                      time
========================================  ==========
synthesis to clock tree                   about 7 min
global route                              23 min 35 s
detailed route (0 violations)             52 min 13 s
timing ECO stage (two rounds)             33 min 14 s
base to GDS, from the start               1 h 58 min
ECO layout                                20 min
sign-off of both revisions and own checks  50 min
========================================  ==========

The flow's figures repeat those of runs 18, 19 and 21. At global route,
after the flow's repair, setup was -0.060 ns (TNS -0.321 ns) and hold
+0.024 ns, with 0 overflow. Before the timing ECO, on its own extraction,
setup at slow was -0.094 ns (TNS -0.548 ns) and hold at fast -0.036 ns.
Round 1 buffered 10 drivers (FLW-0987), and after round 2 setup was
+0.054 ns and hold +0.061 ns, with 0 routing violations. The ECO layout
reported ``41 cells added, 0 moved, 40 removed, 2 antenna diodes added, 17
nets rerouted`` (FLW-0818).

Sign-off
--------

::

    SIGNOFF PASS sgm_engine_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS sgm_engine: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The clone has no locked limits beside it, so the lock check had nothing to
compare there. ``signoff run --only lock`` of both configurations in the
project's own checkout of the same commit passed. The ECO revision's bench
and gate-level runs now hold all seventeen sequences in twelve runs
(``bench`` 16 of 16 items, ``gatesim`` 24 of 24). The project's own checks
passed on both final databases: the floorplan check with 0 failed and 0
pending, clock insertion delay, the four-state check, the scan shift of all
8 chains, the ECO margin (base) and shift power. runs/signoff.csv holds both
revisions' rows from this run, in commit a5b344c.

====================================  ============  ============  ============
figure                                run 17        run 22 base   run 22 ECO
====================================  ============  ============  ============
setup at slow                         +0.0473 ns    +0.0541 ns    +0.0544 ns
hold at fast                          +0.0389 ns    +0.0660 ns    +0.0662 ns
power, functional (typical)           272.8 mW      206.2 mW      206.2 mW
of it in the clock tree               130.9 mW      64.6 mW       64.6 mW
power, scan shift (typical)           63.7 mW       50.5 mW       50.5 mW
of it in the clock tree               26.2 mW       13.1 mW       13.1 mW
cell area                             1.578 mm2     1.449 mm2     1.449 mm2
utilization (floorplan check)         53.89%        53.85%        53.85%
clock pin slew (typical)              40.7 ps       69.8 ps       69.8 ps
port skew                             0.131 ns      0.159 ns      0.159 ns
clock insertion delay (own)           2.604 ns      2.603 ns      2.603 ns
IR drop, VDD and VSS                  0.22, 0.16%   0.17, 0.11%   0.17, 0.11%
ECO margin, hold decision             0.4396 ns     0.5052 ns     not required
channel mouths                        58 to 59%     58 to 59%     58 to 59%
cells added or moved by the ECO       41, 0         n/a           41, 0
====================================  ============  ============  ============

Setup, hold, power, area, slew, skew and IR drop are sign-off's figures
(report.json of each revision). The rest come from the project's own
checks on the same databases. The scan chains are 1,658 to 1,670 flops
(chains 0 to 6) and 116 (chain 7), as in run 16.

Record check on the release commit
----------------------------------

A plain ``make signoff`` (no ``--record``) of commit a5b344c in the same
checkout judged both revisions against the rows above, in 51 min. It
rebuilt no layout stage and passed, with the record check::

    SIGNOFF PASS sgm_engine_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS sgm_engine: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The project's own checks passed again on both databases, with the same
figures. The checkout was run 22's, so this shows that the rows match the
run that made them, and not that a rebuild on another machine matches
them.

Strict antenna probe
--------------------

The stricter antenna deck (a diffusion protects a gate at a layer only if
the layers up to that one join them) was run outside the repository on run
22's base GDS (18 min on 4 threads). It marks 8 gate shapes on 3 nets. The
kit's deck, which the sign-off antenna check runs, passes all of them.

======  ===========  ======  =====================================================
layer   ratio        shapes  net and gates
======  ===========  ======  =====================================================
Metal2  200.48       2       ``net29599``, hold buffer ``hold29600`` into ``input13250/A``
Metal3  206.00       4       ``net24028``, ``A_DIN[23]`` of both macros of ``u_memory_upper_left`` pair 0, inside the macros
Metal4  200.18       2       ``net24126``, most likely ``D`` of ``u_memory_vertical.queue_data[0][127]``
======  ===========  ======  =====================================================

The ratios are cumulative, against the limit of 200 with no diode. On the
Metal4 net one marker lies 0.44 um from the flop's ``D`` pin shape and 0.07
um from its ``SCD`` pin shape. Both markers read the same ratio, so the net
was taken from ``D``, and that choice was not checked by extraction. The
block is flat, so these shapes stay listed. Their fix, a diode at each
marked gate or a layer change of the long segment, comes with the next
layout change and not in release 1.2.

Not checked in this record: the hand-off views (given in the README) and a
rebuild on another machine.
