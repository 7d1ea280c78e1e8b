==========================
sgm_engine specification
==========================

The engine aggregates census matching cost along three paths of semi-global
matching: the top-down vertical path and the two downward diagonals. It works on
image strips of up to 256 columns with 32 disparities and emits, for every pixel
and disparity, the sum of the three path costs. Horizontal paths and disparity
selection belong to the selector block that takes the sums. Two engines sit on
the chip, one for each stereo camera pair, and each is fed by its own census
block.

The block is ``sgm_engine`` in IHP SG13G2. The core clock runs at 7.5 ns
(133.3 MHz) and the register port at 20 ns. It holds twelve 256 x 64 path
memories and one 256 x 32 minima memory, placed flat with about 43,000 cells.

This document is the reference for the RTL, the reference model and the
testbench. The port and register behaviour is detailed in the interface
description.

Recurrence
==========

For a path with predecessor pixel p-r in the row above, the textbook form is::

    L(d) = C(d) + min(Lp(d), Lp(d-1) + P1, Lp(d+1) + P1, Mp + P2) - Mp

where C is the pixel's 5-bit census cost, Lp the predecessor's path vector and
Mp the minimum of Lp over all 32 disparities. Lp(-1) and Lp(32) are left out of
the minimum. The engine computes the same values as::

    u(d) = C(d) + min(Lp(d), Lp(d-1) + P1, Lp(d+1) + P1)
    L(d) = min(u(d) - Mp, C(d) + P2)
    M    = min(U - Mp, Cmin + P2)

with U the minimum of u(d) and Cmin the minimum of C(d) over all 32
disparities. The two forms agree because Lp(d) >= Mp for every d, so Mp enters
only one subtract-and-compare stage late in the pipeline. The reference model
checks the identity on random data.

The value ranges are these:

- Costs are 5 bits (0 to 31), u(d) is 9 bits (at most 286), path values are 8
  bits and sums are 10 bits (at most 765).
- L(d) <= C(d) + P2, so P2 is limited to 224. P1 takes any 8-bit value. P1
  below P2 is the usual setting, and other values follow the same recurrence.
- A path restarts (L = C, M = Cmin) in the first row of a strip, at column 0
  for the upper-left diagonal, and at the last column of the strip for the
  upper-right diagonal.

The predecessors are:

=====================  ==================  ===============
path                   predecessor         abbreviation
=====================  ==================  ===============
vertical               (row-1, x)          V
upper-left diagonal    (row-1, x-1)        UL
upper-right diagonal   (row-1, x+1)        UR
=====================  ==================  ===============

The sum of pixel (row, x) at disparity d is S(d) = L_V(d) + L_UL(d) + L_UR(d).

Strips, lanes and beats
=======================

A strip is W columns by R rows, with W from 16 to 256 and R from 1 to 1024.
``LANES`` lanes (4 in this revision) work consecutive rows. Each lane handles
one group of 8 disparities of one pixel per cycle, so a pixel takes 4 cycles,
and lane k runs 8 cycles (two pixels) behind lane k-1. A lane that finishes a
row continues at column 0 of the row ``LANES`` further down, so bands of
``LANES`` rows follow each other without a gap.

A beat is one transfer on the cost port and one on the sum port. A strip takes
N beats::

    B = ceil(R / LANES)
    N = 4 * W * B + 8 * (LANES - 1)

In beat s (0 to N-1) of a strip, lane k works on the slot s' = s - 8k. The slot
carries a pixel when 0 <= s' < 4WB and the row is below R, and then::

    band   b   = s' div (4W)
    row    r   = LANES * b + k
    column x   = (s' mod 4W) div 4
    group  g   = s' mod 4       (disparities 8g to 8g+7)

Slots that carry no pixel (fill at the start of a strip, drain at its end, rows
at or past R in the last band) are ignored at the input and give zero sums. The
group g is the same in every lane of a beat, since the lane offset is a
multiple of 4.

At four lanes the engine retires one pixel per beat. A strip of R rows, with R
a multiple of 4, delivers W R pixels in W R + 24 beats, which is 0.977 pixels
per cycle at W = 256 and R = 4 and better for taller strips.

Pipeline
========

Every stage after the input register moves on one signal, ``advance``. When
``advance`` is low all of them hold, in every lane, and so do the memory reads
and the lane-to-lane bypass. The stages are:

=====  ==================  =====================================================
stage  register            contents
=====  ==================  =====================================================
1      input register      cost beat and its valid bit; loads on ``cost_valid``
                           and ``cost_ready``, outside the ``advance`` gate
2      transport           costs of every lane with the slot's tags (valid,
                           first row, column 0, last column, group); P1 and P2
                           of the strip; lane 0's selected read data
