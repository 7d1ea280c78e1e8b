Detailed route, GDS and the first whole sign-off run
====================================================

Run 8 went on from its global route (run record "Pair staging and a clean run
to global route") through detailed routing, fill, the final report and the
GDS, with RTL a2e6148 and the flow of commit c633191.

Detailed route
--------------

The first detailed route converged to no violation in 33 minutes::

    Number of violations = 21863.   (round 0)
    Number of violations = 5476.
    Number of violations = 4645.
    Number of violations = 76.
    Number of violations = 0.

The router's own antenna repair then found 82 violations and inserted
diodes, and its legalization could not place nine of them, all at macro
inputs inside the exclusive channel fences::

    [INFO DPL-0035]  ANTENNA_300
    ...
    [ERROR DPL-0036] Detailed placement failed.

The step wrote no database, so the route was lost. The fences are now lifted
before the router (PRE_DETAIL_ROUTE_TCL) and restored after it, and the
diodes that land in a channel join its fence where they stand
(``flow/route_fences.tcl``). The second run took 78 minutes: the route, then
four rounds of antenna repair (82, 6, 1 and 1 violations) with a reroute
each, ending with::

    [INFO FLW-0960] 44 cells inside the channels joined their fences after routing.
    [INFO ANT-0002] Found 0 net violations.

Wire length 5,002,261 um with 483,482 vias and no router violation.

Final database
--------------

=======================================  =================================  =========
figure                                   value                              source
=======================================  =================================  =========
utilization (cells and macros / core)    53.94% (58.12% with buffers)       scripts/check_floorplan.py
mouths                                   59 to 61%, minima 61%              scripts/check_floorplan.py
clock insertion, every sink              1.549 to 2.977 ns                  scripts/clock_latency.tcl with the flow's SPEF
macro clock pins                         1.754 to 2.675 ns                  same
setup WNS (flow SPEF, slow)              -0.215 ns                          make timing-final
hold WNS (flow SPEF)                     -0.359 ns                          make timing-final
hold-decision endpoints                  +0.061 ns worst                    make timing-final
cells                                    243,660 with 166,684 fill cells    flow's final report
=======================================  =================================  =========

``make timing-final`` reads the flow's single SPEF for both corners, so its
figures are estimates beside the sign-off run's. Its worst setup path ends
at the enable of the upper-right memory's queue clock gate: the gate sits
near the root of the tree and its registers about 1.4 ns later, so the
enable path loses that much of the cycle. Its worst hold paths end at macro
data inputs (``A_DIN``, -0.209 ns) and at scan inputs of the select
registers (-0.117 ns). The hold-decision endpoints keep 0.061 ns, short of
the 0.3 ns that the plan keeps for the ECO revision.

The project's own checks on the final database:

- ``scripts/check_floorplan.py``: pass, with the upper-left 2/3 and minima
  mouths at 61% pending. Fill cells were counted as cells on the wrong side
  of a fence at first (14,096); the check now leaves fill out.
- ``scripts/clock_latency.tcl``: pass at 2.977 ns against 3.0 ns.
- ``scripts/scan_shift.sh``: see the sign-off section below.
- ``scripts/xcheck.sh`` on the final netlist: fails. ``scan_out`` is unknown
  in functional mode after both resets (930 samples, ``xxx0xx0x``), because
  six chains end on flops without reset that nothing loads after reset (read
  capture words, the held register set). The RTL ties ``scan_out`` low, so
  the check passes there. Ending each chain on a flop with reset in
  ``flow/scan_stitch.tcl`` is the fix; it is not made yet.

Sign-off
--------

``signoff run signoff/sgm_engine.toml -j 12 --record`` started at 09:26 on
the database above, with the configuration of commit c633191 plus the
pending rows of 83672c8. Results as the run printed them:

=============  ======  ===================================================================
check          result  figure or first failure
=============  ======  ===================================================================
lock           pass
design         pass
size           pass
bench          pass    0.9907 pixels per cycle, latency 7
coverage       pass    100% lines, 98.9% branches
mutants        pass    30 of 30, 17 of 20 control
structure      fail    21 unread ``reg_wdata`` bits not listed; with the [[allow]] entry of
                       6d2db9d, ``--only structure`` passes
placement      pass
antenna        pass
grid           pass
parasitics     pass
electrical     fail    fanout 32 on gated-clock tree buffers (limit 8), 378.8 fF on one net
                       (limit 300), 0.688 ns slew on four macro data inputs (limit 0.595)
crossings      pass
corners        pass
slack          fail    setup -0.804 ns (func, slow, 37 endpoints, TNS -7.157 ns) at the
                       upper-right queue clock gate's enable; hold -0.312 ns at slow and
                       -0.219 ns at fast on macro data inputs
macros         pass
equiv          pass
gatesim        fail    every run from the all-ones start: the bench judged ``cost_ready``
                       before the reset had acted; with the bench of 425e9f3,
                       ``--only bench,gatesim`` passes 22 of 22
exceptions     pass
constrained    pass
clocks         fail    port skew 0.882 ns at slow (limit 0.5) on 5 of 565 port registers
sdc            pass
power          pass    219 mW (from the drop analysis log)
rtl            pass
routing        pass
ir             pass    0.16% on VDD, 0.13% on VSS
lvs            pass
drc            open    not finished: two parts of the deck ended with 0 errors
=============  ======  ===================================================================

The setup miss is structural: the clock gates of the memories hang near the
root of the tree, so the enable path from the decision flops, clocked about
1.4 ns later, loses that much of the cycle. The flow's final report puts the
same gate enable at -0.215 ns with its single SPEF; the difference to the
sign-off figure has not been analysed. The hold misses are the hold padding
on macro data inputs, which the repair on the global routes left 0.1 to
0.3 ns short once the wires were extracted.

Not run or not finished: drc (two of its parts had ended with 0 errors and
the others were still running when this record was written), and goals,
levels, faults and record, which the run reports at its end. The run has no
verdict, and runs/signoff.csv was not written.
