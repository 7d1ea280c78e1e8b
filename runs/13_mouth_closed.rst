Channel mouths: the timing ECO's new cells in their channels
============================================================

Run 15 (run record "Channel mouths: the candidate without the channel
clock buffer") left the minima mouth at 61% of its tracks on the final
database, one net over the 79 that 60% allows, and the worst setup path at
+0.0001 ns. This record finds the cause of both in the timing ECO stage,
fixes that stage, and runs it again on run 15's routed database (run 16).

Cause
-----

The net ``u_memory_minima.queue_column[0][69]`` joins two registers of the
minima channel: the scan input of ``queue_column[0][70]`` and a gate inside
the same channel. In run 15's final database the timing ECO's hold delay
cell on the scan path, ``hold29545``, stood at (1657.4, 487.6) um, inside
the upper-right pair 0/1 channel, 130 um south of both registers. The
stage lifts the channel fences for its repairs and routes, and the
legalization of each round placed new cells on any free site, so the net
left the minima mouth, entered the pair channel's mouth, and came back:
two crossings at each of the two mouths. Two more delay cells,
``hold29521`` and ``hold29464``, fed from the read-column registers west of
the column for loads in the upper-left pair 2/3 channel, stood in the
upper-left pair 0/1 channel, and gave run 15's double crossings of
``read_column_staged[5]`` and ``[0]`` at the two upper-left mouths.

The setup margin of zero was the stage's own target: ``repair_timing``
repaired to a slack of zero on the extracted wires, and the first round
then lost 0.08 ns to its own reroute, which the second round sized back to
exactly zero.

Fix
---

Commit 3926412 changes only ``flow/route_eco.tcl``, the input of the
timing ECO stage:

- The channel fences come back for each round's legalization, with the
  held cells still locked, and are lifted again for the route.
- The new cells near the macro column follow the fence script's rules,
  whose procedures the stage reads from ``flow/fences.tcl``: a buffer or
  delay cell in the column joins a channel when its driver and loads there
  are in that channel only, a repeater on a channel register's output
  joins that channel, a buffer or delay cell up to 100 um west of the
  column joins a channel when its driver and every load are in it, and any
  other new cell in the column moves west of it.
- Setup is repaired to a margin of 0.05 ns, and a round follows while the
  worst setup slack at slow is under 0.025 ns.

The stage stops with FLW-0986 when the fence script lacks one of the
procedures that it reads; a copy of the fence script with ``dummy_load``
renamed was seen to stop it so.

Before the run, a scratch script (not committed) took run 15's ECO cells
off their fences and legalized them again under the new rules on run 15's
routed database: of 156 new cells near the column, 63 joined a fence, and
only the three cells above moved more than 20 um, each into the channel
that it serves.

Run 16
------

Run 16 is ``make signoff SIGNOFF_ARGS=--record`` on 8 threads in a copy of
run 15's build folder, on branch ``mouth-fix`` at commit 3926412. The
stage stamps kept synthesis to detailed route, whose inputs have the same
content as in run 15, and the timing ECO, fill, final report, GDS, the ECO
revision and both sign-offs were redone. The timing ECO stage took 63
minutes.

Timing ECO (setup at slow, hold at fast, on wires extracted as sign-off
extracts them):

================================  ==================  ==================
figure                            run 15              run 16
================================  ==================  ==================
before the timing ECO             -0.569 / -0.086 ns  -0.569 / -0.086 ns
round 1: cells added or resized   370                 373
round 1: new cells near the       not placed by rule  129, 48 joined a
column                                                fence, none moved
                                                      west
after ECO round 1                 -0.080 / +0.039 ns  -0.097 / +0.039 ns
round 2: cells sized              2                   3
after ECO round 2                 0.000 / +0.039 ns   +0.047 / +0.039 ns
================================  ==================  ==================

The mouths on the final database, by the floorplan check (nets through
the mouth against its Metal3 and Metal5 tracks, limit 60%):

========================  ===============  ===============
mouth                     run 15 final     run 16 final
========================  ===============  ===============
vertical 0/1              58% (157)        58% (157)
vertical 2/3              59% (159)        59% (159)
upper-left 0/1            60% (161)        58% (156)
upper-left 2/3            59% (159)        58% (157)
minima                    61% (80)         59% (78)
upper-right 0/1           59% (158)        58% (156)
upper-right 2/3           58% (157)        58% (156)
========================  ===============  ===============

Every mouth is within 60%, and the floorplan check passes with nothing
pending. The signals that still cross a mouth more than once are the
clock (2 to 4 tree nets a channel) and two data bits
(``u_memory_vertical.u_pair[1].due_data[0]`` and
``u_memory_upper_right.u_pair[1].due_data[28]``).

Sign-off of the base
--------------------

The base's whole ``signoff run`` on run 16's final database::

    SIGNOFF PASS sgm_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup at slow is +0.047 ns (runs/signoff.csv: 0.047263) and hold at fast
+0.039 ns (0.038893), against +0.0001 and +0.039 ns in run 15 and +0.032
and +0.074 ns in runs 12 and 13. The project's own checks on the same
database pass: floorplan check (every mouth within 60%), clock insertion
delay 2.604 ns (limit 3.0), four-state check, the eight scan chains, the
hold-decision margin 0.4396 ns (at least 0.3), and shift power 63.7 mW at
typical.

The worst setup path, from the sign-off report at slow (excerpt)::

    Endpoint: u_lane[1].u_datapath.u_aggregator_vertical.partial_stage3[0]$_DFF_P_
       7   47.5080    0.0608    0.1988    8.1322 ^ rebuffer29206/X (sg13g2_buf_8)
       4   24.9869    0.1674    0.2247    8.3568 ^ place22011/X (sg13g2_buf_1)
       1    3.3482    0.0768    0.1181    8.4750 v _117327_/Y (sg13g2_nand2_1)
       1   45.1365    0.7056    0.3108    8.7857 ^ _117328_/Y (sg13g2_o21ai_1)
                                        8.8390   data required time
                                        0.0473   slack (MET)

The worst hold path, from the sign-off report at fast (excerpt)::

    Endpoint: u_memory_vertical.u_pair[0].u_bank[1].u_sram.u_macro
     1    3.7840    0.0247    0.2348    1.3635 ^ hold29457/X (sg13g2_dlygate4sd3_1)
                   0.0523    0.0036    1.6377 ^ ...u_sram.u_macro/A_DIN[43]
     5  339.3339    0.0213    0.0576    0.6642 ^ clkbuf_6_63__f_clk/X (sg13g2_buf_16)
     4   45.4910    0.0294    0.2868    0.9510 ^ clkbuf_leaf_192_clk/X (sg13g2_buf_16)
                   0.0176    0.0017    1.1926 ^ ...u_sram.u_macro/A_CLK
                             0.3734    1.5988   library hold time
                                       0.0389   slack (MET)

As in run 15, the macro's clock arrives late through
``clkbuf_6_63__f_clk``, whose net carries 0.339 pF, and the macro's hold
time of 0.373 ns at fast takes the rest. The first round's hold repair
(margin 0.1 ns) reached +0.100 ns by its own estimate, and its reroute
left +0.039 ns on the extracted wires; a later round repairs hold only
when an endpoint misses.

The ECO revision
----------------

``make eco`` built the ECO revision from that database: 41 cells added, 0
moved, 40 removed, 3 antenna diodes, 17 nets rerouted, and no routing or
antenna violation after one round of repair, as in runs 13 and 15. Its
whole ``signoff run``::

    SIGNOFF PASS sgm_engine_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Setup at slow is +0.047 ns (0.047028) on the same endpoint as the base, and
hold at fast +0.039 ns (0.038683). The project's own checks on its final
database pass as on the base's, every mouth within 60% included.

Both revisions, with the figures that the README gives:

========================================  =================  =================
figure (sign-off unless named)            base               ECO revision
========================================  =================  =================
verdict                                   SIGNOFF PASS (29)  SIGNOFF PASS (30)
setup at slow                             +0.047 ns          +0.047 ns
hold at fast                              +0.039 ns          +0.039 ns
port skew                                 0.131 ns           0.131 ns
clock pin slew at typical                 40.7 ps            40.7 ps
clock insertion delay (own check)         2.604 ns           2.604 ns
power, functional mode, typical           272.8 mW (130.9    272.8 mW (130.9
                                          in the tree)       in the tree)
power, shift mode (own check)             63.7 mW (26.2 in   63.7 mW (26.2 in
                                          the tree)          the tree)
static IR drop, VDD / VSS                 0.224% / 0.155%    0.224% / 0.155%
utilization (floorplan check)             53.89%             53.89%
hold-decision margin (own check)          0.4396 ns          not required
cells added / moved by the ECO            not applicable     41 / 0
========================================  =================  =================

``make views`` and ``make views-eco`` built both revisions' hand-off views
from run 16's final databases (``cost_ready`` from ``clk``: 1.33 ns in the
fast view against 3.13 ns in the slow view, smallest load).

