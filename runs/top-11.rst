top-11: the top routed on the signed-off slice, and its first whole sign-off
===========================================================================

RTL of commit 20912fe, flow of commit 9251b5e, the views of the ECO'd slice
(run slice-eco-2), outline 454.032 x 199.26 um. Built in a worktree of its
own from synthesis to GDS by ``make top-final``, at seven threads to global
route and fourteen for detailed routing.

The tree stage (run top-10's scheme, with the slices set 20 ps late) gave::

    [INFO FLW-0406] 85 clock gates split into 570 more copies of at most 16 registers within 30 um
    [INFO FLW-0412] 23 enable trees of 259 buffers in front of split clock gates
    [INFO FLW-0405] clock clk at slow: 8203 registers, 349.9 to 471.7 ps, mean 409.5 ps
    blu: u_slice0 clock pin at 189.9 ps, top registers at 409.5 ps, slice window 251 ps

Every register but the reset synchronizer's two (349.9 ps) lay between 377.7
and 471.7 ps. Repair after the tree left -23.8 ps and added 8,044 hold
buffers (9,363 in run top-10, where the slices were matched without the lag).
Repair at global route reached +0.04 ps with 149 more hold buffers, global
route had no overflow, and detailed routing reached no violation after five
passes (12,439, then 1,852 after the second pass) in about 40 minutes.

Two fixes were needed on the finished database. The GDS merge stopped on the
slice's SRAMs, whose layouts are empty like the ROB's, so
``GDS_ALLOW_EMPTY`` now names both. Sign-off's netlist reader refused the
trunk's nets, which carried the names of the buffers that drive them; six
nets were renamed on the routed database by ``flow/blu/names.tcl``, and the
trunk script now names them apart.

The whole sign-off run (configuration ``signoff/blu.toml`` pointed at this
build) passed lock, design, bench, coverage, mutants, gatesim, size,
structure, crossings, placement, grid, macros, parasitics, corners, power,
lvs, routing, exceptions, constrained and sdc. It failed::

    fail setup/func/SS: -0.01872 ns (at least 0), u_track/line_rot[0]$_DFF_P_/QN to u_rob/g_out[13].byte_q[3]$_DFF_P_/D; 27 of 19010 endpoints miss, by 0.1623 ns in all
    fail slew/func/SS: 27 pins over; worst u_xbar/_8914_/Y 0.4351 ns (at most 0.32)
    fail macros: 16 of 1868 macro inputs differ from the synthesised netlist: u_slice3/scan_in[0], ...
    error registers: 119 of 8314 registers' next states are undecided, with differences elsewhere: u_desc.digit_q[2][15], ...
    fail drop/VDD: 4.0196 % (at most 1.5), 28.1 mV at u_rob/g_ram[2].u_ram/u_macro (194.26, 175.92)
    fail drop/VSS: 4.1501 % (at most 1.5), 29.1 mV at u_slice1 (174.192, 79.92)
    fail port_skew/func/SS/clk: 0.095936 ns (at most 0.04445), u_reset_sync/second_stage$_DFF_P_/CLK at 0.2783, mean 0.3743

Hold passed at every corner. The equivalence misses come from the chains
that the flow stitches through the slices: the slices' scan inputs are
rewired, and sign-off reads them as macro inputs. The drop is a grid
problem of the top over the ROB banks and the slices. The reset
synchronizer's early clock, which let repair close the reset paths into the
gate enables, is too early for the port skew rule.

.. image:: top-11-routed.png

The top's ECO stage (``make top-eco``) then ran on this database with the
sign-off run's extraction. Its level step put one BUFx12 ahead of the reset
synchronizer's register group, and repair at 5 ps of setup margin and 4 ps of
hold margin changed 84 cells::

    ECO start, sign-off parasitics        setup -19.51 ps (TNS -309.9 ps)   hold +0.92 ps
    ECO repaired, before routing          setup +5.13 ps                    hold +4.23 ps
    ECO cells changed: 84, nets rerouted: 1762

Its detailed route of the 1,762 nets had 1,341 violations left at 20% of its
first pass when it was stopped at the end of the session, so no ECO'd top
exists, and the misses above stand.

The flat script (``make flat``) joined both routed levels (this top and the
slice of run slice-eco-2, each with sign-off's SPEF). At SS in functional
mode::

    FIGURE flat_setup_slack_ps_func_slow -128.0
    FIGURE flat_hold_slack_ps_func_slow 19.4
    FIGURE flat_insertion_max_ps_func_slow 499.3
    FIGURE flat_skew_ps_func_slow 204.3
    flat: earliest sink u_reset_sync/second_stage$_DFF_P_/CLK, latest u_slice2/g_stage[1].u_ram.u_low/clk

The setup miss lies on the slices' reset: synthesis merges the four
``slice_rst_n`` registers into one, which drives all four slices, and the
slice views carry no clock-gate check behind ``rst_n``, so the top's own run
cannot see it. The skew is set by the synchronizer's early clock. In shift
mode OpenSTA passes no clock through a gate whose test enable is held at 1,
so the gated registers have no arrival there and the flat shift run cannot be
judged.

The flat script's check of the slice port budgets timed no slice pin on the
flat netlist (the hierarchical pins carry no arrival there), so it now fails
on that, and the budgets are not judged by it yet.
