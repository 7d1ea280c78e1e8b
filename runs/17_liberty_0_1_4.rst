Release 1.3: the block on the PDK's standard-cell Liberty 0.1.4
================================================================

Release 1.2 was built and signed off on the platform's copy of the SG13G2
standard-cell Liberty, revision 0.1.3 (June 2025). The PDK carries
revision 0.1.4 (November 2025) of the same cells. The flow, both
sign-off configurations and the project's own scripts were moved to the
PDK's files, and both revisions were closed again.

What changed between the copies
-------------------------------

Each view of the platform's copy (``/opt/orfs/flow/platforms/ihp-sg13g2``)
was compared with the PDK's (``libs.ref/sg13g2_stdcell``). Liberty files
were parsed and compared value by value, LEF files statement by statement,
and the GDS by bytes and with klayout's ``LayoutDiff``.

==================  ==========================================================
view                platform copy against the PDK's
==================  ==========================================================
Liberty             84 cells in both; 10 cells re-characterized; input capacitance ranges on nearly every pin
cell LEF            84 macros equal; the header's ``BUSBITCHARS`` differs (no cell has a bus pin)
technology LEF      5 of 98 blocks differ (Metal2, TopMetal1, TopMetal2, the two top via rules)
GDS                 byte-equal
==================  ==========================================================

The Liberty headers differ in date and revision only. Units, operating
conditions, templates, areas and limits are equal at all three corners.
The changes, counted at slow (typical and fast are alike):

================================  ============  ==============================================
data                              changed       size of the change
================================  ============  ==============================================
``cell_rise``, ``cell_fall``      94 of 511     at most 0.27% of an entry (4.2 ps)
transition tables                 94 of 511     at most 0.7% (15 ps)
setup, hold                       3, 6 of 54    at most 2.8 ps
recovery, removal                 4 of 28       at most 3.0 ps
internal power                    199 of 998    median 0.1 to 0.2% a table
pin capacitance ranges            394 of 412    a real range replaces a single value
functions, ``sdf_cond``           27, 18        notation only (checked equivalent by truth table)
``cell_footprint``                48 of 84      renamed; nand2b_1/_2 and einvn_2/_4/_8 now share one
================================  ============  ==============================================

The re-characterized tables belong to a21oi_1, a21oi_2, a22oi_1, nand4_1,
nor4_2, o21ai_1, dfrbpq_1, dfrbpq_2, sdfrbp_1 and sdfrbp_2, and move a
delay by a few picoseconds at most. What matters is the capacitance. In
0.1.3 every ``rise_capacitance_range`` is a single value, and in 0.1.4
almost all are intervals around the old value. OpenSTA takes the upper end
for setup and the lower end for hold, so setup sees loads about 10%
heavier (median +10.1% at slow) and hold about 10% lighter.

For the masters that run 22's netlist uses most, the slow delay tables are
equal or within 0.02 ps at 0.174 ns input slew and 8 fF. The loads that
setup reads rose:

==================  =========  =====  ========  ========  =======
master              instances  pin    0.1.3     0.1.4     change
==================  =========  =====  ========  ========  =======
sdfrbpq_1           11,558     D      2.627 fF  2.849 fF  +8.4%
nand2_1             7,038      B      2.882 fF  3.239 fF  +12.4%
o21ai_1             6,774      A2     3.287 fF  3.739 fF  +13.7%
buf_1               6,033      A      2.150 fF  2.290 fF  +6.5%
inv_1               5,292      A      2.759 fF  3.033 fF  +9.9%
buf_4               4,513      A      3.629 fF  3.792 fF  +4.5%
xnor2_1             3,051      A      5.247 fF  6.327 fF  +20.6%
nor2_1              2,691      A      2.853 fF  3.209 fF  +12.5%
a21oi_1             2,469      A1     2.833 fF  3.186 fF  +12.4%
nand2_2             2,348      B      5.534 fF  6.223 fF  +12.4%
xor2_1              2,257      A      5.412 fF  6.476 fF  +19.7%
slgcp_1             1,381      CLK    4.628 fF  5.154 fF  +11.4%
buf_16              893        A      16.24 fF  17.28 fF  +6.4%
==================  =========  =====  ========  ========  =======

A ten-gate chain of nand2_1, o21ai_1, xnor2_1, a21oi_1 and nor2_1, each
driving three inputs with no wire, took 8.4% longer at slow (max) on 0.1.4
and 8.3% less at fast (min).