3      u                   u(d) of each path; C(d); group minimum of C
4      U                   running minimum U of each path and running Cmin over
                           the groups of the pixel; u(d) and C(d) carried
5      L                   L(d) of each path; M of each path, loaded with group 3
6      sum                 three-path sums of each lane
7      output register     ``sum_data``; ``sum_valid`` is a separate flop
=====  ==================  =====================================================

A beat transferred on the cost port in cycle c is presented on the sum port in
cycle c+7 when no stall intervenes. A stall adds its cycles to that latency.

Upper-right window
------------------

Lane k at (x, g) needs, in its u stage, lane k-1's L of group g+1 of column
x+1 (for Lp(8g+8)), and in its L stage for group 0, lane k-1's M of column
x+1. Lane k-1 started that pixel 4 beats earlier. With the stages above both
arrive with no cycle to spare: lane k-1's L register holds (x+1, g+1) in the
cycle in which lane k's u stage computes (x, g), and lane k-1's M register is
loaded with M(x+1) at the edge on which lane k's (x, 0) enters stage 4. No
register can be added between stages 3 and 5.

The bypass from lane k-1 to lane k therefore carries, for each path, the L
register itself (group g+1), its value one beat before (group g) and the
disparity 8g-1 of the value two beats before (group g-1):

========  ===================  ==============================  ================
path      predecessor column   delay of L behind lane k-1's    delay of M
                               L register (beats)
========  ===================  ==============================  ================
UR        x+1                  0, 1, 2                         0
V         x                    4, 5, 6                         4
UL        x-1                  8, 9, 10                        8
========  ===================  ==============================  ================

Each delay counts advances, not cycles. Lp(-1) (group 0) and Lp(32) (group 3)
are not used.

Path memories
=============

Twelve 256 x 64 single-port macros hold the last lane's L vectors, four banks
for each path, banked by column modulo 4. Column x, group g of a path lives in
bank x mod 4 at word address 4 (x div 4) + g, with disparity 8g+j in bits
[8j+7:8j]. The 256 x 32 minima macro holds the three M values of column x at
address x: V in bits [7:0], UL in [15:8], UR in [23:16], and zero in [31:24].

Reads for lane 0
----------------

Lane 0 takes its predecessors from the memories, which the last lane wrote
one band earlier. At the advance that moves beat s into stage 2, each path
memory reads the word of lane 0's band position p = s + 3 + o, with o = 0 for
V, -4 for UL and +4 for UR (band position p means band p div 4W, column
(p mod 4W) div 4, group p mod 4). The macro output is captured at the next
advance beside the macro, and the bank is selected into a register at the
advance after that, so that when beat s enters stage 2 the select register
holds the word of group g+1. The previous two select values give groups g and
g-1, as in the bypass.

The minima macro reads column x+1 at the advance that moves lane 0's slot (x,
0) into stage 2. Its output is captured at the next advance and moved into
lane 0's UR minimum register at the advance after that, which is the one on
which (x, 0) enters stage 4. The V and UL minima follow 4 and 8 advances later.

The minima macro reads column 0 of the next band in place of column W at the
last column of a band.

A read is made only for bands 1 onwards of a strip, because band 0 starts
every path afresh in lane 0. The upper-left words of column W-1 and the
upper-right words of column 0 are not read, because they would serve a
restart. A read is made only
on an advance, and each macro keeps its last output between reads, so a hold
needs no repeated read.

Write-back
----------

