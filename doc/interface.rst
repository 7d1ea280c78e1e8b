=======================
sgm_engine interface
=======================

This page gives what is seen at the ports and registers of ``sgm_engine``. The
function behind them is in the specification.

Ports
=====

==============  ====  =====  ===========  =========================================
port            dir   width  clock        function
==============  ====  =====  ===========  =========================================
``clk``         in    1                   core clock, 7.5 ns
``rst_n``       in    1                   core reset, active low, asynchronous
``cost_valid``  in    1      ``clk``      a cost beat is offered
``cost_data``   in    160    ``clk``      costs of four lanes, 40 bits each
``cost_ready``  out   1      ``clk``      the engine takes a beat offered in this cycle
``sum_valid``   out   1      ``clk``      a sum beat is presented, one cycle per beat
``sum_data``    out   320    ``clk``      sums of four lanes, 80 bits each
``sum_credit``  in    2      ``clk``      bit 0: one credit returned; bit 1 not read
``sum_pause``   in    1      ``clk``      not read in this revision
``reg_clk``     in    1                   register port clock, 20 ns
``reg_rst_n``   in    1                   register port reset, active low, asynchronous
``reg_req``     in    1      ``reg_clk``  request, four-phase
``reg_write``   in    1      ``reg_clk``  1 for a write, 0 for a read
``reg_addr``    in    3      ``reg_clk``  register address
``reg_wdata``   in    32     ``reg_clk``  write data
``reg_ack``     out   1      ``reg_clk``  acknowledge, four-phase
``reg_rdata``   out   32     ``reg_clk``  read data, valid while ``reg_ack`` is high
``scan_en``     in    1                   scan shift enable; 0 in functional mode
``test_mode``   in    1                   resets from the pins; 0 in functional mode
``scan_in``     in    8                   scan chain inputs
``scan_out``    out   8                   scan chain outputs
==============  ====  =====  ===========  =========================================

Cost and sum beats
==================

A cost beat transfers in a cycle in which both ``cost_valid`` and
``cost_ready`` are high at the rising edge of ``clk``. The source may offer a
beat at any time and must hold it until it transfers. ``cost_ready`` does not
depend on ``cost_valid``.

