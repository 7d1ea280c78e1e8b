Placement: channel mouths and the pair capture
==============================================

The floorplan check on the placed database of RTL 758684b (run 4) passed every
item but the channel mouths::

    FAIL mouth vertical,2/vertical,3: 273 nets through 270 Metal3 and Metal5 tracks, 101% (limit 60%)
    FAIL mouth upper_right,0/upper_right,1: 300 nets through 270 Metal3 and Metal5 tracks, 111% (limit 60%)

Of the nets leaving a pair channel, 128 were captured words. Every macro had
its own capture register and the bank select took all four after the mouth,
so two words left each channel where the plan allows one. Commit 9f5c6cf
moved the select between the two facing macros in front of a single capture
register for each pair, which also halves the capture flops from 768 to 384.
The bench and the port trace are unchanged.

The flow was rerun from synthesis on that RTL (run 5). At global placement
the two end pairs read 155 nets (57%), as planned, but the four inner pair
channels and the minima channel still read 85 to 128%, with 170 to 350 cells
more inside each channel than its fence holds::

    PASS mouth vertical,0/vertical,1: 155 nets through 270 Metal3 and Metal5 tracks, 57% (limit 60%), 615 cells inside
    FAIL mouth upper_left,0/upper_left,1: 345 nets through 270 Metal3 and Metal5 tracks, 128% (limit 60%), 903 cells inside
    FAIL keep_outs: 19 keep-outs, 0 with rows []; 7 of 7 channels fenced; 1070 cells on the wrong side of a fence

These are buffers that timing-driven global placement adds and places without
regard to the fences. Detailed placement of run 5 then moved 5,036 cells out of
the macro column, took 39 minutes and left the lanes spread out: the placed
slow-corner WNS fell to -16.7 ns, with unit-size gates driving 0.1 pF over long
wires. Run 5 is not used.

The fix is in the flow: the fences must hold during global placement and the
cells that land in the column must be kept out of it before legalization.