The last lane's L registers and M registers feed a write-back queue of nine
stages, Q1 to Q9. The queue shifts on every advance and on every cycle of a
bank hold, and on no other cycle. Q1 takes the last lane's L and M registers
with a valid bit that says whether they were loaded by the last advance and
hold a pixel. The entry loaded into the L register at an advance is written to
its path macros at the tenth queue shift after that advance (from Q9), and its
M values, taken with group 3, are written to the minima macro at the ninth
shift (from Q8). Each entry carries its bank tag and word address.

Q9 is kept once for each facing pair of macros, in the pair's channel, and a
pair's copy takes only the entries for its own two banks. The read address is
staged the same way: each pair holds a copy of the read position, loaded from
the scheduler's next position whenever that position falls on one of its
banks. Both copies equal the single register they replace in every cycle in
which a macro of the pair is enabled, so the change is not seen at the ports.
The macro inputs and their hold padding then stay inside the channel.

The cycle model in ``model/schedule.py`` replays the read and write streams of
a strip. For every width that is a multiple of 4, and with any pattern of input
gaps and credit holds, no bank is read and written at the same edge, because
the queue moves with the reads. It finds no read-after-write hazard down to
W = 16: the last lane writes a word at least 20 advances before lane 0 reads
it.

Widths that are not a multiple of 4 shift the bank sequence at each row wrap,
and a read can then meet a queued write to the same bank. The hold decision
sees this one cycle ahead and holds (a bank hold). During a bank hold the queue
drains without new entries, and the hold lasts until the queue is empty. The
queue then fills again behind the reads at the same distance, so the clash
returns every 10 advances until the last lane's writes have wrapped as well.

Bank holds therefore occur only in strips whose width is not a multiple of 4,
while the next beat to be taken at the input lies between three beats before
the start of a band after the first and about 32 beats into that band. Each
band after the first costs up to 40 cycles, which gives 0.963 pixels per cycle
at W = 254 and R = 64. A tall strip whose width is not a multiple of 4 runs
below 0.94 pixels per cycle when it is narrower than about 157 columns.

Hold decision
=============

There is one decision per cycle::

    advance = (input register valid or flushing) and credit available and not bank hold

- ``flushing`` is high from the transfer of a strip's last beat until that
  beat reaches the output register, so the pipeline empties with the input
  idle. Beats of the next strip may enter meanwhile, and the first of them
  ends the flush. From then on an empty input register is a stall again,
  because a bubble between two beats of one strip would put its lanes out of
  step.
- ``credit available`` means that the credit count is at least 1.
- ``bank hold`` is as described under write-back.

All the decision's inputs are registers. It drives every lane's clock-gate
enables, the macro enables, the write-back queue, the ``cost_ready`` flop and
the credit counter. Restructurings of this loop are recorded in
the hold-loop record.

``cost_ready`` is a flop. It is high in a cycle in which a credit is available
and no bank hold is due, whatever the input register's valid bit, and both are
predicted one cycle ahead. The engine advances in every cycle in which
``cost_ready`` is high and it holds a beat, so the decision reduces to::

    advance = (input register valid or flushing) and cost_ready

A beat taken in a cycle with ``cost_ready`` high advances in the next cycle,
or waits in the input register while ``cost_ready`` is low. No new beat is
taken in that time, so no beat is lost or overwritten.

A stall is a cycle with ``advance`` low while stages 1 to 6 hold at least one
beat of a strip (fill and drain slots included, flush bubbles not). An empty
input register in mid-strip is a stall, because the lanes must stay in step.

Credits and output
==================

The credit counter starts at 16, the selector's buffer, after a core reset.
Each beat presented with ``sum_valid`` takes one credit, at the edge that loads
the output register. In this revision ``sum_credit[0]`` returns one credit in
each cycle in which it is high, and the next cycle's count includes it. The
return is added and the sum capped at 16 before a beat issued in the same
cycle takes its credit. A credit returned in the cycle in which a beat takes
one therefore leaves a count below 16 unchanged. At 16 the returned credit is
an excess and is ignored, and a beat issued in that cycle still takes its
credit, so the count falls to 15. The counter has the width that the two-bit
credit return of the ECO revision needs.

``sum_valid`` is a flop outside the clock gates, loaded in every cycle with
``advance`` and the valid bit of the beat leaving stage 6. It is high for
exactly one cycle for each beat. ``sum_data`` holds its value between beats.
Flush bubbles leave with ``sum_valid`` low and take no credit.

