Pair staging and a clean run to global route
=============================================

The trial build of run 6 left about 45 extra nets at the busiest mouths:
hold-padding delay cells on the macro addresses, slew buffers, and write-data
bits that repair split between the two channels of a path. Commit a2e6148
gives each facing pair its own copy of the last write-back entry and of the
read address, loaded only for its own banks, and the channel fence takes
them together with the address select in front of the macros. The copies are
cycle-exact (port trace of 20,000 cycles, bench). The same commit keeps the
nine copies of the hold decision apart in synthesis. Before it every netlist
had one copy, because Yosys merged them.

Run 7 (flow 165cf7c) and run 8 (flow 574f467) start from synthesis in an empty
build folder.

Run 7
-----

Placement converged and the mouths came down to the floor of about 158 nets.
The walk that fills the fences went back three cells from the macro inputs,
and for the minima macro that took three stages of its write-back queue into
the 28.64 um channel (483 cells after the tree). Global route did not
converge there::

    congestion-10.rpt    724 markers
    congestion-30.rpt  2,538 markers
    congestion-40.rpt  1,144 markers, 821 of them "capacity:0 usage:1"

The markers sat over the minima macro and its neighbours (x 1,500 to 2,000 um,
y 400 to 800 um) on nets of the minima queue and capture. The run was
stopped at round 40.

Fix (commit 574f467): a flop joins a fence only when no other flop lies
between it and the macro. The minima fence went from 346 to 248 cells at the
floorplan.

Run 8
-----

=====================================  ====================  ====================
figure                                 run 6 (trial build)   run 8
=====================================  ====================  ====================
placed WNS, sign-off SDC (slow)        -0.018 ns (flow)      0.000 ns
after the tree, setup / hold (flow)    +0.003 / +0.100 ns    -0.013 / +0.074 ns
clock insertion, every sink            1.58 to 2.46 ns       1.55 to 2.64 ns
macro clock pins                       1.84 to 2.41 ns       1.71 to 2.52 ns
mouths, pair channels, after the tree  59 to 84%             59 to 61%
minima mouth, after the tree           55%                   61%
global route overflow                  26 (GRT-0116)         0
=====================================  ====================  ====================

Global route ended with no overflow after 9 of the 60 extra rounds::

    Metal2   298962   145562   48.69%   0 / 0 / 0
    Metal3   908481   291053   32.04%   0 / 0 / 0
    Metal4   777519   186102   23.94%   0 / 0 / 0
    Metal5  1027928    63150    6.14%   0 / 0 / 0

On the global routes the flow read -0.629 ns of setup and -0.330 ns of hold
before its repair. The first attempt stopped in the legalization after the
repair, on one hold buffer (DPL-0036), and the repair now retries with a
wider reach.

The worst path after the tree (-0.013 ns, flow constraints, placement
estimates) runs from the strip set's ``last_column`` to the bank-hold copies
of the decision. It passes the row-wrap compare, then an eight-stage ripple
that compares the stepped band with the strip's last band, then the bank
compare. It sits inside the hold loop, where the plan wants 0.3 ns in hand
for the ECO.

Not checked in this record: detailed route, extracted timing and the
sign-off run (see the runs table).