The technology LEF's differences are the Metal2 ``WIREEXTENSION`` (0.10 on
the platform, none in the PDK), the TopMetal1 pitch (2.28 against 3.28),
a TopMetal2 spacing table, and the via rules from Metal5 to TopMetal1 and
TopMetal1 to TopMetal2. Cut layers, antenna rules, resistance, capacitance
and current limits are equal. The flow keeps the platform's technology and
cell LEF. Its tracks are set by the flow's own track script, signals route
up to Metal5, and the power grid's Metal5 to TopMetal1 vias are the ones
that the sign-off DRC with the PDK's deck has passed since release 1.0. A
grid built on the PDK's via rule was not tried. The sign-off DRC stays the
judge of either copy.

The SRAMs' Liberty: the platform has no 256x32 file, and its 256x64 file
equals the PDK's except for the ``A_DOUT`` capacitance limit, which it
gives in the wrong unit (``6.4e-14`` where the PDK's gives ``0.064`` pF).
The flow has read the PDK's SRAM files since release 1.0. Sign-off read
the platform's 256x64 file and the PDK's 256x32 file until this change.

The gap on run 22's layout
--------------------------

Run 22's final base database was timed with the flow's report script
(``flow/report_timing.tcl``), one corner a session, on the PDK's Liberty
0.1.4 for the cells and the PDK's SRAM Liberty. The parasitics were the
flow's own extraction of the final database (``6_final.spef``), with the
capacitance scaled as sign-off scales it (1.12 at slow, 1 at typical, 0.88
at fast). Sign-off's own timing of the same database with the same
Liberty (``signoff run --only timing``) read setup -0.2312 ns and hold
+0.0291 ns, which the report below matches.

==================================  ============  ============  ============
figure                              slow          typical       fast
==================================  ============  ============  ============
setup WNS                           -0.231 ns     +1.729 ns     +2.661 ns
setup TNS                           -3.590 ns     0             0
failing setup endpoints             48            0             0
hold WNS                            +0.258 ns     +0.126 ns     +0.028 ns
==================================  ============  ============  ============

On 0.1.3 the same layout had +0.054 ns setup and +0.066 ns hold at sign-off.
The hold decision's setup margin at slow fell to 0.315 ns (sign-off's
figure on 0.1.3 was 0.505 ns), and the clock insertion delay at slow rose
from 2.603 to 2.709 ns (``scripts/clock_latency.tcl`` on the scaled SPEF).

The failing endpoints, by the unit of their start and end point:

============================  ============================  ==========
start                         end                           endpoints
============================  ============================  ==========
``u_lane[1]``                 ``u_lane[1]``                 16
``u_lane[2]``                 ``u_lane[2]``                 11
``u_lane[3]``                 ``u_lane[3]``                 10
``u_memory_upper_right``      ``u_lane[0]``                 8
``u_memory_upper_left``       ``u_lane[0]``                 3
============================  ============================  ==========

All twenty worst endpoints are ``partial_stage3`` registers of the lanes'
aggregators. The worst path runs from the bypass transfer register
``u_lane[2].u_bypass.u_transfer.upper_right_delay1[51]`` through 26 cells,
eleven of them an alternating o21ai_1 and nand2_2 ripple carry, into
``u_aggregator_upper_right.partial_stage3[68]``. Its cells kept their
delays, and their loads grew.

One library everywhere
----------------------

Commit 94aed5d points every reader at the PDK's files. The flow's
configuration names the PDK's standard-cell Liberty for the slow, typical
and fast lists, which synthesis, repair, the clock tree, the route, the
timing ECO, the ECO layout and the views read. Both sign-off configurations
include ``signoff/sgm_engine_libraries.toml``, whose ``[[corner]]`` entries
give the PDK's standard-cell file at slow_1p08V_125C, typ_1p20V_25C and
fast_1p32V_m40C and whose ``[[macro]]`` entries give the PDK's SRAM files
by role. ``signoff validate`` accepts both. The shift power script read
the platform's typical file and now reads the PDK's. The clock latency and
scan shift scripts already read the PDK's files, and the ECO margin script
reads whatever the sign-off run read.

==============================  ==================================================
reader                          Liberty (all under ``$PDK_ROOT/ihp-sg13g2/libs.ref``)
==============================  ==================================================
flow, slow and fast             ``sg13g2_stdcell/lib/sg13g2_stdcell_{slow_1p08V_125C,fast_1p32V_m40C}.lib``, ``sg13g2_sram/lib/RM_IHPSG13_1P_256x{64,32}_c2_bm_bist_{slow_1p08V_125C,fast_1p32V_m55C}.lib``
flow, synthesis                 the slow list
flow, typical views             ``sg13g2_stdcell_typ_1p20V_25C.lib`` and the SRAMs' ``typ_1p20V_25C``
sign-off timing and power       the three ``[[corner]]`` files and the SRAM files by role
clock latency script            slow standard-cell and SRAM files
ECO margin script               the files of sign-off's slow timing run
shift power script              typical standard-cell and SRAM files
scan shift simulation           typical standard-cell and SRAM files (functions only)
==============================  ==================================================