Configuration
=============

The register port holds P1, P2, the strip width and the row count. The four
form one set. Writing the row count commits the set to the core, where it
waits and applies at the next strip start, which is the transfer of the first
beat of a strip. A later commit replaces a set that is still waiting. P1 and P2
then travel with the strip through the pipeline, so that the previous strip's
last pixels keep their own values.

The set crosses from ``reg_clk`` to ``clk`` as one transfer: the data is held
on the register side while a request crosses through a two-flop synchronizer,
and the core's acknowledge returns the same way. The stall count crosses back
as a held snapshot on the same kind of handshake.

The held set, the stall-count clear flag and the snapshot have no reset. The
set and the clear flag load only while the request is low and the acknowledge
has been seen low, and the snapshot only when a request reaches the core. A reset of either domain therefore never
changes a value while the other side copies it, and the core takes either the
whole previous set or the whole new one. With a reset on these registers, a
reset asserted just before the copying edge would clear the bits at different
times, and range limits applied at the register write could not catch the torn
value.

Resets
======

``rst_n`` resets the core and ``reg_rst_n`` the register port. Both are active
low, asserted asynchronously and released through a two-flop reset synchronizer
in their own domain. The register port also has a reset synchronizer of
``rst_n`` clocked by ``reg_clk``, which gives it a ``reg_clk`` view of the core
reset. In test mode the pins drive the flops directly.

- A core reset empties the pipeline, the write-back queue and the flush state,
  sets the credit count to 16, clears the stall count and returns the core's
  current and waiting sets to the reset values of the registers. The register
  port keeps its register values. ``cost_ready`` and ``sum_valid`` are low
  while the core is in reset. After it the next beat is the first beat of a
  strip.
- A register port reset returns the registers to their reset values and drops
  ``reg_ack``, which stays low during the reset. The core keeps its sets, its
  counters and its traffic.
- Both resets must be asserted at power-up, and the register port reset must
  begin before the core reset ends. The register port's handshake flops are
  unknown until its first reset, and a core that runs before it can take a
  commit of an unchecked set or a stall-count clear.
- A handshake between the domains recovers from a reset of either side. A
  request that the port had not acknowledged when the core reset began is
  carried out after the core leaves reset, then acknowledged. While its view
  of the core reset is asserted the port holds its request to the core low
  and ``reg_ack`` stays low, because an acknowledge still in its synchronizer
  may come from before the reset. A request abandoned by a register port reset
  has either been carried out by the core or not, and the port waits until
  the core side is idle before it starts the next one.

Modes and clocks
================

=======  ===========  =============  =====================  ==========
mode     ``scan_en``  ``test_mode``  clocks                 period
=======  ===========  =============  =====================  ==========
func     0            0              ``clk``                7.5 ns
func     0            0              ``reg_clk``            20 ns
shift    1            1              ``clk``, ``reg_clk``   40 ns
=======  ===========  =============  =====================  ==========

``reg_clk`` is asynchronous to ``clk``.

Every register group that ``advance`` controls sits behind a clock gate
(``sgm_clock_gate``), whose test enable is ``scan_en``. Full scan uses 8
chains, 7 on ``clk`` and 1 on ``reg_clk``. No chain mixes domains or ends on a
synchronizer's first stage. Each chain ends on a flop with a reset, outside
the channels and on an ungated clock where one is near, so that ``scan_out``
is known after reset and its register is clocked like the other port
registers.

ECO provisions
==============

``sum_credit[1]`` and ``sum_pause`` are inputs of this revision and are not
read. The ECO revision widens the credit return to two bits (0 to 3 credits a
cycle) and adds a registered pause, which holds issue in the cycle after
``sum_pause`` rises. Its ``cost_ready`` rule is this revision's rule and not
``sum_pause`` in the same cycle, so that a beat taken in the cycle in which the
pause rises is never overwritten. In this revision the hold-decision paths and
the path from ``sum_credit[0]`` to the ``cost_ready`` flop keep at least 0.3 ns
of setup slack at the slow corner. The flow constraints close the paths into
the decision flops and ``cost_ready`` at 7.2 ns for this reason, while the
sign-off constraints time them at the full period.

