=====================
Hold loop structure
=====================

The hold decision ``advance`` is computed in one cycle from flops only. Its
logic function is the one of the specification::

    advance = (input valid or flushing) and cost_ready

because ``cost_ready`` already holds "credit available and no bank hold" for
the current cycle. The decision is therefore a single AND-OR gate behind three
flops, and everything that depends on the outcome of this cycle's advance is
prepared before it is known.

Registered inputs
=================

=====================  ==============================================  =============================
flop                   value in cycle c                                next value
=====================  ==============================================  =============================
``cost_ready``         credit count at least 1 and no bank hold in c   predicted in c-1, see below
input valid            a beat is in the input register                 load, or held while no advance
flushing               the last beat of a strip is in stages 2 to 6    flush counter not zero
                       and no beat of the next strip has transferred
bank hold              a read would meet a due write in c, or the      predicted in c-1, see below
                       queue is draining after such a clash
=====================  ==============================================  =============================

Prediction
==========

In cycle c the scheduler prepares the next cycle's credit and bank-hold flags
for both outcomes of the current advance, and the advance of cycle c selects
between them at the flop inputs:

- After an advance, the credit count drops by one when the beat leaving stage 6
  is valid. The next beat's reads (the position counters stepped by one) are
  compared with the write-back entry in Q8 and the minima entry in Q7, which
  are the ones due after the shift.
- After a cycle without advance, the credit count keeps its value. A bank hold
  goes on while the L register of the last lane or Q1 to Q8 hold an entry, and
  a cycle with neither advance nor bank hold cannot start one, because nothing
  that the check reads has changed.
- The same-cycle ``sum_credit[0]`` enters both credit flags, so the pin reaches
  the ``cost_ready`` flop through one OR and the select.

Read flags for the current and the stepped position come from the position
counters and the strip set registers, so only the final select waits for
``advance``.

Copies
======

The decision flops (``cost_ready``, input valid, flushing, bank hold) are kept
in nine copies with the same next value. Copy 0 serves the scheduler, copies 1
to 4 the lanes and their bypasses, and copies 5 to 8 the vertical, upper-left,
upper-right and minima memories. Each memory also forms its queue shift enable
(advance or bank hold) from its own copy. The ``cost_ready`` port has its own
flop.

Yosys merges flops with equal inputs. Each copy is therefore a flop of its own
in a generate block (``g_decision``), and the synthesis hook
``flow/synth_keep.tcl`` sets ``keep`` on these 36 flops and on ``cost_ready``
before synthesis proper. A copy held as one bit of a shared vector was merged
even with ``keep``, and up to commit 011a8d6 every netlist had a single copy.

Flush end
=========

The flush ends at the transfer of the first beat of the next strip, not only
when the last beat reaches the output register. Before that beat transfers,
empty advances only follow the last strip's beats. After it, an empty advance
would sit between two beats of the new strip and move the lane-to-lane delays
and the running minima by one position. With the input busy both rules give
the same cycles. With an input gap among the first beats of the new strip, the
old strip's last beats wait for the next beats instead. These cycles count as
stalls.

Changes
=======

Each change of the loop is compared with the frozen port trace
(``scripts/port_trace.sh --check``, 20,000 ``clk`` cycles from seed 1 with
gaps, credit starvation, bank holds, configuration changes and resets of each
domain) before it lands.

==========================  ===============================================  ============================
change                      reason                                           shown cycle-exact by
==========================  ===============================================  ============================
decision copies in their    the netlists of commit 011a8d6 and earlier had   port trace: 20,000 cycles
own flops                   one copy (``ready_copy[0]`` only), so the        match; bench passes
                            decision fanned out from one flop to every
                            lane, memory and the credit counter
