Channel mouths: one entry for each signal
=========================================

Run 12's final database reads 60 to 67% of the tracks at five channel
mouths, against the specification's 60%. Counted by the signal ahead of its
buffers, every mouth carries 157 to 162 signals (76 at the minima), which is
within the limit. The floorplan check now names what crosses more than once
(commit b0f0324)::

    PENDING mouth upper_left,0/upper_left,1: 172 nets through 270 Metal3 and Metal5 tracks, 64% (limit 60%), 868 cells inside; 162 signals, 8 of them crossing more than once (scan_en 3, clk 3, u_memory_upper_left.u_pair\[1\].read_column_staged\[4\] 2, ...), 2 from tie cells outside
    PENDING mouth minima: 88 nets through 132 Metal3 and Metal5 tracks, 67% (limit 60%), 374 cells inside; 76 signals, 3 of them crossing more than once (scan_en 8, clk 5, _063323_ 2), 1 from tie cells outside

The causes, on the trial's databases:

- The macros' ``A_BIST_CLK`` pins are typed as clock pins in the database,
  and the fence script took only signal pins, so their tie cells stayed
  outside the channel.
- The scan enable reaches the channel flops through the block's one
  enable tree, which repair builds by location. Some of its buffers in the
  column also fed flops outside.
- The tree builder clustered channel sinks with logic west of the column,
  so 3 to 5 tree nets entered each channel.
- Repair brought a few signals in on two nets, ahead of and behind a buffer
  in front of the mouth.

Trial (run 14)
--------------

Branch ``mouth-trial`` (commit 21f4d1f) gives each fence its own
scan-enable buffer and clock buffer at its mouth, lets the ties of its
macro pins join it, puts the channel loads of a signal that enters twice
behind one channel buffer, and moves a column buffer that also feeds cells
outside west of the column. It was run from the floorplan to global route
on run 13's synthesized netlist, on 4 threads beside run 13, with A/B runs
of the tree stage on the same placement.

========================  ==================  =====================  ======================
figure                    run 13              run 14, every part     run 14 without the
                                                                     channel clock buffers
========================  ==================  =====================  ======================
mouths at placement       59 to 61%           57 to 58%              57 to 58%
mouths after the tree     60 to 67%           57 to 58%              not counted
mouths at global route    60 to 67%           57 to 58%              57 to 59%
setup after the tree      -0.009 ns           -0.183 ns              -0.132 ns
setup after GRT repair    -0.045 ns           -0.238 ns              -0.047 ns
end of global route       -0.050 ns, hold     GRT-0116 [#]_          -0.235 ns, hold
                          +0.013 ns                                  -0.114 ns
clock buffers             5,123               5,262                  not counted
========================  ==================  =====================  ======================

.. [#] The incremental global route after repair stopped with
   ``[ERROR GRT-0116] Global routing finished with congestion``. Rerun with
   congestion allowed, the stage ended at -0.255 ns, and a fresh global
   route of that database had no overflow.

The channel clock buffer makes the tree three buffer levels deeper in the
channels, and the builder then balanced the rest with more delay buffers
(207 to 225 against 122 to 141). Clock latency rose from 1.75 to 2.22 ns to
1.86 to 2.42 ns, and the worst path (a lane 2 ``partial_stage3`` register)
lost about 0.25 ns to skew. Without the clock part, setup after repair
equals run 13's, but the end of the stage lost 0.19 ns of setup and hold
fell to -0.114 ns once the hold buffers had moved into the fences. That
loss was not traced.

Run 13's control with only the tie fix kept the mouths at 59 to 64% at
global route, so the scan-enable and clock parts carry most of the gain.

Not run: detailed route, sign-off, scan shift simulation and CI on the
trial. The branch is not merged, and the mouths stay on the pending list.
The next step is a clock entry that keeps the channel's sinks at their
present depth (a regrouping of the built tree's leaves) and a trace of the
hold loss at the end of global route.