The rules of the ECO revision follow in the next section.

ECO revision
============

The ECO revision is the base revision with two changes in the scheduler's hold
loop. It reads ``sum_credit`` as a count of returned credits and it reads
``sum_pause``. The beat order, the pipeline, the latency, the flush, the bank
holds, the configuration and the resets are those of the base revision. The
revision is built from the frozen RTL with the patch in ``eco/``
(``make eco-rtl``). The cycle model ``model/scheduler.py`` gives
``cost_ready``, ``sum_valid`` and the credit count of either revision in every
cycle, the base by default and the ECO revision with ``--revision eco``.

Credit return
-------------

In every cycle ``sum_credit`` returns as many credits as its unsigned value
(0 to 3). A beat issued in cycle c (the output register loads it at the edge
that ends c, and ``sum_valid`` is high in c+1) takes one credit. The count
moves by::

    count(c+1) = min(16, count(c) + returned(c)) - issued(c)

A credit is available in c+1 when count(c+1) is at least 1, and the scheduler
predicts this in c as in the base revision, with any nonzero return counting
as a return. The counter keeps its five bits.

The count is capped at 16, the selector's buffer, before the issued beat takes
its credit. A selector that returns more credits than it holds pushes the sum
above 16, and the excess is dropped with no other effect. The count then reads
16, or 15 when a beat is issued in the same cycle, so the engine never counts
on more room than the selector's buffer and an excess never cancels the credit
of a beat. For example, a count of 15 with a beat issued and 3 credits
returned gives 15, and a count of 16 with 2 returned and no beat issued stays
at 16. The base rule that a return at 16 is ignored is the one-bit case of the
same cap.

Pause
-----

``sum_pause`` is sampled at the rising edge of ``clk``, like ``sum_credit``,
and "high in cycle n" means high at the edge that ends n. The pause is
registered in the ``cost_ready`` flop and its copies in the decision, so
that a pause in cycle n holds the engine in cycle n+1 and never in n itself::

    cost_ready(c+1) = credit available in c+1 and no bank hold in c+1 and not sum_pause(c)
    advance(c)      = (input register valid or flushing) and cost_ready(c)

The ``cost_ready`` rule is the base rule and not the pin of the cycle before.
A held cycle is a cycle with ``cost_ready`` low because of the pause. In it no
stage moves, no beat is issued, no credit is taken and no cost beat is taken.

For a pause that is high from cycle n to cycle m (n <= m) and low in n-1 and
m+1:

- The rise cycle n follows the base rule. The engine may advance in n, issue
  a beat, which is presented with ``sum_valid`` in n+1 and takes its credit,
  and take a cost beat.
- Cycles n+1 to m+1 are held, one for every cycle in which the pin is high.
  ``cost_ready`` is low in each of them, and ``sum_valid`` is low from n+2 to
  m+2.
- In the fall cycle m+1 the pin is low, but the cycle is still held, because
  it carries the pause sampled at the end of m.
- Cycle m+2 follows the base rule again. It is the first cycle after the
  pause in which a beat can be issued, and that beat is presented in m+3.

A one-cycle pulse in n therefore holds n+1 only. Pulses in n and n+2 hold n+1
and n+3, and n+2 follows the base rule. A pause that comes while
``cost_ready`` is low for lack of credit or for a bank hold adds nothing to
that hold, and the engine resumes in the first cycle that neither holds.

Beat taken as the pause rises
-----------------------------

``cost_ready`` in the rise cycle n follows the base rule, so the engine can
take a cost beat in n. That beat is in the input register from n+1 and waits
there through the held cycles. No other beat is taken meanwhile, because
``cost_ready`` is low in every held cycle, and the beat advances in the first
cycle from m+2 on in which ``cost_ready`` is high. It is never overwritten and
no skid storage is needed. A pause acting on the same cycle's ``cost_ready``
would not help, because ``cost_ready`` is a flop and was set for n+1 before
the pin was seen.

Pause with other holds
----------------------

