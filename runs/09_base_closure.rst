Closure of the base revision by class
=====================================

Run 10 left setup met and a short list of misses. Each class below was
traced to its cause on run 10's final database, fixed in the flow or the RTL,
and put into one run (run 11). Figures marked "run 10" come from that
database with sign-off's own extraction (slow at 1.12 times the nominal
capacitance, fast at 0.88) and its Liberty files (the platform copy of the
standard cells), read again in OpenSTA.

Hold at the fast corner
-----------------------

Sign-off read -0.023 ns on two ``A_DIN`` pins of the upper-right pair 1
bank 0. The worst path, from run 10 at fast::

    u_memory_upper_right.u_pair[1].due_data[62]$_DFFE_PP_/CLK    0.8562
      .../Q (sg13g2_sdfrbpq_1)                                   1.0940
      wire29371/X (sg13g2_buf_8)                                 1.2077
      place23832/X (sg13g2_buf_1)                                1.3349
      wire25406/X (sg13g2_buf_4)                                 1.4001
      ...u_bank[0].u_sram.u_macro/A_DIN[62]                      1.4042  arrival
    ...u_macro/A_CLK (after delaybuf_75 to delaybuf_79)          1.0587
      clock uncertainty                                          0.0500
      clock reconvergence pessimism                             -0.0183
      library hold time                                          0.3367
                                                                 1.4271  required
                                                                -0.0229  slack

The macro asks for 0.34 ns of hold at the fast corner, and its clock arrives
0.20 ns after the launching register's, behind the five delay buffers that
the tree builder put in front of it to balance the macro branch. A data path
of 0.55 ns (clock to output and three repair buffers) leaves nothing. The timing ECO of run 10
repaired hold once, with the new and rerouted nets timed by their placement
estimate; once extracted, those wires were shorter in delay than estimated
and two endpoints fell 23 ps short. The ECO script now repairs a second time
on the extraction of its own rerouted database (commit 9003aa7), which on a
copy of run 9 left every hold endpoint at +0.037 ns or better.

Electrical
----------

Three drivers stayed over the 300 fF limit of their cell after the ECO
(``place25117/X``, ``place23158/X`` at 0.31 pF and
``u_memory_vertical.u_pair[0].word[30]$_DFF_P_/Q`` at 0.31 pF). The ECO's
``repair_design`` had seen them, but it times a net that it could buffer by
the placement estimate, which lies below the extracted load, and left them.
The ECO now takes each driver that is still over its limit on the extracted
wires to the next drive strength, whose limit is twice as high; on run 10's
final database the step upsized all three and left no capacitance
violation.

The nine scan ports had no buffer because the chains are stitched after the
ports were buffered, and the chain ends now sit beside the ``scan_out``
pins. ``flow/scan_stitch.tcl`` now puts a buffer beside each scan pin once
the chains are stitched.

Clock-pin slew
--------------

``u_scheduler.sum_valid`` had 152.05 ps at typical against 150 ps (188 ps
at slow). Its clock pin hung straight on ``clknet_5_2_0_clk_regs``, a
level-5 branch of the register tree driven by a ``sg13g2_buf_16`` 820 um
away (967 um of route, 0.150 pF of wire). The driver's own edge was 55 ps;
the wire took the rest. The tree builder hangs a lone sink on a branch when
no leaf cluster is near, and 28 registers sat so in run 10, every register
on the list of the slowest clock pins among them. ``flow/cts_repair.tcl``
now gives each register on a net that also drives tree buffers a leaf
buffer of its own beside it. On run 10's tree the estimated register-pin
slew at slow fell from 0.35 ns to under 0.07 ns.

DRC NW.b1
---------

The six markers sat where filler cells met the macro column. A cell's
n-well reaches 0.24 um past its edge, and the macro has an n-well strip
along its west edge (1491.84 to 1492.62 um) with its next n-well at
1494.28 um. A filler abutting the column joined the first strip, so the
1.66 um of p-well between the strips became a spacing between n-wells of
different nets. ``flow/floorplan.tcl`` now ends every row beside a macro,
and the rows just above and below it, 5 sites (2.4 um) west of the column.

Four-state check of the final netlist
-------------------------------------

The unknown ``scan_out`` bits were not caused by the register-port reset.
Traced gate by gate in the netlist simulation:

==========  ==================================  ===================================================
time (ns)   signal                              cause
==========  ==================================  ===================================================
0           ``u_register_port.stall_request``   unknown, the register port has not been reset yet
93.75       ``u_stall_request_sync``            the core samples the unknown request
101.25      ``stall_clear``                     ``stall_take`` and ``stall_clear_held`` unknown
161.25      ``stall_count[0]``                  first stall: the next value is exactly ``!clear``
1533.75     ``stall_count[31:0]``               unknown through the increment
==========  ==================================  ===================================================

