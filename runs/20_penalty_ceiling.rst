Case bench: path values at the penalty ceiling
==============================================

The path minimum compares u(d) as 9-bit values (0 to 286). The ninth bit
only matters when a path value has reached the ceiling C + P2 and P2 is at
least 194, so that u(d) = C(d) + Lp(d) reaches 256. It then changes M only
when the pixel's least u(d) lies above the low eight bits of such a u(d),
which needs every cost of the pixel to be at least 1. None of the bench
cases has such a pixel: the strips with P2 = 224 (``odd_widths`` 17 x 12
and ``registers`` 16 x 1) are ridges, whose zero-cost disparity keeps the
least u(d) at 0. A fault that drops the ninth bit of a pair's even member
in the path minimum's pair stage (``partial_stage3[9*(2*pair) +: 8]``)
therefore passes every run of the sign-off bench.

Case and bench
--------------

The case generator has a new pattern and scenario, ``penalty_ceiling``:

==========  ====  ====  ======================================================
strip       P1    P2    costs
==========  ====  ====  ======================================================
20 x 20     200   224   eight ridge rows, then per pixel a ridge, one cost of
                        1 to 31 at every disparity, or random costs of 1 to 31
19 x 16     96    210   the same
==========  ====  ====  ======================================================

The ridge rows hold the values away from the zero-cost disparity at the
ceiling, so that later rows see u(d) of 256 to 286. The bench of the
sign-off configuration and its case list are locked files, and its runs load
fixed case names, so the case is played by a bench of its own,
``tests/case/sgm_engine_case_tb.sv``. It takes any case folder
(``+case=NAME``), configures each strip through the register port (P1, P2,
width, then the row count, which commits), feeds the cost beats with random
input gaps, returns credits one at a time with random delays and pauses,
and compares every sum beat with the case's expected beat. It also checks
that no sum beat comes without a credit, that every cost beat is taken and
that no beat follows the last. ``scripts/case_bench.sh`` builds it with
Icarus Verilog and the PDK's SRAM models and runs it. ``make ci`` runs it
on the base RTL and on the ECO revision's RTL.

Results
-------

``scripts/case_bench.sh`` on this commit's RTL, seed 1 (752 beats, 1,268
cycles, 190 input gap cycles, 84 cycles out of credit, 1.5 to 1.8 s):

============================================  =====================================
RTL                                           result
============================================  =====================================
base                                          ``CASE PASS penalty_ceiling``
ECO revision (``make eco-rtl``)               ``CASE PASS penalty_ceiling``
base, even member cut to 8 bits (line 28)     ``CASE FAIL``, 10 errors, first at sum beat 168
ECO revision, the same fault                  ``CASE FAIL``, first at sum beat 168
base, odd member cut to 8 bits (line 26)      ``CASE FAIL``, first at sum beat 168
============================================  =====================================

::

    case error 1: sum beat 168 (strip 0, beat 168 of the strip) expected
    9b26c...07b5d86d9d9805d5731c496e5b... seen 9b26c...07b5d8725e4815e1761d296e5b...

Beat 168 carries lane 1's pixel at row 9, column 0, the first pixel behind a
row whose M is wrong. The bench was also seen to fail on a copy of the case
with one bit of one expected sum beat flipped, and to pass
``strip_flush`` and ``parameter_change`` on both revisions. A copy of the
engine recurrence with the path minimum's compare tree, run outside the
repository, gives 210 of the first strip's 400 pixels and 112 of the
second's 304 with a changed sum under the even-member fault, and no pixel
in any of the thirteen earlier cases.

What this does not cover
------------------------

- The case bench is not the sign-off bench, so the sign-off command's
  coverage, mutants and gate-level simulation do not run it.
- Only the faults above were tried on it. Other cuts of u(d) or of the
  normalized value elsewhere in the aggregators were not tried.