- Credits returned in a cycle count from the next cycle whatever the pause
  does, and a held cycle takes none. With a count of 0, one credit returned
  and the pin high in n, the count is 1 in n+1 and ``cost_ready`` is low in
  n+1. ``cost_ready`` rises in n+2 if the pin was low in n+1 and no bank hold
  is due.
- During a flush the held cycles hold the flush advances as well. Flushing
  stays high and the remaining flush advances continue from m+2, and the
  bubbles still leave with ``sum_valid`` low. No cost beat is taken in a held
  cycle, so a held cycle never ends a flush. A first beat of the next strip
  taken in the rise cycle n ends it, as in the base revision.
- A bank hold and a pause can overlap. The write-back queue shifts in every
  cycle of a bank hold, held by the pause or not, so the bank hold ends in
  the same cycle as without the pause. A held cycle outside a bank hold
  shifts no queue entry, like any other hold, so a pause never starts or
  lengthens a bank hold. ``cost_ready`` rises in the first cycle in which
  neither holds and a credit is available.
- At a strip boundary the pause changes no framing. Every strip keeps its 4
  W ceil(R / 4) + 24 beats, and the set waiting in the core when a strip's
  first beat transfers applies to that strip. A last beat taken in the rise
  cycle waits in the input register, and the flush starts when it advances.
- A held cycle in which stages 1 to 6 hold a beat is a stall. It adds one cycle
  to the latency of every beat in the pipeline and to the stall count.
- The core leaves reset at the second rising edge of ``clk`` after ``rst_n``
  rises. Both pins are ignored at every edge up to and including that one,
  so a pause sampled there holds nothing, and the count starts at 16.
  ``cost_ready`` is low throughout the reset, as in the base revision.

The throughput and latency limits of the specification apply with
``sum_pause`` low.

Size
====

The block was first planned at about 31,000 cells. Trial synthesis of the
four-lane RTL, before scan and before the flow's buffering, gave 43,332 cells
with 11,311 flops and 0.876 mm2 of cell area (run record "Trial synthesis:
lane count"), so the planned size is 43,332 cells at four lanes. The estimate
left out most of the storage that the schedule needs outside the macros: the
nine-stage write-back queue (2,025 flops), the lane-to-lane delay lines (about
3,000 flops), the read capture beside the macros (768 flops) and the u values
carried into stage 4. The size check takes the locked ceiling of 62,000 cells,
twice the first estimate, since synthesis settings alone move a count by half.

Floorplan
=========

The outline is set from the synthesized area and the macro column. The flow's
synthesis before scan gave 2,375,443 um2 of cells and macros once scan flops
replace the plain ones (the macros take 1,167,655 um2 of it). At the planned 53%
the core needs 4,482,000 um2.

The macro column sets the height. From north to south it holds the vertical
banks 0 to 3, the upper-left banks 0 to 3, the minima macro and the upper-right
banks 0 to 3. Each path forms two facing pairs (R0 above MX) around a pin
channel, and the minima macro faces a narrower channel of its own:

=================================  ========  ==========
item                               count     height
=================================  ========  ==========
macros, 118.78 um each             13        1,544.14
pair channels, 58.88 um            6         353.28
minima channel, 28.64 um           1         28.64
gaps between pair backs, 9.74 um   5         48.70
column                                       1,974.76
=================================  ========  ==========

The column is rounded up to 523 rows of 3.78 um, so the core is 1,976.94 um
high. The width that gives 53% is then 2,266.56 um (a whole number of
0.48 um sites), and the die with its margins is 2,286.72 by 1,999.62 um.
Channel and gap sizes are multiples of the row height, which is why they sit
a little below the round figures of the plan.

- The column stands against the east edge of the core, which has no pins. The
  logic region west of it is about 1,480 um wide, cut into four lane stripes
  with lane 0 next to the column.
- A pair channel holds only the read capture of its two macros, with the
  select between them in front of it, and the tie cells of the macro pins.
  Each channel is an exclusive fence, so no other logic is placed there, and
  the rows over the macros and in the gaps are removed.
- Nets leave a channel only through its west mouth on Metal3 and Metal5,
  about 270 tracks in a pair channel. One captured word (64 nets), the shared
  write data (64 nets), two addresses and the enables leave a pair channel,
  about 150 nets or 56% of the mouth. The floorplan check holds every mouth
  to 60%.
- Costs enter on the north edge above the lane stripes in lane order, and the
  sums leave on the south edge in the same order, with ``sum_credit`` and
  ``sum_pause`` in the middle of the south edge. Clocks, resets, the register
  port and scan sit in the middle third of the west edge. No pin lies over
  the macro column.
- The placement density target is 0.60. The logic region starts about 41%
  full, which leaves room for repair, the clock tree and the ECO's cells near
  the scheduler.

Signals route on Metal2 to Metal5. The macros block Metal1 to Metal4 over
their bodies.

Power grid
==========

Metal1 followpins carry the rows. TopMetal1 straps 4 um wide run north to
south at a pitch of 100.8 um for each supply, and they are the block's supply
pins. Metal5 straps 1.6 um wide run east to west at 52.92 um over the logic,
which is about 6% of the Metal5 tracks. Over the macros a Metal5 grid of
1.6 um straps every 20 um crosses the macros' Metal4 supply pins (VDD!,
VDDARRAY! and VSS!), and TopMetal2 is left to the chip.