The bench ran the core for 200 cycles before the register port's first
reset, so the core took a random stall-count request. RTL simulation hid
it, since ``else if (stall_clear)`` takes an unknown as false. In silicon the
same case gives a random clear or a commit of a set that was never range
limited, and no RTL can tell a port that was never reset from one that was.
The specification now requires both resets at power-up, the four-state
bench applies them, and the RTL and netlist checks pass on it (review row
R18).

The trace also showed a fault of its own: ``stall_clear_held`` had an
asynchronous reset, although the core reads it in the cycle that takes the
request. A register-port reset in that cycle dropped ``stall_clear`` between
core clock edges with the 32 count flops as loads. The flag now loads like
the held set and has no reset (commit e158c31, review row R17). The bench
run ``stall_clear_reset`` covers it at the pins, and
``scripts/held_data.sh`` fails on the previous register port (5 flag changes
under a request, 5 clear edges off the clock) and passes on the new one.
The port trace of 20,000 cycles matches the frozen revision. The hold loop
is not touched.

Margin for the ECO
------------------

On run 10 (slow, sign-off extraction, 5% derates, full 7.5 ns period) the
hold-decision endpoints keep +0.3147 ns, against the 0.3 ns that the
specification keeps for the ECO revision, and ``sum_credit[0]`` to the
``cost_ready`` flop keeps +2.440 ns::

    u_scheduler.g_decision[6].flushing$_DFF_PN0_/D   8.8521  8.5375  0.3147 (MET)
    u_scheduler.g_decision[8].flushing$_DFF_PN0_/D   8.8565  8.5409  0.3156 (MET)
    u_scheduler.g_decision[7].flushing$_DFF_PN0_/D   8.8565  8.5408  0.3157 (MET)

The worst paths start at ``cost_valid`` and run through ``place24914``, a
``sg13g2_buf_1`` with a fanout of 8 and 0.202 pF, which alone takes 1.03 ns.
The margin is 15 ps. Read with the kit's own standard-cell Liberty (a later
revision than the platform copy that the flow and sign-off read), the same
endpoints keep 0.2227 ns and setup elsewhere reads -0.237 ns; sign-off reads
the platform copy.

Cell area
---------

