signoff-top-2: whole sign-off of the routed top-12, before its ECO
=================================================================

``signoff run signoff/blu.toml -D layout=build/blu/results/asap7/blu/base
--out build/signoff/blu_t12r``: the flow's routed top of run top-12 (commit
d7c41d7), with the views of the ECO'd slice written from sign-off's
extraction. The configured layout, the ECO stage's, did not exist yet. The
run took 31 minutes (DRC the longest).

.. list-table::
   :header-rows: 1

   * - result
     - checks
   * - pass (21)
     - lock, size, coverage, placement, bench, design, structure, grid,
       crossings, equiv, macros, parasitics, corners, gatesim, rtl, mutants,
       power, exceptions, constrained, sdc, goals (72.0 GB/s, 14 cycles)
   * - open (pending rows)
     - ir (2.55% VDD, 2.58% VSS, both at slices), clocks (port skew, the
       shuffle's register-file outputs 87.9 ps after the mean at SS),
       electrical (slew on 56 pins, worst 429.8 ps)
   * - fail
     - slack (setup -82.1 ps at SS on 162 endpoints, hold -25.0 ps at FF on
       225), routing, drc and lvs (the 19 violations and 12 shorts at the
       slices' north edge), levels (the slice's report predated the top's RTL
       change), record (the figures differ from the recorded top-11 row)

The slice was then signed off again on the same layout and the current RTL
(``signoff run signoff/blu_slice.toml``): SIGNOFF PASS, 28 checks, which
clears the levels item for the next top run. The own IR sum of the two
levels is 2.861% (``scripts/ir_sum.py`` on the two reports), within the 3%
budget, though the top alone is over its 1.5% share.

Flat timing (``make flat FLAT_TOP_RUN=build/signoff/blu_t12r
FLAT_SLICE_RUN=build/signoff/blu_slice_eco``) on this top and the ECO'd
slice::

    FIGURE flat_setup_slack_ps_func_slow -82.1
    FIGURE flat_hold_slack_ps_func_slow 12.1
    FIGURE flat_insertion_max_ps_func_slow 531.6
    FIGURE flat_skew_ps_func_slow 155.2
    FIGURE flat_slice_input_arrival_ps_slow 441.3
    FIGURE flat_slice_output_need_ps_slow 619.1
    FIGURE flat_setup_slack_ps_func_fast 140.3
    FIGURE flat_hold_slack_ps_func_fast -21.7
    FIGURE flat_skew_ps_func_fast 127.5
    FIGURE flat_slice_input_arrival_ps_fast 324.1
    FIGURE flat_slice_output_need_ps_fast 433.9

The flat worst paths are now the top's own (the ROB output bytes at SS, the
slices' lane_data into the shuffle at FF), and they agree with the top's own
run, so the views no longer hide the boundary. The slices' reset paths,
-128 ps in the flat run of top-11, are gone from the list. Shift mode is
still not judged (no clock through a gate whose test enable is held at 1).

The scan shift check on this run's netlist (``scripts/scan_shift.py`` on
``build/signoff/blu_t12r/layout/final.v`` with the slice's signed-off
netlist) passed: eight chains through all 26,304 scan flops (three more than
top-11, the reset copies), the longest 3,289 flops, 3,545 shift cycles in
1,351 s.
