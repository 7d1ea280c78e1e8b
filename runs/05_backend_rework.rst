Global placement, clock tree and global route of the pair-capture RTL
=====================================================================

Run 5 (the flow of commit 911b192 on RTL 9f5c6cf) diverged in global
placement::

    [WARNING GPL-0323] Divergence detected, reverting to snapshot

It reverted to round 242 at an overflow of 0.193, with the channel regions
never below 0.16. 4,534 cells were left over the macros and 1,060 in the
channels, the fence script moved 5,036 cells to one line west of the column,
and legalization took about 50 minutes. The placed slack was -16.7 ns.

Trimming the fences to the channel rows still diverged (GPL-0307). Fixing the
channel cells at the floorplan stopped the macro placer (MPL-0050), and fixing
them inside their regions stopped global placement at its first round
(GPL-0304). What worked, in a trial build under build/backend (commit
60e5f59 holds the scripts):

- The floorplan places every channel cell (capture, pair select, macro ties)
  beside the macro pins it serves.
- Global placement runs with the fences lifted, those cells fixed and soft
  blockages over the channels. The fences come back before the chains are
  stitched.
- A buffer joins a fence only if it serves that one channel, and a net that
  reaches both channels of a path gets a buffer in each channel.

Global placement then converged at round 1651 with 89 cells left in the column.

====================  ========  ==============  ============
mouth (north first)   run 5     trial, placed   trial, tree
====================  ========  ==============  ============
vertical 0/1          59%       60%             59%
vertical 2/3          130%      83%             75%
upper-left 0/1        106%      59%             59%
upper-left 2/3        241%      83%             84%
minima                85%       57%             55%
upper-right 0/1       123%      63%             61%
upper-right 2/3       68%       71%             72%
====================  ========  ==============  ============

About 155 nets (57%) is the floor of a pair channel: the captured word, the
write data, two addresses and the controls. In vertical 2/3 about 45 nets come
on top: hold-padding delay cells on the addresses, slew buffers and write-data
nets that repair split. A write-data and address staging register inside each
pair channel would keep these inside the fence. That is an RTL change and is
not made yet.

Clock tree (trial build): clusters of 8 sinks, a buffer every 250 um, clock
nets on Metal4 and Metal5. With the platform's estimate and a buffer every
100 um the latest sink was at 3.47 ns. After the tree, with the SDC read again
and repair, the flow read +0.003 ns of setup and +0.100 ns of hold, with 566
hold buffers. ``scripts/clock_latency.tcl`` on that database::

    clk sinks: 11362, of them 13 macro clock pins
    latest arrival:   2.457 ns at u_memory_upper_left.u_pair[1].word[1]$_DFF_P_/CLK
    earliest arrival: 1.583 ns at u_memory_upper_right.queue_data[0][198]$_DFF_P_/CLK
    macro clock pins: 1.841 to 2.407 ns
    CLOCK LATENCY PASS: 2.457 ns is within the limit of 3.000 ns

These are placement estimates. With the tree's balanced macro arrival the read
capture keeps 0.76 ns of setup slack and the macro selects from the hold
decision 1.06 ns (A_MEN), so the macros were left at the tree's arrival. The
clock gates sit near 0.75 ns against 2.1 to 2.5 ns at their registers, which
takes about 1.4 ns from every gate-enable path.

Global route (trial build) has not finished without overflow:

- Attempts 1 to 4, adjustments of 0.65, 0.5, 0.15 and 0.15 on Metal2 to
  Metal5: 2,940 to 3,801 congestion markers by round 10, over the macros and
  at the mouths.
- Attempt 5, with 0.25 on Metal3 and 0.05 on Metal5: 269 markers by round 15.
- Attempt 6, with 0.15 on Metal3 and none on Metal5: 26 overflows at the end
  and GRT-0116.
- Attempt 7, with 0.10 on Metal4 and 60 rounds: stopped at round 37 when the
  session's runs ended.

The remaining hot spots sit at the mouths, where the split buffers were stacked
at the mouth edge. The split buffers now go beside the pins they drive, which
has only passed a load-and-legalize trial. Detailed route, fill, GDS and the
whole sign-off run have not been made.
