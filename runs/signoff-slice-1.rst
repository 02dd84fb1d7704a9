signoff-slice-1: first whole sign-off run of the slice
======================================================

We ran ``signoff run`` whole on the routed slice of run slice-7 (RTL
db57e12), from a copy of its final database, GDS and synthesized netlist,
so that the next flow run could not overwrite them while the check ran. The
configuration was ``signoff/blu_slice.toml`` with its ``[files]`` pointed at
the copy. It took about five minutes.

Of the checks that judge the layout, placement, grid, macros, size,
structure, crossings, equiv, rtl, parasitics, corners, clocks, sdc,
constrained, exceptions, routing, lvs, drc, power and ir passed. The misses::

    fail setup/func/SS: -0.015027 ns (at least 0), u_output.out_done_buf[0]$_SDFFE_PN0P_/QN to u_output.format_data[101]$_DFF_P_/D; 5 of 9366 endpoints miss, by 0.04218 ns in all
    fail hold/func/FF: -0.001066 ns (at least 0), seg_data_q[74]$_DFF_P_/QN to g_stage[1].u_ram.u_high/wd_in[10]; 1 of 9366 endpoints miss, by 0.001066 ns in all
    fail slew/func/SS: 26 pins over; worst u_capture.g_buffer[3].g_slot[2].data_q[44]$_DFF_P_/D 0.3303 ns (at most 0.32)
    fail synth/test=opening: fails from seed1, seed2, seed3, ones: BENCH FAIL write_gbps 67.636 is below 72
    error run: runs/signoff.csv has no row for blu_slice: run once with --record, and commit it

The timing and slew misses are those of the flow's own report on slice-7 and
are for the ECO stage, which has not run yet. The gate-level miss is the
opening stream's, which the RTL shares. Bench, coverage and mutants stand
open for the same run. The verdict was SIGNOFF FAIL, because these items
were not yet in the open list when the run was made. A second whole run on
the same copy, with every miss listed in ``signoff/pending``, gave::

    SIGNOFF OPEN blu_slice (not signed off): 21 passed; open: bench, coverage, mutants, gatesim, slack, electrical, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - limit
   * - setup slack, func, SS
     - -15.0 ps
     - 0
   * - hold slack, func, FF
     - -1.1 ps
     - 0
   * - utilization (cells, taps and SRAMs over the core)
     - 53.9%
     - 54%
   * - clock insertion from the slice's clk pin, SS
     - 233 ps
     - window of the clock plan
   * - clock skew, SS
     - 31 ps
     - 25 ps window of the clock plan
   * - static IR drop
     - 0.27%
     - 1.5%
   * - power, sustained workload, TT
     - 30.3 mW, of which 22.7 mW the four SRAMs (estimate from their stated 2.5 mW)
     -
   * - cells, synthesized and placed
     - 11,992 and 14,623
     - 44,000 planned
   * - SLVT share (own script)
     - 0%
     - 28%

Not run here: the flat timing of both levels, since the top is not routed.
The clock window of the plan (25 ps) is missed by the slice's own 31 ps of
skew, which the flat script will judge once it can run.
