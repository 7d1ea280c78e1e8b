=================
Integration notes
=================

These notes are for the chip team that places two ``sgm_engine`` blocks, each
between its census block to the north and its selector to the south.

Clocks and resets
=================

- ``clk`` comes from the sensor pixel clock domain at 7.5 ns and enters at the
  middle of the west edge. The block's own clock tree has an insertion delay of
  at most 3.0 ns at the slow corner, and the chip balances the census and
  selector registers to it.
- ``reg_clk`` (20 ns) is asynchronous to ``clk``. The register port crosses to
  the core internally, so the chip needs no synchronizer of its own.
- ``rst_n`` and ``reg_rst_n`` are asynchronous and active low. A core reset
  must be applied together with a reset of the selector's credit state,
  because the engine starts again with 16 credits. After a core reset the
  configuration set must be committed again (write the row count last).
- Both resets must be asserted at power-up, with ``reg_rst_n`` low before
  ``rst_n`` rises. A core started before the register port's first reset can
  take a random commit or stall-count clear.
- In test mode (``test_mode`` = 1) the reset pins drive the flops directly,
  and ``scan_en`` shifts the 8 chains (7 on ``clk``, 1 on ``reg_clk``) at
  25 MHz.

Port timing
===========

Budgets count from the mean clock arrival at the block's registers, with a
``sg13g2_buf_4`` driver and 10 fF of load.

===================================  ===========  ======================
ports                                direction    budget inside the block
===================================  ===========  ======================
``cost_valid``, ``cost_data``        in           3.0 ns input delay
``sum_credit``, ``sum_pause``        in           3.0 ns input delay
``cost_ready``                       out          3.4 ns output delay
``sum_valid``, ``sum_data``          out          3.4 ns output delay
register port inputs and outputs     in, out      9.0 ns on ``reg_clk``
===================================  ===========  ======================

The selector aligns the sums on ``sum_valid`` and never on a fixed delay.
Without stalls the latency is 7 cycles, within the 9 that the horizontal
paths allow.

Power
=====

The block's supply pins are its TopMetal1 straps, 4 um wide at a pitch of
100.8 um for each supply. The chip's TopMetal2 straps must cross them at
least every 200 um, which is the feed spacing that the static IR drop of the
block was judged with. The block's drop and the chip's drop add, so the
chip's share of the 3% budget is what the block leaves.

Pins that the base revision does not read
=========================================

``sum_credit[1]`` and ``sum_pause`` exist in the base revision and are not
read. The selector may drive them low. The ECO revision reads both.