Synthesis mapped at slow
------------------------

The failing paths are the aggregators' carries, so the mapping was judged
first. ABC mapped against the typical Liberty with the whole 7.5 ns, which
left ripple carries that need about 6.4 ns of logic at slow. Commit 94aed5d
gives synthesis the slow Liberty and a target of 6.0 ns, the period less
what ABC cannot see at slow: clock-to-output (0.56 ns), setup (0.34 ns),
the uncertainty (0.225 ns) and the skew and wires of the worst paths.

Run 23 built that commit from an empty build folder on 8 threads. Run 25
ran beside it on 6 threads with the same commit except ABC at typical with
7.5 ns, the mapping of release 1.2, and was stopped after the global route.
Both read Liberty 0.1.4. Run 22 (0.1.3, typical mapping) is given for
reference. The figures are the flow's own (flow SDC, slow for setup and
fast for hold).

==================================  ==================  ==================  ==================
figure                              run 22, 0.1.3       run 25, typical     run 23, slow
==================================  ==================  ==================  ==================
logic cells, less ABC buffers       51,217              51,213              51,349
effective utilization (floorplan)   58.0%               58.1%               59.2%
setup after placement repair        -0.031 ns           -0.057 ns           -0.021 ns
TNS after placement repair          -0.078 ns           -0.085 ns           -0.024 ns
setup after the tree and repair     -0.146 ns           -0.116 ns           -0.031 ns
TNS after the tree and repair       -0.297 ns           -0.536 ns           -0.056 ns
hold after the tree and repair      +0.099 ns           +0.100 ns           +0.099 ns
setup after global-route repair     -0.060 ns           -0.089 ns           see run 24
hold after global-route repair      +0.024 ns           -0.016 ns           see run 24
==================================  ==================  ==================  ==================

Mapping at slow added 132 logic cells and 1.2 points of effective
utilization at the floorplan. The
floorplan check's utilization on run 24's placement, which equals run
23's, is 53.05% against 53% plus or minus 1. Setup after the tree moved
from -0.116 to -0.031 ns. With typical mapping on 0.1.4 the global-route
repair ended at -0.089 ns, worse than release 1.2's -0.060 ns, so that
mapping was dropped.

Run 23 stopped at the end of its global-route stage::

    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
    Error: global_route.tcl, 121 GRT-0116

The stage's first route had no overflow. After repair and five rounds of
diodes (one violation stayed through all five) the incremental route left
overflow, which it cannot clear because it reroutes only the nets that
changed. Commit 7a71325 routes every net again when an incremental route
fails, and congestion left after that still stops the stage. Run 24 is
that commit from an empty build folder.

In run 24 the incremental route failed at the same point, and the route of
every net that followed had no overflow, but the timing on its wires was
far from the repaired one::

    [WARNING FLW-0952] Incremental global route failed (GRT-0116), every net routed again.
    worst slack max -0.179
    tns max -1.047
    worst slack min -0.041

and ``check_antennas`` found 243 violations, since the new route dropped
the jumpers of the antenna repair. Run 24 was stopped in its detailed
route. The overflow comes from the step that legalizes the global-route
diodes into their fences and routes them incrementally. The router's
repair after the detailed route already places diodes, with the fences
lifted and a 10% ratio margin (commit 94aed5d), and it placed 236 diodes
in run 22. Commit e89bd0d therefore leaves the diodes to that repair. The
global-route stage repairs timing only, as in release 1.2, and ends with
the incremental route after that repair, which passed in runs 22 to 25.
Run 26 is that commit from an empty build folder.

Run 26 passed its global-route stage with no overflow, but the stage's
last figures were setup -0.221 ns (TNS -2.048 ns) and hold -0.050 ns, where
its repair had ended at -0.070 ns by its own count::

    final |  0 |  96 |  0 | +0.1% | 0.101 | 0.000 | u_memory_upper_right.queue_data[0][108]$_DFF_P_/SCD
    [INFO RSZ-0032] Inserted 96 hold buffers.
    worst slack max -0.221
    tns max -2.048
    worst slack min -0.050