The final database of run 10 against its synthesized netlist, counted by
class (sign-off's ``placed_cells`` 80,099 and 1,569,826 um2 are the totals):

==============================  ===============  ==============  ===============  ==============
class                           synthesis        area (um2)      final            area (um2)
==============================  ===============  ==============  ===============  ==============
logic                           39,375           369,496         39,375           369,962
flops                           11,761           576,157         11,761 (scan)    747,165
clock gates                     34               1,049           34               1,049
clock gate copies               0                0               1,347            41,548
clock tree buffers              0                0               5,140            228,645
buffers left by ABC             42,624           489,311         0                0
repair buffers                  0                0               7,446            61,294
hold delay cells                9                131             1,354            22,110
tie cells                       2                15              13,116           95,191
antenna diodes                  0                0               526              2,863
total                           93,805           1,436,158       80,099           1,569,826
==============================  ===============  ==============  ===============  ==============

- ``synth_cells`` (93,805) counts the 42,624 buffers that ABC leaves, which
  the floorplan step removes (``REMOVE_ABC_BUFFERS``). Without them the
  synthesized netlist has 51,170 cells against the trial synthesis's 43,332:
  450 more flops and about 7,400 more logic cells, from the RTL changes since
  the trial (pair staging, decision copies) and the flow's synthesis script.
- Scan flops take 0.171 mm2 more than plain ones (63.5 against 49.0 um2).
- The clock tree takes 0.229 mm2. 4,143 of its 5,140 buffers are
  ``sg13g2_buf_16`` under the 1,381 gated nets, three to a net of at most 8
  registers that sit within about 40 um of their gate. This grew without a
  cause that the function needs, and it carries about half of the clock
  power. Leaving gated nets unbuffered changes the balance between gated and
  free registers and was not tried in this milestone.
- Tie cells take 0.095 mm2: one per pin, 10,526 of them on the reset pins of
  flops without a reset (every flop maps to the reset flop). Sharing them
  was not tried either.
- Repair buffers: about 1,900 build the ``scan_en`` tree, since the flow
  leaves ``scan_en`` free so that shift paths get hold repair.
- Hold cells: 630 sit in front of macro inputs, 179 on scan-in pins only.

Channel mouths
--------------

Run 10's final database read 61 to 67% of the mouth tracks (the
specification's limit is 60%), since each clock gate copy brings its clock
and enable into the channel. Global route had no overflow and the detailed
route no violation, so the mouths close. The row stays on the pending list
with its figure.

Run 11
------

Run 11 is ``make signoff SIGNOFF_ARGS=--record`` from an empty build folder
on 8 threads, with every fix above. It stopped once in the clock tree step:
``insert_buffer`` for the trunk sinks met the estimate that legalization had
left stale (``[ERROR EST-0104] inconsistent parasitics state``). The estimate
is now renewed first (commit 214bbd1), and the run went on from the clock
tree step; the stages before it had the same inputs.

- The tree step gave 22 registers on trunk nets a leaf buffer.
- Global route: 0 overflow; after repair -0.050 ns setup and +0.013 ns hold
  (flow SDC).
- Detailed route: 0 violations after antenna rounds of 169, 17, 6 and 1
  violations, 92 minutes.
- Timing ECO, before (extracted as sign-off extracts): -0.455 ns at slow,
  mostly on ``scan_en`` pins that sign-off holds by case analysis, hold
  -0.028 ns at fast, one capacitance miss. After round 1: +0.015 ns setup,
  hold +0.265 ns at slow and +0.072 ns at fast, one capacitance miss left.
  Round 2 upsized that driver and rerouted 16 nets, and left -0.515 ns on
  26 enables of the upper-right queue gate copies. It repairs setup before
  its reroute, not after, so it did not see the loss.

The whole ``signoff run`` ended with SIGNOFF FAIL after 79 minutes of DRC:
24 checks pass, slack is open, and drc, clocks and electrical fail only
because their pending rows still stood while every item passed::

    SIGNOFF FAIL sgm_engine (not signed off): 24 passed; failed: drc, clocks,
    electrical; open: slack; not applicable: lock, frozen, rebuilt, levels,
    faults, record

=============  ======  ===================================================================
check          result  figure or first failure
=============  ======  ===================================================================
slack          open    setup -0.515 ns at slow on 26 of 25,838 endpoints (queue gate
                       enables); hold passes at every corner (worst +0.074 ns at fast,
                       an A_DIN behind a hold delay cell)
electrical     fail    every limit met; the check fails only because its pending row
                       still stood, which is now removed
clocks         fail    clock-pin slew 46.2 ps, port skew 0.099 ns; the check fails only
                       because its pending row still stood, which is now removed
drc            fail    the kit's deck finds nothing (NW.b1 closed); the check fails
                       only because its pending row still stood, which is now removed
power          pass    271.0 mW, 129.7 mW of it in the clock tree
gatesim        pass
antenna        pass
placement,     pass    design, size, bench, structure, coverage, crossings, grid,
others                 equiv, parasitics, corners, macros, sdc, constrained,
                       exceptions, rtl, mutants, routing, lvs
ir             pass    0.23% on VDD, 0.17% on VSS
=============  ======  ===================================================================

The worst setup path, from sign-off's report::

    u_scheduler.g_decision[7].input_valid$_DFF_PN0_/CLK          2.2872
      .../Q (sg13g2_sdfrbpq_1)                                   2.6993
      fanout29597/X (sg13g2_buf_1, 212 fF, slew 1.32 ns)          4.1745
      fanout29596/X (sg13g2_buf_2, 294 fF)                        5.2600
      place23286/X (sg13g2_buf_2, 257 fF)                         6.1168
      fanout27993/X .. fanout27983/X (four sg13g2_buf_1)          9.1688
      u_memory_upper_right.u_gate_queue.u_cell_clone51/GATE      9.1731  arrival
      required (clock 9.1691, uncertainty 0.225, setup 0.2856)   8.6585
                                                                -0.5147  slack

The enable reaches its gate copies through a chain of ``sg13g2_buf_1``
fanout buffers with slews over 1 ns, so a small change of load or route on
one of them moves the arrival by tenths of a nanosecond. The ECO script now
takes a third round when a reroute leaves a setup miss as well as a hold,
slew or capacitance miss. That change has not been run yet.

The project's own checks on run 11's final database, which ``make signoff``
ran after the sign-off run (and which gave the same results when run beside
it):

==========================  ======  ==================================================
check                       result  figure
==========================  ======  ==================================================
four-state, final netlist   pass    no control output or ``scan_out`` bit unknown
scan shift                  pass    8 chains, 1,655 to 1,668 and 116 flops
clock insertion delay       pass    2.545 ns (limit 3.0 ns)
floorplan                   pass    utilization 53.79%; 5 mouths pending at 60 to 67%
==========================  ======  ==================================================

Before and after, on the figures that this milestone aimed at:

==========================  ===================  ===================
figure                      run 10               run 11
==========================  ===================  ===================
setup at slow (sign-off)    +0.0007 ns           -0.515 ns
hold at fast (sign-off)     -0.023 ns            passes (+0.074 ns)
capacitance over limit      3 pins, 314.3 fF     none
unbuffered scan ports       9                    none
clock-pin slew at typical   152.05 ps            46.2 ps
four-state, final netlist   fail (69 samples)    pass
DRC NW.b1                   6 (run 9)            none
==========================  ===================  ===================
