Trial synthesis: lane count
===========================

The full RTL was synthesized at ``LANES`` = 4 and at ``LANES`` = 5 with Yosys
(``read_slang``, ``synth -flatten``, ``dfflibmap`` and ``abc -D 7500`` on the
slow 1.08 V, 125 C Liberty), before scan and before the flow's buffering. The
five-lane netlist was elaborated with ``read_slang -G LANES=5`` from the same
files.

=========  =======  =======  ===========  ===========================
LANES      cells    flops    clock gates  cell area without macros
=========  =======  =======  ===========  ===========================
4          43,332   11,311   36           0.876 mm2
5          53,119   13,395   45           1.053 mm2
=========  =======  =======  ===========  ===========================

Four lanes come nearer the specification's estimate of about 31,000 cells,
so ``LANES`` stays at 4. Both counts are well above the estimate. The flops
explain most of it: the nine-stage write-back queue (2,025 flops), the
lane-to-lane delay lines (about 3,000), the read capture beside the macros
(768) and the u values carried into stage 4. The locked planned size for the
size check is 62,000 cells, which is twice the specification's estimate.

The five-lane run checks only elaboration and size. At five lanes the last
lane is 32 beats behind lane 0, so the write-back shift that the schedule model
accepts would change, and that variant was not simulated.