Lane k's costs are ``cost_data[40k +: 40]``. Disparity 8g + j of the beat's
group g is at ``cost_data[40k + 5j +: 5]``. Sums follow the same order at 10
bits: ``sum_data[80k + 10j +: 10]``. The beat order within a strip (which row,
column and group each lane's slot carries, and which slots are empty) is given
in the specification under "Strips, lanes and beats". Empty slots are ignored
at the input and carry zero sums.

Every strip of W columns and R rows has exactly 4 W ceil(R / 4) + 24 beats at
both ports, the fill and drain slots and the rows past R in the last band
included. A strip of width 256 and 5 rows therefore has 2072 beats, although
its last pixel is carried by beat 2048. The source sends all of them.

The sum beat of cost beat s is the s-th beat presented with ``sum_valid`` high.
With no stall it is presented 7 cycles after the cost beat transferred. A stall
(a cycle without progress while a beat is in the pipeline, including an empty
input in mid-strip) delays every beat in the pipeline by one cycle. The
receiver aligns sums on ``sum_valid`` and never on a fixed delay.

``sum_valid`` is high for exactly one cycle for each beat. ``sum_data`` keeps
its value between beats.

Credits
=======

The engine starts with 16 credits after a core reset, which is the size of the
selector's buffer. Each beat presented with ``sum_valid`` takes one credit. In
each cycle in which ``sum_credit[0]`` is high one credit returns, and it counts
from the next cycle on. The engine presents no beat while it holds no credit,
and it drops cost_ready one cycle ahead of that. The return is added and the
count capped at 16 before the beat's credit is taken. A return while the count
is 16 is therefore ignored, and a beat issued in the same cycle still takes its
credit.

Registers
=========

======  ================  ======  =========  ===============  ==================================
addr    register          access  bits       reset value      write outside the range
======  ================  ======  =========  ===============  ==================================
0       P1                r/w     [7:0]      8                not possible
1       P2                r/w     [7:0]      96               above 224 stores 224
2       strip width W     r/w     [8:0]      256              below 16 stores 16, above 256 stores 256
3       row count R       r/w     [10:0]     64               0 stores 1, above 1024 stores 1024
4       stall count       r, wc   [31:0]     0                any write clears
5 to 7  none              r/w                0                reads give 0, writes are ignored
======  ================  ======  =========  ===============  ==================================

Unused bits read as 0 and are ignored on a write. A write to address 3 commits
the set (P1, P2, W, R) to the core. Write the row count last.

The stall count counts cycles in which the pipeline holds a beat and does not
advance. It stops at 2^32 - 1. A read returns the count at a core cycle between
the rise of ``reg_req`` and the rise of ``reg_ack``. A write clears it at a core
cycle in the same interval, and stalls after that cycle are counted again.

Handshake
---------

A transfer is a four-phase handshake on ``reg_clk``:

1. The master raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
   ``reg_wdata``, and holds them until ``reg_ack`` is high.
2. The port performs the access and raises ``reg_ack``. ``reg_rdata`` is 0
   except while ``reg_ack`` is high for a read, when it holds the value read.
3. The master drops ``reg_req``.
4. The port drops ``reg_ack`` at the first rising edge of ``reg_clk`` at which
   ``reg_req`` is low. The master raises the next request only after it has
   seen ``reg_ack`` low.

``reg_ack`` is high at the latest at the third rising edge of ``reg_clk``
after ``reg_req`` rises. A write to address 3 and any access to address 4
cross to the core and back, and for them the bound is the sixteenth edge
while ``clk`` runs and the core is out of reset.

While the core is in reset a write to address 3 or an access to address 4
waits with ``reg_ack`` low. An access that the port had not acknowledged when
the core reset began is carried out after the core leaves reset and then
acknowledged. A stall-count read across a core reset therefore returns a
count taken after the reset. The other accesses are served as usual during a
core reset.

These bounds hold at the rated periods (``clk`` 7.5 ns, ``reg_clk`` 20 ns) and
at any phase between the two clocks.

Requests that meet
==================

=============================================  ==========================================================
case                                           outcome
=============================================  ==========================================================
bank read and write-back in one cycle          cannot happen: the engine holds the read (a bank hold,
                                               seen as ``cost_ready`` low with credit in hand) until the
                                               write-back queue is empty
register write during a strip                  P1, P2, W and R change only at the next strip start; the
                                               strip in progress keeps the set it started with
commit while a set is waiting                  the later set replaces the waiting one
commit against the first beat of a strip       a set acknowledged before the first beat of a strip is
                                               offered applies to that strip; for a commit still in
                                               progress when that beat transfers the order is free
                                               (this strip or the next)
stall-count read against an increment          the read gives the count at one core cycle inside its
                                               handshake; increments after that cycle show in the next
                                               read
stall-count write against an increment         the count is cleared at one core cycle inside the
                                               handshake; increments after that cycle are counted
credit returned in the cycle a beat takes one  the count is unchanged below 16; at 16 the returned
                                               credit is dropped and the beat's credit is taken, so the
                                               count becomes 15
core reset in mid-handshake                    a write to address 3 or an access to address 4 that the
                                               port had not acknowledged when the reset began waits with
                                               ``reg_ack`` low, is carried out after the core leaves
                                               reset, then acknowledged; a stall-count read returns a
                                               count taken after the reset
register port reset in mid-handshake           ``reg_ack`` drops; a commit or clear may or may not have
                                               taken effect in the core, decided by the second rising
                                               edge of ``clk`` after ``reg_rst_n`` falls, and a commit
                                               that took effect delivered the whole set; the next
                                               request is served
``reg_req`` high while ``reg_rst_n`` is low    served after the port leaves reset, as a new request with
                                               the register values after the reset
core reset in mid-traffic                      beats in the pipeline are lost, credits return to 16,
                                               the next beat is the first of a strip; ``cost_ready``
                                               stays low during the reset
register port reset in mid-traffic             the core continues with its sets and its traffic
access in the first cycle after a reset ends   taken: ``reg_req`` raised in the first ``reg_clk`` cycle
                                               after ``reg_rst_n`` rises is acknowledged as usual;
                                               a beat offered in the first ``clk`` cycle after ``rst_n``
                                               rises transfers when ``cost_ready`` rises, within 4 cycles
=============================================  ==========================================================

A core reset returns the core's sets to the reset values (P1 8, P2 96, W 256,
R 64) while the register port keeps its own values, so after a core reset the
set must be committed again.

ECO revision
============

