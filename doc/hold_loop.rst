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
==========================  ===============================================  ============================

Frozen revision
===============

The RTL of commit a2e6148 is the frozen revision of the base, tagged
``rtl-freeze-base``. Its port trace (``tests/trace/frozen_trace.txt.gz``,
written by ``scripts/port_trace.sh --freeze``) was written again from it and
is identical to the trace committed before. CI replays the same stimulus on
the current RTL and compares every port in every cycle. From here an RTL
change needs a reason from a report, a review or a failing test, and a change
of the hold loop must pass this comparison and get a row in the table above.