The flow's timing report on that database (``make timing-route``) gave 34
failing endpoints. Eight are the enables of the upper-right memory's
queue clock-gate copies, from ``u_scheduler.g_decision[7].flushing``
through an ``sg13g2_o21ai_1`` that drives 61 fF at a 0.94 ns slew and a
chain of ``sg13g2_buf_1`` fanout buffers, each driving about 90 fF. The
rest are lane carries (15 in lane 2, 5 in lane 1, at most -0.177 ns).
The first round judges the nets that it changes before they are routed,
and the routes that follow are longer. The diodes were not what release
1.2 had in hand here: routing run 26's database again and running the
global-route antenna repair of release 1.2 (255 jumpers, 224 diodes) left
setup at -0.178 ns before and after, under the functional constraints.

Two checks on run 26's global-route database decided the next step. A
second repair round on its routes (the flow's repair with the fences
lifted, then legalization and the incremental route) took setup from
-0.178 to -0.111 ns (TNS -0.254 ns) and hold to +0.100 ns. Only lane 1's
``u_aggregator_upper_right.partial_stage3[30]``, ``[31]`` and ``[34]``
stayed below -0.03 ns. On ``partial_stage3[34]`` the path ends in eleven
``sg13g2_buf_1`` rebuffer cells in series (1.2 ns), all within 15 um of
each other. Removing every rebuffer that drives a single rebuffer (19
cells) without a repair after it left setup at -0.648 ns, and with a repair
round after it -0.141 ns, worse than the round alone, so the chains stay.
Commit e58af09 adds the second round, and run
27 is that commit from an empty build folder.

Run 27's global-route stage ended with setup -0.090 ns (TNS -0.123 ns),
hold +0.086 ns and no overflow. Its second round took 26 s of repair. A
third round, tried on the same database with every net routed again,
left the worst slack at -0.086 ns (TNS from -0.256 to -0.127 ns), so the
rounds had converged. The figure misses release 1.2's -0.060 ns by 0.030
ns. Run 27 went on into the detailed route, because a further round did
not move it and every later stage was already in the run.

Antenna margin
--------------

The PDK's SRAM LEF gives every input pin an ``ANTENNAGATEAREA`` (282 of
282 inputs of the 256x64 macro, 154 of 154 of the 256x32) and every output
an ``ANTENNADIFFAREA``, so OpenROAD's antenna check sees the gates behind
the macro pins. On run 22's final base database, ``check_antennas
-verbose`` found no violation but 77 values within 10% of their rule,
among them the three nets that the strict probe had marked::

    99.9%  199.76 of 200.00  Cumulative area  Metal2  input13250/A  (net29599)
    99.6%  199.23 of 200.00  Cumulative area  Metal4  u_memory_vertical.queue_data\[0\]\[127\]$_DFF_P_/D  (net24126)
    97.9%  195.82 of 200.00  Cumulative area  Metal3  u_memory_upper_left.u_pair\[0\].u_bank\[1\].u_sram.u_macro/A_DIN[23]  (net24028)
    ANTENNA MARGIN FAIL: 77 values within 10% of the rule

The router's repair after the detailed route judged each ratio against the
bare rule. Commit 94aed5d skips the stock repair of that stage and repairs
in the stage's hook with ``repair_antennas -ratio_margin 10`` until no
ratio comes within 10% (at most five rounds), and the timing ECO and the
ECO layout repair with the same margin. ``make antenna-margin`` writes
``check_antennas -verbose`` for the final database and runs
``scripts/antenna_margin.py``, which fails on any value within 10% of its
rule, and ``make signoff`` runs it on both revisions. The script also
fails on a report line that it cannot read, an empty report and a missing
file; each of these was tried.

Run 27
------

Run 27 is ``make signoff SIGNOFF_ARGS=--record`` on 8 threads from an
empty build folder in a fresh clone of e58af09. Its stages 1 to 4 equal
those of runs 23, 24 and 26, figure for figure.

==========================================  ==========================
step                                        time
==========================================  ==========================
synthesis to clock tree                     about 8 min
global route, two repair rounds             28 min 28 s
detailed route and five antenna rounds      53 min 25 s
timing ECO stage (two rounds)               50 min 23 s
base to GDS, from the start                 2 h 25 min
==========================================  ==========================

The first detailed route took 20.5 min and ended with 0 violations. The
antenna repair with the 10% margin then ran five rounds, each followed by
the router. ``repair_antennas`` returns true even when it finds nothing,
so rounds 4 and 5 found 0 violations and ran the router all the same,
and so did the three rounds of each timing-ECO round. That costs time and
no diode.

