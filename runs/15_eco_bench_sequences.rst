ECO bench: seventeen sequences in twelve runs
=============================================

The ECO revision has seventeen bench sequences: its five own and the twelve
of the base. The sign-off bench takes at most twelve runs from the design
file, and an ``[[extra_bench]]`` counts for coverage and mutants only, so
until now five base sequences (``parameter_change``, ``commit_boundary``,
``register_reset``, ``stall_clear_reset``, ``registers``) ran on the ECO
RTL in a script of the project's own and were never simulated on the ECO
revision's netlists.

Change
------

A run's ``+test`` may now name several sequences, separated by commas. The
bench plays them in turn. Between two sequences it asserts both resets
(``rst_n`` and ``reg_rst_n``) for at least four core and two register-port
cycles, sets every bench variable back to its start value, reseeds its
random stream from the run's seed, and starts the next sequence at a time
where both clocks stand in their phase of time 0 (a multiple of their
common period, 60 ns at 7.5 and 20 ns). Each sequence keeps its own checks
and prints its own ``BENCH FAIL [name]`` lines. The run ends with
``BENCH PASS`` only when no sequence failed.

The ECO design file pairs each register-port sequence with a base sequence:

========================================  ==================================
run                                       sequences
========================================  ==================================
``test=credit_stress,parameter_change``    credit stress, then parameter change
``test=gap_latency,commit_boundary``       gap latency, then commit boundary
``test=strip_flush,registers``             strip flush, then registers
``test=core_reset,register_reset``         core reset, then register reset
``test=input_gaps,stall_clear_reset``      input gaps, then stall clear reset
========================================  ==================================

The workload stays a run of its own and gives the figures, and the five ECO
sequences and ``odd_widths`` keep their runs. The ``[[extra_bench]]``
entry, its script and the pending row are removed, and ``make ci`` runs the
ECO configuration's design and bench checks instead.

Results
-------

On the ECO RTL (``make eco-rtl``), built with the sign-off command's
Verilator options, the output of each second sequence equals that of the
same sequence in a run of its own, line for line, for all five pairs. The
reset and the clock phase make this so; before the phase was aligned, the
random draws of ``registers``, ``register_reset`` and ``stall_clear_reset``
fell differently and their hold counts differed, though every check passed.

``signoff run signoff/sgm_engine_eco.toml --only design,bench -j 4``:

::

    PASS  design       14 of 14 items passed, 0 s
    PASS  bench        16 of 16 items passed, 16 s
    figures: bench_pixels_per_cycle=0.9907 bench_latency_cycles=7

A merged run was then shown to fail on a fault that only its second
sequence catches. In a copy of the ECO RTL, the register port clamps a
large penalty above 224 to 223 instead of 224
(``sgm_register_port.sv``, ``penalty_large_written``). ``strip_flush``
alone passes on that copy, and ``registers`` alone fails. The same sign-off
command, with the faulty copy as build/eco/rtl:

::

    FAIL  bench        15 of 16 items passed, 16 s
            fail run/test=strip_flush,registers,revision=eco: BENCH FAIL [registers]
            cycle 229: register 1 reads 000000df, expected 000000e0, after:
            sequence strip_flush ended with no error

With the merged runs, the ECO configuration's coverage and mutants checks
pass (``--only coverage,mutants -j 4``), with the three survivors of the run
record "Mutants: three survivors", and the base configuration's design,
bench, coverage and mutants checks pass with the changed bench (its runs
are unchanged, so the base needs no merged run). The gate-level runs of the
merged runs passed in the release's whole sign-off (run record "Release
1.2: the sized clock branches in one whole run", ``gatesim`` 24 of 24).