The static drop is judged with the chip's TopMetal2 straps feeding the
TopMetal1 straps every 200 um along them, which the integration notes state.
At the placed design's power (202 mW at the typical corner with an input
activity of 20%, before the clock tree) the flow's grid analysis gives 0.64%
on VDD and 1.10% on VSS, inside the 3% budget with room for the clock tree
and for the chip's own share of the drop. The via stacks from Metal1 to
TopMetal1 dominate. These figures come from the placement run and are
estimates until the sign-off run measures the routed block.

Clock tree
==========

``clk`` enters at the middle of the west edge. The tree is built by the flow
with leaf clusters of at most 8 sinks, which is the kit's fanout limit, and a
buffer every 250 um on Metal4 and Metal5. Insertion delay must stay at or below
3.0 ns at the slow corner over every sink, macro clock pins included, so that
the clock-gate enables that ``advance`` drives stay reachable.
``scripts/clock_latency.tcl`` measures it.

The macros' clock arrival sits between two wishes. The read capture beside the
macro wants the macro clocked early, because the read access takes 5.2 to
5.4 ns of the cycle. The macro selects (``A_MEN``, ``A_REN``) come from the
hold decision and want it late. In the trial tree the macros arrive at 1.84 to
2.41 ns against 1.58 to 2.46 ns for the registers, which leaves 0.76 ns on the
read capture and 1.06 ns on ``A_MEN``. The tree's balanced arrival is kept,
because both sides have more than 0.7 ns. These figures are placement
estimates (run record "Global placement, clock tree and global route of the
pair-capture RTL").

Every clock gate that drives more than 8 registers is copied before the tree
is built, until each copy drives at most 8 and stands among its registers.
A single gate for a register group gets a subtree of its own, and the tree
builder clocked such a gate about 1.4 ns ahead of its registers (run 8), which
its enable path lost. The copies share the enable and test enable of the
original, so the function is unchanged and the enable nets fan out instead.

The tree builder gives each copy's net a root buffer and two leaf buffers of
the largest size, ``sg13g2_buf_16``, for four registers a leaf. After the tree
is built, each buffer in a copy's branch becomes an ``sg13g2_buf_4`` in the
same place, or an ``sg13g2_buf_8`` where the smaller one would leave a slew
above 0.1 ns at the slow corner on its net. The branch keeps its levels, so
the tree's balance changes only by the buffers' own delays, which the timing
repair after the tree sees. On the placed database of run 16 this took the
clock buffers from 0.223 to 0.096 mm2 and the clock tree's power in the
placement estimate at typical, with the tool's default activity, from 105
to 61 mW (4,113 of 4,140 buffers at ``sg13g2_buf_4``, 27 at
``sg13g2_buf_8``, worst slew at a register clock pin 65 ps at typical). On
the signed-off base of run 22 (release 1.2) the clock tree takes 64.6 mW
of 206.2 mW, against 130.9 of 272.8 mW in run 17, and the worst clock pin
slew is 69.8 ps at typical (run records "Clock gate branches: buffers sized
to their load" and "Release 1.2: the sized clock branches in one whole
run").