The timing ECO stage's own figures, on its extraction with sign-off's
capacitance scaling::

    [INFO FLW-0971] Before the ECO at slow: setup WNS -0.102 ns, TNS -0.373 ns, hold WNS -0.050 ns, TNS -0.100 ns.
    [INFO FLW-0971] Before the ECO at fast: setup WNS 2.682 ns, TNS 0.000 ns, hold WNS -0.162 ns, TNS -0.867 ns.
    [INFO FLW-0971] After ECO round 1 at slow: setup WNS -0.423 ns, TNS -4.574 ns, hold WNS 0.254 ns, TNS 0.000 ns.
    [INFO FLW-0971] After ECO round 2 at slow: setup WNS 0.040 ns, TNS 0.000 ns, hold WNS 0.269 ns, TNS 0.000 ns.
    [INFO FLW-0971] After ECO round 2 at fast: setup WNS 2.682 ns, TNS 0.000 ns, hold WNS 0.050 ns, TNS 0.000 ns.

Setup before the ECO was -0.102 ns, 0.008 ns worse than release 1.2's
-0.094 ns, and hold at fast -0.162 ns against -0.036 ns: the PDK's Liberty
reads the loads at fast about 10% lighter for hold. Round 1 added or
resized 415 cells (one buffer beside a driver without a larger size) and
mended hold, but once routed it left the upper-left queue clock-gate
enables at -0.423 ns. Round 2, which only sizes cells, resized one cell
and swapped four pins, and ended at +0.040 ns. The ECO stops once setup
is at least half of its 0.05 ns margin, so a third round did not run.

During the run, at 06:15 in its second ECO round, the clone's
``flow/route_fences.tcl`` was changed as commit 3955218 changes it. The
timing ECO and the ECO layout source that script after their own antenna
repair. Its antenna loop calls the router with the arguments of the
detailed-route stage, a variable that does not exist in those stages, and
``repair_antennas`` returns true with nothing found, so the loop would
have stopped them with a Tcl error. This was read from the scripts and
the run's log, not tried. The loop now runs only where those
arguments exist. The detailed-route stage had run the earlier file, in
which they exist, so it did what the new file does.

