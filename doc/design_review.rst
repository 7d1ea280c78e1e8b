=============
Design review
=============

The plan was reviewed before design work by reading it against the
requirements, for ordinary operation, for limits and mode changes, and for
budgets. Each row gives the failing case, its severity, the fix and the test or
run that covers it. Rows R1 to R11 come from that review. Later rows come from
reviews of changes to the architecture.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - #
     - severity
     - failing case
     - fix
     - test or run
   * - R1
     - high
     - ``cost_ready`` was set only when a beat held in the next cycle was sure
       to advance. From reset, or after one cycle with ``cost_valid`` low, the
       input register is empty, so ``cost_ready`` and ``advance`` stay low for
       ever.
     - ``cost_ready`` for the next cycle is credit available and no bank hold,
       whatever the valid bit. The input register loads on ``cost_valid`` and
       ``cost_ready`` outside the ``advance`` gate.
     - bench run ``input_gaps`` (one gap in 16 from reset, ready assertion,
       beats out equal beats in)
   * - R2
     - high
     - With the output register behind the ``advance`` gate, ``sum_valid``
       stays high through a hold and the selector takes the same beat twice.
     - ``sum_valid`` is its own flop outside the gates, high for one cycle per
       beat.
     - bench run ``credit_stress`` (withheld and bursty credits, credit count
       assertions, ``sum_valid`` cycles equal credits spent)
   * - R3
     - high
     - With ``advance`` needing a valid input beat, the last beats of a strip
       stay in the pipeline when the input stops.
     - The scheduler flushes after a strip's last beat. Flush bubbles leave
       with ``sum_valid`` low and take no credit.
     - bench run ``strip_flush`` (one 16 x 4 strip and 50 idle cycles, 88 beats
       at 7 cycles)
   * - R4
     - medium
     - An input gap holds the whole pipeline, so latency with gaps exceeds the
       count of stages.
     - A stall is any cycle with ``advance`` low while the pipeline holds a
       beat. The latency limit counts cycles without stalls and the selector
       aligns on ``sum_valid``.
     - bench runs ``workload`` (``FIGURE latency_cycles``) and ``gap_latency``
       (latency is 7 plus the stalls seen)
   * - R5
     - medium
     - Cycle models found read/write bank clashes at width 256 for every
       write-back delay but one.
     - The specification fixes the write-back at the tenth queue shift after
       the L register (minima at the ninth) and the read lead of lane 0.
     - ``model/schedule.py`` (no bank hold at any width that is a multiple of
       4, fails at a shift of 9); bench run ``workload`` (holds by cause, none
       for bank conflicts at width 256)
   * - R6
     - high
     - Pending write-backs gated by ``advance`` never drain during a hold that
       waits for them (width 254 or 255).
     - The queue also shifts during a bank hold, and the hold lasts until the
       queue is empty (see R12).
     - bench run ``odd_widths`` (254, 255, 17 and 16 with credit starvation at
       the wraps)
   * - R7
     - medium
     - Configuration taking effect at the strip start changed P1 and P2 for the
       old strip's last pixels.
     - P1 and P2 travel with the strip through the stages that use them.
     - bench run ``parameter_change``
   * - R8
     - medium
     - Width and row count as separate writes let a strip start between them.
     - The four registers form one set, committed by the row-count write and
       applied at the next strip start.
     - bench run ``commit_boundary``
   * - R9
     - high
     - ECO revision: a beat taken in the cycle in which ``sum_pause`` rises is
       overwritten in the next cycle.
     - The ECO's ``cost_ready`` rule is the base rule and not ``sum_pause``.
       The base already times the pin-to-``cost_ready`` path with 0.3 ns of
       slack.
     - ECO bench run with random pause pulses (ECO revision); slow-corner
       report of ``sum_credit[0]`` to ``cost_ready`` in the base
   * - R10
     - high
     - Nets of a macro pair channel can leave only through its west mouth;
       284 nets against 238 tracks in a 50 um channel, and too little area for
       the channel's cells.
     - Pair channels of about 60 um, selection between the two banks inside
       the channel, one shared write-data bus; about 154 nets per mouth.
     - ``scripts/check_floorplan.py`` (nets per mouth at most 60% of its
       tracks); global route with no overflow
   * - R11
     - medium
     - The plan's 8,100 scan flops make the logic 0.68 to 0.77 mm2, so the
       drawn core was at 55 to 58% and not 53%.
     - The outline is set from the first synthesis area.
     - ``scripts/check_floorplan.py`` (utilization 53% plus or minus 1 point)
   * - R12
     - high
     - The plan's write-back queue shifts in every cycle. Any hold that is not
       a bank hold (an input gap, no credit) then moves the writes against the
       reads. At width 256 with random input gaps at a rate of 1 in 16 the
       schedule model (``--free-running-queue --rows 8``) gives 858 bank
       holds in a 256 x 8 strip and 0.67 pixels per cycle, below the census
       rate of 15/16.
     - The queue shifts on ``advance`` and during bank holds only, so reads
       and writes keep their relation through gaps and credit holds. A bank
       hold lasts until the queue is empty.
     - ``model/schedule.py`` (gap rates 1/16 and 1/4 at width 256 with no bank
       hold); bench run ``input_gaps``
   * - R13
     - high
     - A flush that went on after the next strip's first beat would put an
       empty slot between that strip's beats 0 and 1 (strip A's last beat in
       cycle 0, strip B's beat 0 in cycle 1, no input in cycle 2). Lane 1's
       vertical bypass would then deliver the empty slot in place of row 0,
       and B's sums would be wrong from there on.
     - None needed. The first beat of the next strip ends the flush, and from
       then on an empty input register is a stall (hold-loop record, section
       Flush end).
     - bench run ``parameter_change`` (gaps of one and two cycles right after
       the first beats of strips 1 and 2, with back-to-back boundaries checked)
   * - R14
     - high
     - With the write-back queue shifting in every cycle, one input gap at a
       group-0 read moves the writes against the reads, and the bank holds
       that follow keep shifting it (a pattern of 16 advances in 26 cycles,
       0.62 pixels per cycle at width 256).
     - Already fixed by R12: the queue shifts on ``advance`` and during bank
       holds only.
     - bench run ``input_gaps`` (no bank hold on a width-256 strip, gaps
       before beats of every group); ``model/schedule.py``
   * - R15
     - medium
     - The beat count of a strip was open when the row count is not a
       multiple of LANES (256 x 5: last pixel in beat 2048, wavefront end at
       2072). A source that stops at 2048 would misalign the next strip.
     - The interface fixes 4 W ceil(R / 4) + 24 beats for every strip, fill,
       drain and rows past R included.
     - bench run ``input_gaps`` (a 256 x 5 strip and a strip after it, beats
       counted against the formula); bench run ``odd_widths`` (255 x 6)
   * - R16
     - high
     - A reset of the register port just before the core copies the committed
       set would clear held bits at different times and hand the core a torn
       set (width 0 or 384 from 128). The same holds for the stall-count
       snapshot under a core reset during a read. RTL simulation changes all
       bits at once and cannot show it.
     - The committed set already had no reset and loaded only while both
       sides were idle. The stall-count snapshot lost its reset.
     - ``scripts/crossing_registers.sh`` (fails on a reset on either
       register, seen on the previous register port); sign-off crossings
       (qualified entries)
   * - R17
     - high
     - The stall-count clear flag is read by the core in the cycle that takes
       a stall-count request, but it had an asynchronous reset and loaded at
       the rise of ``reg_req``. A register port reset in that cycle dropped
       ``stall_clear`` between core clock edges, with the 32 count flops as
       its loads, so the count could be cleared in part.
     - The flag is held data like the committed set. It has no reset and
       loads only while the request is low and the acknowledge has been seen
       low.
     - bench run ``stall_clear_reset`` (port reset in the take cycle, flag
       and clear assertions); ``scripts/crossing_registers.sh`` (fails on the
       previous register port); port trace against the frozen revision
   * - R18
     - high
     - The core ran while the register port had never been reset. The
       port's handshake flops then hold random values, and the core can take
       a commit of an unchecked set or a stall-count clear. RTL simulation
       hid it, and the four-state check of the final netlist showed the stall
       count unknown.
     - Both resets must be asserted at power-up, with the register port
       reset starting before the core reset ends (specification, Resets;
       integration notes). No RTL can tell a port that was never reset from
       one that was.
     - ``scripts/xcheck.sh`` on RTL and on the final netlist, with both
       resets at power-up