read address and last       channel mouths at 64 to 86% at placement, from   port trace: 20,000 cycles
queue entry staged in each  hold padding and split write-data buffers in     match; bench passes
pair channel                front of the mouths (run record "Global
                            placement, clock tree and global route of the
                            pair-capture RTL"); the copies load from the
                            scheduler's next position, which adds the
                            stepped counters to the decision's fan-out
credit cap before the       a credit that the selector did not owe,          port trace: 20,000 cycles
issued beat is taken off    returned at a full count in the cycle of an      of the trace frozen before
                            issued beat, cancelled that beat's credit, so    match with this change
                            17 beats could be presented into the 16-entry    alone; bench passes
                            buffer; both credit flags are unchanged
==========================  ===============================================  ============================

Frozen revision
===============

The RTL of commit adb85a1 is the frozen revision of the base. Its port
trace (``tests/trace/frozen_trace.txt.gz``) is written by
``scripts/port_trace.sh --freeze``. CI replays the same stimulus on the
current RTL and compares every port in every cycle. An RTL change needs a
reason from a report, a review or a failing test, and a change of the hold
loop must pass this comparison and get a row in the table above.

The trace was frozen again from commit adb85a1, because its register port
holds a commit or stall-count request while the core is in reset and carries
it out afterwards. The trace of seed 1 then first differs from the one before
at ``reg_clk`` cycle 330, where a stall-count read across a core reset
returns a count taken after the reset. The credit change of the same commit
alone matches the earlier trace in all 20,000 cycles, and the cycle model
replays the new trace with no mismatch.

ECO revision
============

The ECO revision reads the two pins that the base leaves unread. Its RTL is
the frozen RTL with ``eco/rtl.patch`` applied (``make eco-rtl`` writes it to
``build/eco/rtl``). The block requirements (section ECO) ask for a credit
return of 0 to 3 credits and a registered pause that holds issue in the cycle
after it rises. The specification (sections ECO provisions and ECO revision)
and review row R9 fix the ``cost_ready`` rule as the base rule and not the
pause of the cycle before.

What changed
------------

Both changes sit in ``sgm_scheduler``. The top only connects ``sum_credit``
and ``sum_pause`` to it.

- The next value of the ready flops is the base value and not ``sum_pause``.
  The nine decision copies and the ``cost_ready`` port flop all take it, so
  these ten flops are the pause register, and ``advance`` is low in the cycle
  after the pin is high. ``sum_pause`` reaches them through one gate after
  the select, on the same net as ``sum_credit[0]``.
- ``credit_return`` is two bits wide. Both credit flags take the OR of the
  two bits, and the counter adds the two-bit value before the cap at 16. The
  counter keeps its five bits.

The bank-hold flags, the flush counter, the queue shift enables and the input
register load are unchanged, and no flop is added. A separate pause flop
feeding ``advance`` would need a skid register behind the input register,
because ``cost_ready`` for the next cycle is already set when the pin is
seen.

The scheduler was synthesized alone with yosys (``read_slang``, ``keep`` on the
decision copies as in the flow, ABC mapped to the slow library at 7.5 ns).
These are estimates for the layout ECO, which edits the routed netlist and
does not synthesize again:

=====================================  ==========  ==========
figure                                 base        ECO
=====================================  ==========  ==========
flops in the scheduler                 383         383
mapped cells, scheduler                1,930       1,937
mapped cells, credit and ready logic   39          43
=====================================  ==========  ==========

The credit and ready logic (counter next value, both credit flags, the ready
select and the pause gate) was also mapped on its own. If the layout ECO
replaces that whole cone, it removes 39 cells and places 43, well inside the
250 cells that the requirements allow.

How it was shown
----------------

- Port trace with both pins tied low. ``eco/port_trace_pins_low.sh --check``
  renames the patched top, wraps it with ``sum_credit[1]`` and ``sum_pause``
  tied low and runs ``scripts/port_trace.sh`` on it. The trace bench and the
  frozen trace are unchanged. Result: ``TRACE PASS: 20000 clk cycles from
  seed 1 match the frozen trace``.
- The trace bench drives random values on both pins in every cycle, so
  ``scripts/port_trace.sh --rtl build/eco/rtl --check`` cannot match with the
  pins live. It gives ``TRACE FAIL: first difference at clk cycle 12, port
  cost_ready: 0, frozen 1``, which is the first pause that the ECO obeys.
- Cycle model. ``model/scheduler.py --replay`` runs the model on the inputs
  of a port trace, with the strip sets from the trace bench's log, and
  compares ``cost_ready`` and ``sum_valid`` in every cycle. All 20,000 cycles
  match on the frozen trace with the base model, and on the trace of the
  patched RTL with the pins live with ``--revision eco``. The live trace with
  the base model differs in 14,624 cycles. A scan of the live trace
  finds 9,916 cycles with ``sum_pause`` high out of reset, ``cost_ready``
  never high in the cycle after one, and ``sum_valid`` never high two cycles
  after one.
- Four-state simulation. ``scripts/xcheck.sh`` on the patched files, whose
  bench holds both pins low, gives ``XCHECK PASS: cost_ready, sum_valid,
  reg_ack and scan_out known in every cycle after reset``.
- Equivalence of the scheduler, a one-off yosys run not kept in the
  repository. ``equiv_make``, ``equiv_simple`` and ``equiv_induct`` compare
  the base scheduler with the patched one with ``credit_return[1]`` and
  ``pause`` tied to 0, and prove all 892 ``$equiv`` cells. With ``pause``
  tied to 1 the same run leaves one unproven.

Layout ECO and sign-off (run 12):

- The ECO's synthesis changed 15 of 28,278 endpoints. The layout ECO on the
  base's final database removed 40 cells and added 41, moved none, added 5
  antenna diodes and rerouted 17 nets, with no routing or antenna violation
  left.
- On the sign-off extraction at slow (full period) the base's decision
  flops kept +0.4245 ns. In the ECO revision the ready flops keep +0.164 ns
  (``g_decision[0].ready``), ``cost_ready`` +0.183 ns and the path from
  ``sum_credit[0]`` to ``cost_ready`` +1.751 ns (``scripts/eco_margin.tcl
  -limit 0`` on the ECO's sign-off folder). The worst setup path of the ECO
  revision is the base's, at +0.020 ns.
- The ECO bench runs (two-bit credits, pause in every case of the interface)
  pass on the patched RTL and on its gate-level netlists; the sign-off run
  of the ECO configuration is in the run record "Setup closure and release
  1.0".

Layout ECO and sign-off again (run 16, after the channel-mouth fix of the
flow):

- The layout ECO on run 16's base database removed 40 cells and added 41,
  moved none, added 3 antenna diodes and rerouted 17 nets, with no routing
  or antenna violation left.
- On the sign-off extraction at slow the base's decision flops kept
  +0.4396 ns. In the ECO revision the ready flops keep +0.200 ns
  (``g_decision[0].ready``), ``cost_ready`` +0.269 ns and the path from
  ``sum_credit[0]`` to ``cost_ready`` +1.855 ns (``scripts/eco_margin.tcl
  -limit 0`` on the ECO's sign-off folder). The worst setup path of the ECO
  revision is the base's, at +0.047 ns, and its sign-off passed (run record
  "Channel mouths: the timing ECO's new cells in their channels").

Layout ECO and sign-off in release 1.2 (run 22, with the sized clock-gate
branches):

- The layout ECO on run 22's base database removed 40 cells and added 41,
  moved none, added 2 antenna diodes and rerouted 17 nets, with no routing
  or antenna violation left.
- On the sign-off extraction at slow the base's decision flops kept
  +0.5052 ns. In the ECO revision the ready flops keep +0.336 ns
  (``g_decision[0].ready``), ``cost_ready`` +0.409 ns and the path from
  ``sum_credit[0]`` to ``cost_ready`` +2.039 ns (``scripts/eco_margin.tcl
  -limit 0`` on the ECO's sign-off folder). The ECO revision's worst setup
  path is at +0.054 ns, and its sign-off passed (run record "Release 1.2:
  the sized clock branches in one whole run").

Layout ECO and sign-off in release 1.4 (run 31, with the mended RTL of
adb85a1):

- The layout ECO on run 31's base database added 35 cells, removed 31,
  moved 2, resized 2, added 8 antenna diodes and rerouted 19 nets, with no
  routing or antenna violation left.
- On the sign-off extraction at slow the base's decision flops kept
  +0.5895 ns. In the ECO revision the ready flops keep +0.312 ns
  (``g_decision[5].ready``; ``g_decision[0].ready`` +0.316 ns),
  ``cost_ready`` +0.321 ns and the path from ``sum_credit[0]`` to
  ``cost_ready`` +1.697 ns (``scripts/eco_margin.tcl -limit 0`` on the
  ECO's sign-off folder of the record check). The ECO revision's worst
  setup path is at +0.130 ns, and its sign-off passed (run record
  "Release 1.4: register port across a core reset, and the credit cap").

Layout ECO and sign-off in release 1.5 (run 32, the RTL of adb85a1, with
hold repaired in every timing-ECO round that starts under half its
margin):

- The layout ECO on run 32's base database added 35 cells, removed 31,
  moved 2, resized 2, added 3 antenna diodes and rerouted 19 nets, with no
  routing or antenna violation left.
- On the sign-off extraction at slow the base's decision flops kept
  +0.5900 ns. In the ECO revision the ready flops keep +0.312 ns
  (``g_decision[5].ready``; ``g_decision[0].ready`` +0.316 ns),
  ``cost_ready`` +0.322 ns and the path from ``sum_credit[0]`` to
  ``cost_ready`` +1.696 ns (``scripts/eco_margin.tcl -limit 0`` on the
  ECO's sign-off folder of run 32). The ECO revision's worst setup path is
  at +0.130 ns, and its sign-off passed (run record "Release 1.5: hold
  repaired to its margin in every timing-ECO round").