Result
------

Branch ``mouth-fix`` is merged into main with this record. Every mouth is
within 60% on both revisions' final databases, both revisions are signed
off, and the worst setup slack rose from main's +0.032 ns to +0.047 ns.
Hold at fast fell from main's +0.074 ns to +0.039 ns, on the macro input
traced above.

Probes on run 16
----------------

Two probes were run on run 16's databases with scratch commands outside the
repository; neither changes a figure above.

- Antennas under a stricter deck. The kit's antenna deck, changed so that
  a diffusion (a diode or a driver) protects a gate only where the layers
  up to the one being judged join it, and not through a higher metal, was
  run on the base's final GDS in KLayout (809 s).
  It marks 8 gate shapes on 3 nets, with cumulative ratios of 200.4 to
  203.7 against the limit of 200: four gate shapes inside the upper-left
  path's pair 0 macros (203.7), and two nets in the lanes (200.4 and
  200.6, on Metal4 and Metal3). The kit's deck in sign-off passes them.
- Clock buffer sizes. The tree stage run again on run 16's placed database
  with ``CTS_BUF_LIST`` set to ``sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16``
  (4 threads) built the same tree: 5,022 of its 5,167 clock buffers are
  ``sg13g2_buf_16`` (5,025 of 5,170 in run 15), 0.229 mm2 in both, and
  setup after the tree read -0.132 ns in both. Two more trials on the same
  database replaced the tree builder's arguments (``CTS_ARGS``, the flow's
  own flags repeated):

  ======================================  ============  =========  ========
  tree builder's buffers                  clock         of them    setup
                                          buffers       buf_16     after the
                                          (area)                   tree
  ======================================  ============  =========  ========
  as in run 15 (flow's default)           0.230 mm2     5,025      -0.132 ns
  buffer list buf_4, buf_8, buf_16        0.229 mm2     5,022      -0.132 ns
  leaf buffer ``sg13g2_buf_4``            0.214 mm2     4,528      -0.096 ns
  leaf buffer buf_4, tree buffer buf_8,   0.212 mm2     4,406      -0.530 ns
  root buffer buf_16
  ======================================  ============  =========  ========

  The root buffer of each gate copy's net stays an ``sg13g2_buf_16`` in
  every trial. The leaf-buffer trial is the one worth a whole run; it was
  not judged beyond the tree stage, and the flow is unchanged.

Run 17
------

Run 17 is ``make signoff SIGNOFF_ARGS=--record`` on 8 threads from an empty
build folder, in a fresh clone of commit 941afef (main with branch
``mouth-fix`` merged). Its synthesized netlist, its databases up to the
clock tree and its detailed-routed database are byte-identical to run
15's; its global-route database differs from run 15's by 12 bytes while its
log gives the same figures. After its timing ECO stage (same figures as
run 16: -0.097 ns of setup after round 1, +0.047 ns after round 2, hold
+0.039 ns at fast) its final netlist and DEF are byte-identical to run
16's, and its final SPEF differs only in its date line.

The run was stopped once, at the end of a session, while the final report
stage extracted the filled database. ``make signoff SIGNOFF_ARGS=--record``
was run again in the same clone and build folder; the stage stamps kept every
finished stage, and the run went on from the final report. The ECO
revision's final netlist, DEF and database are byte-identical to run 16's;
the base GDS differs from run 16's only in the date in its header (byte 16
on), which the merge writes.

Both sign-off runs passed, with the figures of run 16 in every column of
runs/signoff.csv, which the run rewrote unchanged::

    SIGNOFF PASS sgm_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS sgm_engine_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The project's own checks passed on both final databases: the floorplan
check (every mouth at 58 or 59%), clock insertion delay 2.604 ns, the
four-state check, the scan shift simulation of all 8 chains, the ECO margin
(0.4396 ns on the hold decision, 1.9368 ns from ``sum_credit[0]`` to
``cost_ready``) and shift power (63.7 mW at typical, 26.2 mW in the clock
tree).
