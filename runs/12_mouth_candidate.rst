Channel mouths: the candidate without the channel clock buffer
==============================================================

Run 14 (run record "Channel mouths: one entry for each signal") brought
every mouth to 57 to 58% at global route. Its variant without the channel
clock buffers kept the tree's depth, but the end of its global-route stage
read -0.235 ns of setup and -0.114 ns of hold, against run 13's -0.050 and
+0.013 ns. This record traces that loss and runs the candidate, branch
``mouth-fix``, through the whole flow (run 15).

Trace of the loss at global route
---------------------------------

The trace was read on the variant's database at the end of global route,
at 4 threads, with run 14's control (only the tie fix) beside it. The
scripts were scratch scripts outside the repository and are not committed.

=================================  ==================  ==================
figure                             variant             control
=================================  ==================  ==================
placement estimate, setup / hold   +0.038 / +0.094 ns  not read
end of the stage (in the flow)     -0.235 / -0.114 ns  -0.046 ns / not kept
fresh global route of that odb     -0.088 / -0.111 ns  -0.071 / -0.025 ns
=================================  ==================  ==================

- Hold. The worst hold endpoints are ``A_DIN[48]`` of the vertical path's
  pair 1, banks 0 and 1. The macros' clock arrives late through
  ``clkbuf_6_63__f_clk`` (x about 1,434 um). Its net feeds leaf buffers in
  two channels and one outside, 0.306 pF of wire, and reaches
  ``clkbuf_leaf_196`` inside the second channel with 0.168 ns of wire delay
  at fast; five delay buffers follow to ``A_CLK``. The control has the same
  topology with 0.277 pF and 0.084 ns. The late capture clock, not the data
  wires, takes the hold margin.
- Setup. Between the end of the stage and a fresh global route of the same
  database lie 0.15 ns. The incremental global route after repair, and the
  37 repair buffers that the fence script moves into their channels after
  repair (up to 28.7 um), take it. In the control the fresh route was the
  worse one (-0.071 against -0.046 ns), so a fresh global route at the end
  of the stage is not a fix.

The timing ECO stage of run 13 brought setup from -0.455 ns after detailed
route to +0.015 ns, and hold from -0.028 to +0.072 ns, on wires extracted as
sign-off extracts them. Whether it can do the same from the variant's
figures can only be judged by a whole run.

The candidate
-------------

Branch ``mouth-fix`` (commit dc634aa, on commit 722eba1) takes from the
trial: a scan-enable buffer for each channel fence, fed once from
``scan_en``, that drives every scan flop and gate copy of its fence; the
ties of the macros' ``A_BIST_CLK`` pins inside their fence; a buffer in the
column that also feeds cells outside moved west; the channel loads of a
signal that entered twice put behind one channel buffer. It leaves out the
channel clock buffer of the tree stage.

Run 15
------

Run 15 is ``make signoff SIGNOFF_ARGS=--record`` on 8 threads from an
empty build folder, in a worktree of branch ``mouth-fix`` (commit dc634aa),
with the same RTL as runs 11 to 13. The floorplan check was run on its
databases as each stage ended, and the flow's timing script
(``make timing-route``: sign-off functional constraints, slow corner, hold
at fast) on its global-route database. Detailed route took 90 minutes and
the timing ECO stage 65.

The mouths, by the floorplan check (nets through the mouth against its
Metal3 and Metal5 tracks, limit 60%):

========================  ==========  ===========  ===========  ==========
mouth                     run 13      run 15,      run 15,      run 15,
                          final       placement    global       final
                                                   route
========================  ==========  ===========  ===========  ==========
vertical 0/1              within      58%          58%          58%
vertical 2/3              60%         58%          59%          59%
upper-left 0/1            64%         57%          58%          60%
upper-left 2/3            61%         57%          58%          59%
minima                    67%         57%          59%          61% (80)
upper-right 0/1           61%         57%          58%          59%
upper-right 2/3           within      57%          57%          58%
========================  ==========  ===========  ===========  ==========