The Liberty that sign-off read in run 27, from the scripts that it wrote
(``timing/func/slow_1p08V_125C/sta.tcl`` and ``power/clocks.tcl`` of the
base's sign-off folder)::

    timing, slow:  .../sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
                   .../sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
                   .../sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
    power, typical: .../sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
                   .../sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib
                   .../sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib

Each path begins with ``/opt/pdk/ihp-sg13g2/libs.ref``, the PDK's own
folders, where run 22's timing script had read the platform's standard-cell
file and a patched copy of the platform's 256x64 file.

Sign-off
--------

::

    SIGNOFF PASS sgm_engine: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    FAIL  slack        38 of 39 items passed, 113 s        (sgm_engine_eco)

The base revision is signed off on Liberty 0.1.4. Its figures from
report.json against release 1.2's:

====================================  ============  ============
figure                                run 22 base   run 27 base
====================================  ============  ============
setup at slow                         +0.0541 ns    +0.0404 ns
hold at fast                          +0.0660 ns    +0.0562 ns
power, functional (typical)           206.2 mW      208.0 mW
of it in the clock tree               64.6 mW       65.6 mW
power, scan shift (typical, own)      50.5 mW       50.9 mW
cell area                             1.449 mm2     1.451 mm2
placed cells                          80,075        81,333
logic cells and flops, synthesized    51,202        51,334
clock pin slew (typical)              69.8 ps       87.5 ps
port skew                             0.159 ns      0.169 ns
clock insertion delay (own, slow)     2.603 ns      2.574 ns
IR drop, VDD and VSS                  0.17, 0.11%   0.20, 0.15%
ECO margin, hold decision (own)       0.5052 ns     0.4010 ns
utilization (floorplan check)         53.85%        53.81%
channel mouths                        58 to 59%     58 to 59%
====================================  ============  ============

Run 22's figures are on Liberty 0.1.3. The setup and hold margins fell
below release 1.2's: setup because the timing ECO stops once setup is at
least half of its 0.05 ns margin (+0.040 ns by its own extraction, and the
same at sign-off), and hold because the PDK's Liberty reads the loads at
fast about 10% lighter, which left -0.162 ns before the ECO.

The own checks on the base passed (floorplan, clock latency, four-state,
scan shift of all 8 chains, ECO margin, shift power), except the antenna
ratio margin::

    168784 gates on 81340 nets read; 78 values within 10% of their rule
        99.8%     199.57 of    200.00  Cumulative area        Metal3  u_memory_upper_right.u_pair\[0\].word\[13\]$_DFF_P_/D  (_064725_)
        99.8%     199.50 of    200.00  Cumulative area        Metal3  u_lane\[2\].u_bypass.u_transfer.vertical_delay6\[0\]$_DFF_P_/D  (net25050)
        99.7%     199.49 of    200.00  Cumulative area        Metal4  u_lane\[3\].u_datapath.u_sum.sum\[37\]$_DFF_PN0_/D  (net22920)
    ANTENNA MARGIN FAIL: 78 values within 10% of the rule

The repair after the detailed route found 494 ratios within its margin in
its first round and placed 733 diodes, and its later rounds found 26, 6
and then none, yet 78 cumulative-area values stand within 10% of the rule
on the final database. The repair's margin therefore does not reach these
values. Whether it applies only to partial ratios was not checked. The
kit's rule is met everywhere (sign-off antenna check, and the router
stage's ``check_antennas`` with 0 net violations). The strict probe was not run on
run 27's GDS.

The ECO revision
~~~~~~~~~~~~~~~~

The ECO layout added 43 cells and removed 43, moved none, added 5 diodes
and rerouted 15 nets (FLW-0818). Its own report read setup -0.307 ns at
slow with 10 violations (FLW-0822), and sign-off read one failing
endpoint::

    Startpoint: u_scheduler.path_read_column[17]$_DFFE_PN0P_
    Endpoint: u_scheduler.g_decision[7].ready$_DFF_PN0_
       1   34.0382    0.9385    0.7927    6.1552 ^ _154996_/Y (sg13g2_nor4_1)
       1   14.1300    0.3365    0.3596    8.4257 ^ eco_155402/Y (sg13g2_nor3_1)
                                         -0.0069   slack (VIOLATED)

The base keeps 0.4010 ns on this endpoint, above the 0.3 ns that the
requirements ask for, and the ECO's logic takes more than that at the
sizes that the ECO layout gives it. The ECO layout sizes only its new
cells, on placement estimates, and does not repair on the routed wires.
The path also holds an ``sg13g2_nor4_1`` driving 34 fF at a 0.94 ns slew,
which a larger size would speed up. Repairing the ECO's cones on the
routed parasitics (sizing only, new cells and the cells of the failing
paths) is the next step; it was not tried in this session. The ECO
revision's remaining checks (DRC and the own checks) were still running
when this record was written.

Antenna margin on the cumulative ratios
---------------------------------------

Every value that run 27's final base kept within 10% of its rule is a
cumulative-area ratio, and the check reports for the metal layers a
partial-area rule of 0, that is none. ``repair_antennas -ratio_margin 10``
found nothing in its fourth and fifth rounds while these values stood, so
its margin does not reach the cumulative ratios that bind here. Commit
e3ab6c8 adds ``flow/antenna_margin.tcl``. Each round reads
``check_antennas -verbose`` as ``scripts/antenna_margin.py`` reads it,
runs ``repair_antennas -ratio_margin 10``, gives each gate that stays
within 10% an ``sg13g2_antennanp`` at its pin (legalized with every other
cell held), takes the wires off its net, and routes again. The rounds end
when no net breaks the rule and no gate is within 10%, or after 5 rounds
in the detailed-route stage and 3 in each timing-ECO round and in the ECO
layout. The loops no longer trust the return value of ``repair_antennas``.
The procedure stops the flow on a report line that it cannot read and on
a report that lists no gate; the second was tried with an empty report.

Tried on run 27's routed database (``5_2_route.odb``, before the timing
ECO), on 6 threads beside other runs::

    [INFO FLW-0996] Antennas (test, after 0 rounds): 0 nets over the rule, 68 gates within 10% of it.
    [INFO FLW-0997] Antenna round 1 (test): repair_antennas diodes on 0 nets, 68 diodes at gates within the margin.
    [INFO FLW-0996] Antennas (test, after 1 rounds): 2 nets over the rule, 2 gates within 10% of it.
    [INFO FLW-0997] Antenna round 2 (test): repair_antennas diodes on 2 nets, 0 diodes at gates within the margin.
    [INFO FLW-0996] Antennas (test, after 2 rounds): 0 nets over the rule, 0 gates within 10% of it.
    TEST: 2 rounds in 1482 s, drvs 0, routed 1

Routing the 68 nets again broke the rule on 2 other nets, which the next
round's ``repair_antennas`` mended. Each round costs one detailed route.