The ECO revision has the same ports, timing budgets and registers. Two inputs
change their function, and everything not stated here is as in the base
revision above.

==============  ======================================  ===============================================
port            base revision                           ECO revision
==============  ======================================  ===============================================
``sum_credit``  bit 0: one credit returned; bit 1 not   credits returned in this cycle, unsigned (0 to 3)
                read
``sum_pause``   not read                                pause: the engine holds in the next cycle
==============  ======================================  ===============================================

Credits
-------

In each cycle the value of ``sum_credit`` returns that many credits, and they
count from the next cycle on. Each beat presented with ``sum_valid`` takes
one, at the edge before the cycle in which it is presented. The count starts
at 16 after a core reset. The credits returned are added and the sum is capped
at 16 before the beat takes its credit, so credits that would take the count
above 16 are dropped without any other effect and never cancel the credit of
a beat. A selector that returns more than it holds therefore loses the excess.
The engine presents no beat while it holds no credit.

Pause
-----

``sum_pause`` high in cycle n (at the rising edge of ``clk`` that ends n)
holds the engine in cycle n+1. In a held cycle ``cost_ready`` is low, no cost
beat is taken, no sum beat is issued and no credit is taken. Cycle n itself
is not held. The pause never changes the sums, the beat order or the framing
of a strip.

For a pin that is high from cycle n to cycle m:

- ``cost_ready`` follows the base rule in n, is low from n+1 to m+1 and
  follows the base rule again from m+2.
- ``sum_valid`` can be high in n+1 (a beat issued in n), is low from n+2 to
  m+2 and can be high again from m+3.

In this example the pin is high in cycles 10 to 12, the input offers a beat in
every cycle, credit is in hand and no bank hold is due. Beat B, taken in the
rise cycle 10, waits in the input register and advances in cycle 14, together
with the transfer of beat C:

==================  ===  ===  ===  ===  ===  ===  ===
cycle               9    10   11   12   13   14   15
==================  ===  ===  ===  ===  ===  ===  ===
``sum_pause``       0    1    1    1    0    0    0
``cost_ready``      1    1    0    0    0    1    1
cost beat taken     A    B                   C    D
``sum_valid``       1    1    1    0    0    0    1
==================  ===  ===  ===  ===  ===  ===  ===

Each held cycle in which the pipeline holds a beat is a stall. It delays
every beat in the pipeline by one cycle and counts in the stall count. The
throughput and latency figures of the base revision hold with ``sum_pause``
low.

Requests that meet in the ECO revision
--------------------------------------

================================================  ==========================================================
case                                              outcome
================================================  ==========================================================
pause rises in the cycle a cost beat transfers    the beat is taken and waits in the input register; no
                                                  beat is taken in the held cycles, and it advances in the
                                                  first cycle after them with ``cost_ready`` high
pause in the cycle a sum beat is issued           the beat is presented in the next cycle and takes its
                                                  credit; the pause holds the cycle after
pause and credit return in one cycle              the credits count from the next cycle, which is held;
                                                  at a count of 0 with one credit returned, ``cost_ready``
                                                  rises one cycle after the pin falls (no bank hold due)
credits returned in the cycle a beat takes one    the count becomes the smaller of 16 and the count plus
                                                  the credits returned, minus one
return that would take the count above 16         the excess is dropped and the count is 16, or 15 when a
                                                  beat takes its credit in the same cycle
pause during a credit hold                        ``cost_ready`` rises in the first cycle with credit in
                                                  hand that the pause does not hold
pause during a bank hold                          the bank hold ends in the same cycle as without the
                                                  pause; ``cost_ready`` rises in the first cycle that
                                                  neither holds
pause during a flush                              the flush advances wait and go on after the held
                                                  cycles; flush bubbles still leave with ``sum_valid`` low
pause at a strip's last or first beat             beat counts and framing are unchanged; the set waiting
                                                  in the core when the first beat transfers applies to
                                                  that strip
``sum_pause`` or ``sum_credit`` in a core reset   ignored up to and including the second ``clk`` edge
                                                  after ``rst_n`` rises; the count is 16 after the reset
access in the first cycle after a core reset      a beat offered in the first ``clk`` cycle after
                                                  ``rst_n`` rises transfers within 4 cycles with
                                                  ``sum_pause`` low; a pause sampled after the core has
                                                  left reset delays it by its held cycles
================================================  ==========================================================
