top-14: M5 and M7 at 5.4 um over the core
=========================================

RTL of commit d7c41d7 (unchanged, synthesis of top-13 reused), flow of
commit 159d721 and the grid of commit bb8113b (``flow/blu/pdn.tcl``: M5 and
M7 at 5.4 um over the core, for the IR drop in the strips, see
``runs/ir-trials.rst``), outline 454.032 x 199.26 um. The grid script's
comment in the working tree during this build was an earlier draft, whose
figures came from trials that left the ROB banks unpowered; bb8113b carries
the corrected comment, with the same grid commands. Built in ``build/`` with
``make top-grt TOP_CORES=8`` and ``make top-final TOP_CORES=12``, on the
views of the routed slice of run slice-10, beside the top-13 ECO runs.

Stages
------

Placement with its repair reached -4.1 ps of setup (top-13: -3.1 ps). The
tree stage split 85 clock gates into 562 more copies (top-13: 87 and 574),
hung 2 port-register groups up and put 12 behind a buffer (top-13: 3 and
8)::

    [INFO FLW-0430] port registers before: 1322 port registers at 338.0 to 416.3 ps, mean of all registers 378.2 ps, 0 over 44.5 ps
    [INFO FLW-0405] clock clk at slow: 8206 registers, 368.9 to 457.3 ps, mean 408.0 ps
    [INFO FLW-0430] port registers after: 1322 port registers at 377.0 to 446.8 ps, mean of all registers 408.0 ps, 0 over 44.5 ps

The registers span 88.4 ps at SS on the flow's estimate (top-13: 53.1 ps).
Repair after the tree started at -108.8 ps on 1,533 endpoints and left
-62.6 ps on 589 (top-13: -45.4 ps on 45), worst on the station-gate enables
behind ``lane_valid``, and added 9,082 hold buffers (top-13: 7,751).

Global routing ended without overflow after 13 extra passes (top-12: 19,
top-13: 12)::

    M2 17.12%  M3 14.07%  M4 15.59%  M5 4.80%  M6 11.46%  M7 0.69%   overflow 0

M5 has 1,188,302 tracks after the grid's share (top-13: 1,224,789), M6
1,151,856 (1,157,144), M7 1,308,780 (1,485,252). The repair there started at
-89.9 ps on 1,639 endpoints and ended at +0.039 ps with none missing; hold
repair added 663 buffers (top-13: 256). The top has 55,935 cells.

Detailed routing took 1 h 28 min at twelve threads and left no violation
after nine passes (top-13: six)::

    violations after each pass: 23117 4298 3243 177 16 2 1 1 0
    wire: M2 103,377  M3 135,598  M4 128,711  M5 38,071  M6 79,355  M7 8,836 um, 493,950 in all (top-13: 473,492)

.. image:: top-14-routed.png

The routed top-14, drawn by ``scripts/picture_routed.tcl``.

Sign-off on the routed top, before its ECO
------------------------------------------

``signoff run signoff/blu.toml -j 13 -D layout=build/blu/results/asap7/blu/base
-D slice_views=build/eco_slice/views --out build/signoff/blu_t14r`` (run
signoff-top-4), with the ECO'd slice's views, so that each slice counts with
its own run's power (30.54 mW). Its items::

    fail setup/func/SS: -0.53247 ns (at least 0), u_track/line_data[298]$_DFF_P_/QN to u_rob/g_out[17].byte_q[2]$_DFF_P_/D; 1371 of 19008 endpoints miss, by 172 ns in all
    fail setup/func/TT: -0.12852 ns, 48 of 19008 endpoints miss
    fail hold/func/FF: -0.11574 ns (at least 0), l1_ret_data[328] to u_track/line_data[328]$_DFF_P_/D; 397 of 19007 endpoints miss (and hold at SS and TT, both modes)
    fail slew/func/SS: 115 pins over; worst u_rob/_15002_/A 0.7665 ns (at most 0.32)
    fail port_skew/func/SS/clk: 0.20023 ns (at most 0.04445), u_track/line_data[315]$_DFF_P_/CLK at 0.6012, mean 0.4009; 227 of 1260 port registers over
    fail drop/VDD: 2.049 % (at most 1.5), 14.3 mV at u_slice2 (277.632, 79.92)
    fail drop/VSS: 2.1889 % (at most 1.5), 15.3 mV at u_slice1 (174.192, 79.92)
    fail gds/cells: 1 cells differ between the GDS and the database: blu_slice is not drawn as in its library
    PASS  power  (each blu_slice counts with the 30.54 mW of its own run)