The stricter probe deck (the kit's antenna deck changed so that a diode
that joins the net only above the judged metal is not counted) was run on run 27's base GDS for the
first time in this session. It marks 3 gates, each with two gate shapes,
from Metal3 up: cumulative ratios of 200.53 (at 1919.7, 459.4), 200.45
(117.8, 1157.4) and 200.44 (467.2, 111.7) against 200. OpenROAD's check
read the three highest values of run 27 at 199.57, 199.50 and 199.49, so
these are most likely the same gates, seen about 0.5% higher by the deck;
the match by location was not made. The kit's own deck passes them.

The ECO revision sized on its routed wires
------------------------------------------

The ECO layout of run 27 found no setup violation on placement estimates
and sized nothing; once routed and extracted its patch read -0.307 ns
against the flow constraints (which close the hold-decision paths at 7.2
ns), and sign-off read -0.0069 ns. Commit e3ab6c8 times the routed patch
again on its own extraction, and every logic cell of a path under 0.05
ns at slow, new or not, may be resized or swap pins; flops, macros, the
clock tree and all other cells are held, and nothing is added. Changed
cells are legalized with the rest held, their nets are routed again, and
the antenna rounds follow.

Tried with ``make eco-layout`` on a copy of run 27's build folder (the
base database and the ECO netlist of run 27)::

    [INFO FLW-0824] Routed patch at slow before sizing: setup WNS -0.307 ns, hold WNS 0.261 ns.
    [INFO FLW-0825] 57 logic cells on paths under the setup margin of 0.05 ns may be sized.
    [INFO FLW-0826] 7 cells changed by sizing on the routed wires, 4 of them resized.
    [INFO FLW-0818] 43 cells added, 2 moved, 4 resized, 43 removed, 75 antenna diodes added, 19 nets rerouted.
    [INFO FLW-0822] After the ECO at slow: setup WNS 0.002 ns, TNS 0.000 ns, hold WNS 0.261 ns, TNS 0.000 ns.

``signoff run signoff/sgm_engine_eco.toml --only
slack,frozen,goals,antenna,routing,placement,electrical,parasitics`` on
that layout passed slack (setup +0.0687 ns at slow, hold +0.0525 ns at
fast), frozen (43 cells added, 2 moved), antenna, routing, placement,
electrical and parasitics. Goals failed there only because a partial run
measures no bench figures. The 75 diodes are many because run 27's base
carried 78 gates within the margin; on a base built with the new
procedure they should be few. The sizing also reaches paths of the base
that lie under 0.05 ns, such as the lane carries, which is why the ECO
revision's worst setup rose above the base's.

Run 28: the release run
-----------------------

Run 28 is ``make signoff SIGNOFF_ARGS=--record`` on 8 threads from an
empty build folder in a fresh clone of e3ab6c8, with no change during the
run. Synthesis to the global route equals run 27 figure for figure
(global route -0.090 ns, TNS -0.123 ns). The detailed-route stage's
antenna rounds::

    [INFO FLW-0996] Antennas (route, after 0 rounds): 494 nets over the rule, 610 gates within 10% of it.
    [INFO FLW-0997] Antenna round 1 (route): repair_antennas diodes on 494 nets, 72 diodes at gates within the margin.
    [INFO FLW-0996] Antennas (route, after 1 rounds): 28 nets over the rule, 33 gates within 10% of it.
    [INFO FLW-0996] Antennas (route, after 2 rounds): 2 nets over the rule, 2 gates within 10% of it.
    [INFO FLW-0996] Antennas (route, after 5 rounds): 1 nets over the rule, 1 gates within 10% of it.
    [WARNING FLW-0998] 1 antenna violations left after 5 rounds (route).

One net, ``u_memory_vertical.u_pair[0].word[43]`` at ``_091481_/A0``
(an ``sg13g2_mux2_1`` 480 um from its driver), stayed over the rule from
round 3 to 5 at 264 of 200 on Metal2: ``repair_antennas`` gave it a diode
in each round, four in all beside the gate, and the router joined each
through Metal3, so the Metal2 wire at the gate kept its ratio. The
procedure skips a net that ``repair_antennas`` served in the same round,
so it never routed this one again. The timing ECO's first round, which
routes again what it changed, cleared it with the rest (19 nets over the
rule and 25 gates within 10% before, none after two rounds), and the
final databases carry no violation and no gate within 10%. A change that
no longer skips a net left over the rule by the last round was tried on
run 28's routed database (three rounds to none); it is not in the release
commit, since it would change a layout input of run 28.

