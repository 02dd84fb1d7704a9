Release 1.1 with the queued latency cases: a clean build
========================================================

This run rebuilt release 1.1 from a clean clone on a new host of the same
kind, with an empty build folder, after the latency run gained its cases of
a descriptor queued behind (interface specification, Latency and
throughput). The RTL, the flow and the patch's layout steps are those of run
release-1.1, so the run shows whether the layouts come out the same, and what
sign-off says of release 1.1 now that its latency run fails.

Set-up
------

::

    git clone /work/main repo && cd repo
    ln -s /var/cache/tambov-blu/run/build build    # an empty folder

The layout stages ran from commit f7f6e89, started at 16:37 by hand in the
order that ``make signoff`` uses: ``make frozen-start``, ``make
v1.1-slice-final``, then in the copy ``slice-views``, ``-j 2 slice-eco-views
top-final``, ``top-parasitics`` and ``top-eco``. The commits after f7f6e89
change no input of those stages (the case generator in the patch, the
pending list and documents), so the clone was brought to each new commit with
``git pull`` and ``make v1.1-source`` before the sign-off runs, which read
the new cases and pending rows. The stages are stamped by the content of
their inputs, and none ran again.

The slice
---------

The slice came out as in run release-1.1: 12,205 cells at synthesis, and
the same figures in sign-off. Its first sign-off run (commit ee96424) failed
on the record, since a run whose latency run fails gives no
``bench_first_write_cycles``::

    FAIL  record       15 of 16 items passed, 0 s
            fail measured: 1 recorded figures were not measured: bench_first_write_cycles

With that row in the pending list (commit aac77b0) the run ended::

    OPEN  bench        14 of 15 items passed, 193 s
    OPEN  mutants      0 of 1 items passed, 229 s
    OPEN  gatesim      22 of 24 items passed, 313 s
    OPEN  record       15 of 16 items passed, 0 s
    SIGNOFF OPEN blu_slice (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, record; not applicable: lock, antenna, rebuilt, levels, faults

Every other check passed, with the figures of run release-1.1: setup
+5.973 ps at SS, hold +5.316 ps at FF, 135,050 um of wire and 30.392 mW.

The top
-------

The top's stages ran beside the slice's ECO and were done at 21:15, with the
ECO's four passes as in run release-1.1 (154 cells changed in the first,
SLVT 0.13% after the fourth). Its sign-off run (commit aac77b0) ended::

    OPEN  levels       0 of 1 items passed, 0 s
            fail blu_slice: build/signoff/blu_slice/report.json says OPEN [open: listed at the block's level]
    OPEN  goals        2 of 3 items passed, 0 s
            error bench_first_write_cycles: this run measured no figure bench_first_write_cycles; ...
    OPEN  record       16 of 17 items passed, 0 s
    figures: ... synth_cells=44324 die_area_um2=90470 ... wire_length_um=4.7107e+05 power_mw=213.34 period_ns=0.889 setup_slack_ns=0.005242 hold_slack_ns=0.003811 ...
    SIGNOFF OPEN blu (not signed off): 23 passed; open: bench, coverage, mutants, gatesim, levels, goals, record; not applicable: lock, antenna, rebuilt, faults

The levels check is open because the slice's run is, and sign-off counts it
under the slice's rows. Every figure equals run release-1.1's: setup
+5.242 ps at SS, hold +3.811 ps, 44,324 cells at synthesis, 471,070 um of
wire and 213.34 mW.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - figure
     - release-1.1
     - this run
   * - slice sign-off
     - SIGNOFF PASS, 29 checks
     - SIGNOFF OPEN, 24 pass, 5 open on the latency run
   * - top sign-off
     - SIGNOFF PASS, 30 checks
     - SIGNOFF OPEN, 23 pass, 7 open on the latency run
   * - ``first_write_cycles``
     - 15
     - 29 (latency run fails)
   * - coverage, mutants
     - 100%; 27 of 30 (top), 29 of 30 (slice)
     - not judged, the checks stop on the latency run
   * - setup, hold (top)
     - +5.242, +3.811 ps
     - the same
   * - setup, hold (slice)
     - +5.973, +5.316 ps
     - the same

The own checks (``make -j 5 own-checks`` in the copy, 21:38 to 22:01) all
passed with run release-1.1's figures::

    IR PASS 2.409% within 3.0%
    PASS SLVT share 0.55% within 28.0%
    PASS SLVT share 0.13% within 28.0%
    XSIM PASS
    SCAN PASS 4 chains through all 4536 scan flops
    SCAN PASS 8 chains through all 26360 scan flops
    FLAT PASS func slow
    FLAT PASS func fast
    FLAT PASS shift slow
    FLAT PASS shift fast

Flat timing gave setup +5.0 ps at SS, hold +1.8 ps at FF, insertion 425.4 to
517.1 ps and skew 91.7 ps at SS, and a need of 532.3 ps after the slices'
``lane_`` pins. CI (``.ci/run``) passed on a clean clone of aac77b0 in 701 s
with an empty HOME, its function runs ending in SIGNOFF PARTIAL with the
latency rows open.

Not run
-------

The ``--release`` runs, which allow nothing open, and ``make handoff``,
``make pictures``, ``make ir-spread``, ``make bus-plan``, ``make
slice-budgets`` and ``make neighbour-clock`` were not run on this build.