The verdict::

    figures: ... synth_cells=43479 die_area_um2=90470 core_area_um2=89064 cell_area_um2=7464.1 wire_length_um=4.9395e+05 power_mw=215.25 period_ns=0.889 setup_slack_ns=-0.53247 hold_slack_ns=-0.11574 timed_endpoints=39206 ...
    SIGNOFF FAIL blu (not signed off): 23 passed; failed: drc, lvs, slack, clocks, electrical, record; open: ir; not applicable: frozen, antenna, rebuilt, faults

Routing, levels (the ECO'd slice's own run found) and power pass; the record
check fails on setup, hold and wire length against top-11's recorded
figures. DRC ran its deck on 184 of the die's 920 windows and failed only on
``gds/cells``, and LVS failed, because the top's GDS merges the routed slice it was built on,
while this run's slice views are the ECO'd slice's; that is a property of
this run's set-up, not of the layout.

The IR figures are those that the trials foresaw (2.04% and 2.18%): the
strips now hold, and the worst drop is at the middle of the slices, where
the check puts each slice's current. On this run's database and power,
``make ir-spread IR_SPREAD_RUN=build/signoff/blu_t14r`` gives::

    FIGURE ir_spread_pct_VDD 1.221   (8.5 mV at a filler by ROB bank 4)
    FIGURE ir_spread_pct_VSS 1.101   (7.7 mV at the clock buffer of ROB bank 5)
    IR_SPREAD PASS

In the check's own model the ROB banks read 11.7 mV (1.68%) on VDD and
10.1 mV (1.44%) on VSS, from its voltage file.

Timing is much worse than top-13's before its ECO (-11.5 ps). The worst
path's launch clock reaches ``u_track/line_data[298]`` at 633.6 ps, 232 ps
after the mean: from ``clkbuf_4_13_0_clk`` (BUFx8 at 253.1, 142.3 um, 10
loads, 78.9 fF, its net running from y = 71 um to 197 um) the port-delay
buffer ``blu_port_delay_3`` at 240.9, 197.1 um shows 220.6 ps. Its data then
leaves through ``u_track/_6054_``, an INVx1 driving 43.5 fF with a 698 ps
slew. Both were invisible to the flow's estimates (port registers within
446.8 ps after the tree, setup +0.039 ps after global route). The top's ECO
has not run on top-14.

Cause
-----

Found after the run, from its logs and routed database. The +0.039 ps was
the global-route repair's own figure; the stage then placed the repair's
cells (663 hold buffers, 798 cells resized) and routed their nets again, and
its closing estimate was already -568.2 ps (``FLW-0009`` in the stage log;
top-13 at the same point: -22.6 ps). That reroute took 205 s (top-13: 30 s):
it ran through the ROB's rotate logic at the die's middle, where the first
route had needed 13 extra passes to clear overflow, and the nets it routed
went round the full crossing. ``make detours`` (``scripts/net_detours.py``)
on the routed database::

    top-14: DETOURS nets 57506, over 50 um 114, over 100 um 44
      243.9 um over:   264.8 um routed, pins span   20.9 um,   3 pins, line_data\[306\]
      240.9 um over:   405.0 um routed, pins span   91.2 um,  11 pins, clknet_4_13_0_clk M2 11 M3 17 M4 17 M5 199 M6 51 M7 112
      228.5 um over:   249.4 um routed, pins span   20.9 um,   3 pins, line_data\[298\]
    top-13: over 50 um 26, over 100 um 1 (106.3 um)

The clock net runs from its driver at y = 142 um down between slices 1 and 2
to y = 53 um and back, to reach port-delay buffers 55 um above it; the worst
path's data net ``line_data[298]`` is the third. Top-14's grid takes some
of the tracks there (M3 2.3%, M4 1.2%, M5 3.0% fewer than top-13), and the
placer's routability mode ended at a weighted congestion of 1.17 (top-13:
1.14), so the crossing was full where top-13's still had room.

Routing the whole of top-14's global-route database again from scratch (in a
scratch session, on the same cells and places) gave -155.2 ps on the global
route's estimate; with ``-critical_nets_percentage 10`` exactly the same;
resistance-aware (``-resistance_aware``) -35.2 ps, 499 ps in all, and hold
+1.05 ps. The placement estimate of that database is -61.5 ps. The flow's
global router is resistance-aware from run top-15 on
(``ENABLE_RESISTANCE_AWARE`` in ``flow/blu/config.mk``), and the ECO's
reroute with it.