The timing ECO::

    [INFO FLW-0971] Before the ECO at slow: setup WNS -0.117 ns, TNS -0.731 ns, hold WNS -0.063 ns, TNS -0.125 ns.
    [INFO FLW-0971] Before the ECO at fast: setup WNS 2.684 ns, TNS 0.000 ns, hold WNS -0.157 ns, TNS -0.856 ns.
    [INFO FLW-0971] After ECO round 1 at slow: setup WNS -0.607 ns, TNS -5.793 ns, hold WNS 0.252 ns, TNS 0.000 ns.
    [INFO FLW-0971] After ECO round 2 at slow: setup WNS 0.042 ns, TNS 0.000 ns, hold WNS 0.267 ns, TNS 0.000 ns.
    [INFO FLW-0971] After ECO round 2 at fast: setup WNS 2.570 ns, TNS 0.000 ns, hold WNS 0.050 ns, TNS 0.000 ns.

Setup before the ECO (-0.117 ns) is 0.015 ns worse than run 27's and
0.023 ns worse than release 1.2's -0.094 ns aim; the diodes of the margin
add load. Round 1 again left the upper-left queue clock-gate enables
(``u_memory_upper_left.u_gate_queue.u_cell_clone72`` and its neighbours)
at -0.607 ns, as in run 27 (-0.423 ns), and round 2 closed them by sizing.
Why round 1 leaves these enables so far behind was not analysed.

The ECO layout::

    [INFO FLW-0824] Routed patch at slow before sizing: setup WNS -0.343 ns, hold WNS 0.267 ns.
    [INFO FLW-0826] 6 cells changed by sizing on the routed wires, 4 of them resized.
    [INFO FLW-0818] 43 cells added, 2 moved, 4 resized, 43 removed, 5 antenna diodes added, 18 nets rerouted.
    [INFO FLW-0822] After the ECO at slow: setup WNS 0.061 ns, TNS 0.000 ns, hold WNS 0.267 ns, TNS 0.000 ns.

Sign-off::

    SIGNOFF PASS sgm_engine_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS sgm_engine: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

==========================================  ============  ============  ============
figure                                      run 22 base   run 28 base   run 28 ECO
==========================================  ============  ============  ============
setup at slow                               +0.0541 ns    +0.0425 ns    +0.0660 ns
hold at fast                                +0.0660 ns    +0.0562 ns    +0.0560 ns
power, functional (typical)                 206.2 mW      208.0 mW      208.0 mW
power, scan shift (typical, own)            50.5 mW       50.9 mW       50.9 mW
cell area                                   1.449 mm2     1.452 mm2     1.452 mm2
cells in the synthesized netlist            93,741        99,934        100,046
clock insertion delay (own, slow)           2.603 ns      2.561 ns      not read
hold-decision margin (own)                  0.5052 ns     0.3766 ns     not required
cells added or moved by the ECO             41            n/a           45 (43 added, 2 moved)
utilization (floorplan check)               53.85%        53.82%        not read
channel mouths                              58 to 59%     58 to 59%     not read
==========================================  ============  ============  ============

Figures of runs/signoff.csv and of the project's own checks in run 28's
log. The own checks passed on the base (floorplan, clock latency,
four-state, scan shift of all 8 chains, ECO margin, shift power and the
antenna ratio margin: ``168778 gates on 81334 nets read; 0 values within
10% of their rule``) and on the ECO revision (four-state, scan shift,
shift power, antenna ratio margin with no value within 10%). The setup and hold margins stay
below release 1.2's: setup because the timing ECO stops once setup is at
least half of its 0.05 ns margin, hold because the PDK's Liberty reads the
loads at fast about 10% lighter. The hold-decision margin fell from 0.4010
to 0.3766 ns and keeps the 0.3 ns that the requirements ask for.

Record check, views and the strict probe
----------------------------------------

A plain ``make signoff`` of the release commit fc6d168 in run 28's folder
rebuilt no layout stage (by stamps) and gave ``SIGNOFF PASS sgm_engine: 29
passed`` and ``SIGNOFF PASS sgm_engine_eco: 30 passed``, each with the
record check (17 and 18 figures within 2% of runs/signoff.csv). Its
static drop is 0.20% on VDD and 0.15% on VSS for both revisions, and the
ECO revision's functional power 208.0 mW with 65.6 mW in the clock tree.

``make views`` and ``make -o eco views-eco`` of fc6d168 built both
revisions' views on run 28's databases beside the plain sign-off; each
hand-off GDS is byte-equal to its revision's final GDS. The stricter probe
deck ran on run 28's base GDS through all its rules (the same 33 steps as
on run 27's) and marked nothing, where it had marked 3 gates on run 27's.

Not done in this job
--------------------

- CI on the commits after e3ab6c8, which change runs/signoff.csv and
  documents only.
