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
  configuration set must be committed again (write the row count last). A
  commit or stall-count access that is open when ``rst_n`` falls waits with
  ``reg_ack`` low and is carried out and acknowledged after the core leaves
  reset. ``rst_n`` is synchronized into both clocks inside the block.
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

Pins
====

Pins on the north and south edges are on Metal4, those on the west edge on
Metal3. No pin lies over the macro column on the east edge. The logic region
west of the column is cut into four stripes of about 370 um, lane 0 next to
the column.

============  ===============================================================
edge          pins
============  ===============================================================
north         ``cost_data`` of each lane above its stripe, most significant
              bit to the west; ``cost_valid`` and ``cost_ready`` between
              lanes 2 and 1
south         ``sum_data`` of each lane below its stripe; ``sum_valid``,
              ``sum_credit`` and ``sum_pause`` between lanes 2 and 1
west          ``scan_out``, ``scan_in``, ``test_mode``, ``scan_en``, the
              register port, ``reg_rst_n``, ``reg_clk``, ``clk`` and
              ``rst_n`` at a pitch of 2.52 um, centred on the edge
============  ===============================================================

Modes and scan
==============

================  ===========  =============  =================================
mode              ``scan_en``  ``test_mode``  clocks
================  ===========  =============  =================================
func              0            0              ``clk`` 7.5 ns, ``reg_clk`` 20 ns
shift             1            1              both at 40 ns
================  ===========  =============  =================================

Each mode has its own SDC (``sgm_engine_func.sdc``, ``sgm_engine_shift.sdc``).
In shift mode both clocks are driven by the tester at 25 MHz and the scan
ports have most of the period. Every clock gate passes the clock while
``scan_en`` is high. The SRAM enables are not blocked in shift mode, so the
macros are read and written with the shifted data, and their contents do
not survive a scan shift.

=========  ===========  ===========  ============================
chain      clock        length       ports
=========  ===========  ===========  ============================
0 to 6     ``clk``      1,650-1,672  ``scan_in[k]``, ``scan_out[k]``
7          ``reg_clk``  118          ``scan_in[7]``, ``scan_out[7]``
=========  ===========  ===========  ============================

The lengths are those of run 32's databases (release 1.5, both
revisions). The flow
stitches the chains by location, so they can move by a few flops between
runs. Each chain ends on a
flop with a reset, and every scan port has its own buffer beside the pin.
The flow reports the chains in ``scan_chains.rpt`` of the placement stage.

Power
=====

The block's supply pins are its TopMetal1 straps, 4 um wide at a pitch of
100.8 um for each supply. The chip's TopMetal2 straps must cross them at
least every 200 um, which is the feed spacing that the static IR drop of the
block was judged with (``signoff/sgm_engine_power.toml``, generated from the
floorplan). The block's drop and the chip's drop add, so the chip's share of
the 3% budget is what the block leaves.

======  ===============================  ===================================
mode    power at typical                 source
======  ===============================  ===================================
func    208.2 mW, of which 65.5 mW in    sign-off power with the workload
        the clock tree                   run's activity, run 32 (both
                                         revisions)
shift   51.0 mW, of which 13.2 mW in     ``scripts/shift_power.sh``: every
        the clock tree                   chain shifting a random pattern at
                                         25 MHz, run 32 (both revisions)
======  ===============================  ===================================

The static drop is 0.23% on VDD and 0.13% on VSS (release 1.5: run 32's
sign-off of a238139, both revisions, sign-off ir with these feed
points).

Hand-off views
==============

``make views`` writes the base revision's views into
``build/flow/views/base`` and ``make views-eco`` the ECO revision's into
``build/flow/views/eco``:

===========================  =============================================
file                         contents
===========================  =============================================
``sgm_engine.gds``           layout, cells and macros merged
``sgm_engine.lef``           abstract with the pins and routing blockages
``sgm_engine.v``             final netlist
``sgm_engine_CORNER.lib``    timing model for slow, typ and fast
``sgm_engine_CORNER.spef``   extracted wires, capacitance scaled as
                             sign-off scales it (1.12, 1, 0.88)
``sgm_engine_func.sdc``      functional mode
``sgm_engine_shift.sdc``     scan shift mode
===========================  =============================================

Each corner's Liberty is written in a session that loads only that corner,
so the fast view carries the fast clock-to-output delays. The models are
written without the SDC's driving cell on the inputs, and they time the
functional mode only, so ``scan_en``, ``test_mode`` and the unread inputs
have no arcs.

The project's SDC files take the port budgets against the mean clock
arrival of the routed block through the sign-off command's ``sdc.tcl``
(``at_mean_arrival``), which names the register clock pin nearest that mean
as the budgets' reference pin. The hand-off SDC files are written by
``flow/handoff_sdc.tcl`` in a session that loads the slow, typical and fast
corners with the views' SPEF: each ``at_mean_arrival`` is replaced by the
pin that it chose there, nearest the mean at all three corners, so that the
files read in any SDC tool without ``sdc.tcl``. Their header names the pins
and their latencies against the mean at each corner. On run 12's base
database the pins were within 1 ps of the mean at every corner, and at the
slow corner the hand-off SDC gave the same worst setup and hold slack as
the project's SDC and port-path slacks within 0.0001 ns (five ports
compared in one session each).

Differences between the revisions
=================================

Both revisions have the same pins, pin places, clocks, budgets and scan
chains. In the base revision ``sum_credit[1]`` and ``sum_pause`` are not
read, and the selector may drive them low. In the ECO revision
``sum_credit`` returns 0 to 3 credits a cycle and ``sum_pause`` holds the
engine in the cycle after it is high (interface, ECO revision). With both
pins held low the ECO revision behaves exactly as the base, cycle for cycle.