Six mouths are within the limit on the final database. The minima mouth
has 80 nets through 132 tracks, one over the 79 that 60% allows: 76
signals, the clock on 4 tree nets, and one queue bit
(``u_memory_minima.queue_column[0][69]``) buffered on both sides of the
mouth by the timing ECO stage's repair. At global route it had 78 nets
(59%). The clock is the rest of the cause: without the channel clock
buffer, the tree builder still clusters channel sinks with sinks outside,
so the clock enters each channel on 2 to 4 nets.

Timing through the stages (flow figures are under the flow constraints,
whose decision flops close at 7.2 ns and whose scan-enable paths are
timed):

================================  ==================  ==================
figure                            run 13              run 15
================================  ==================  ==================
after the tree (flow)             -0.009 ns           -0.132 ns
after global-route repair (flow)  -0.045 ns           -0.047 ns
end of global route (flow)        -0.050 / +0.013 ns  -0.193 / -0.105 ns
end of global route (sign-off     not read            -0.039 / -0.105 ns
constraints)
global route overflow             0                   0
detailed route violations         0                   0
before the timing ECO             -0.455 / -0.028 ns  -0.569 / -0.086 ns
after ECO round 1                 +0.015 / +0.072 ns  -0.080 / +0.039 ns
after ECO round 2                 +0.015 ns           0.000 / +0.039 ns
================================  ==================  ==================

Before the timing ECO, setup is at slow and hold at fast, on wires
extracted as sign-off extracts them. The hold misses at global route are
the ``A_DIN`` pins of the vertical path's pair 1 traced above; after the
timing ECO's first round no hold endpoint missed at fast (+0.039 ns). Its
worst setup endpoint after the first round was the enable of a gate copy
of the upper-left queue, and the second round sized two cells.

Sign-off
--------

The base's whole ``signoff run`` on run 15's final database::

    SIGNOFF PASS sgm_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup at slow is +0.0001 ns and hold at fast +0.039 ns under the sign-off
constraints (runs/signoff.csv of the run: 0.000127 and 0.039423 ns), against
+0.032 and +0.074 ns in runs 12 and 13. The project's own checks on the
same database: floorplan check with the minima mouth pending as above,
clock insertion delay 2.602 ns (limit 3.0), four-state check and the eight
scan chains pass, and the hold-decision margin is 0.4481 ns (at least
0.3).

The worst setup path, from the sign-off report at slow (excerpt)::

    Startpoint: u_lane[2].u_bypass.u_transfer.vertical_delay[0][340]$_DFF_P_
    Endpoint: u_lane[2].u_datapath.u_aggregator_vertical.partial_stage3[11]$_DFF_P_
       6   91.1149  0.5809  0.7187  2.9978 ^ ...vertical_delay[0][340]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
       1   53.5554  0.8286  0.6909  8.7196 ^ _103432_/Y (sg13g2_o21ai_1)
       1   24.9185  0.0752  0.3517  9.0713 ^ place22035/X (sg13g2_buf_8)
                                    9.0741   data required time
                                    0.0001   slack (MET)

The same endpoint was the worst at global route. The timing ECO repairs
setup to a margin of zero, and stopped there; an ``sg13g2_o21ai_1`` that
drives 53.6 fF with a 0.83 ns slew is left on the path. The margin is
thinner than on main, and is listed with the candidate.

The ECO revision was built from that database by ``make eco``: 41 cells
added, 0 moved, 40 removed, 3 antenna diodes, 17 nets rerouted, and no
routing or antenna violation after one round of repair, as in run 13. Under
the flow constraints four endpoints read down to -0.085 ns after it, all
of them decision flops (``u_scheduler.g_decision[0].ready`` and three
more), which those constraints close at 7.2 ns and sign-off at 7.5 ns. Its
sign-off had not ended when this record was written. The candidate is not merged: the
minima mouth is still over, the setup margin fell from +0.032 to
+0.0001 ns, and the ECO revision is not signed off on it. Main keeps the
flow of runs 12 and 13, whose figures the README gives. The next step is the clock's entry into the minima channel, the one
mouth left over: a clock entry of its own for that channel alone, judged at
the tree and global route against the 0.19 ns that run 14 lost when every
channel had one.

Run 16 (run record "Channel mouths: the timing ECO's new cells in their
channels") traced the minima mouth's last net to the timing ECO stage's
legalization rather than to the clock, fixed that stage, and brought every
mouth within 60% with both revisions signed off; the branch is merged with
it.
