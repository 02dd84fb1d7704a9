top-15: top-14's tree, routed resistance-aware
==============================================

RTL of commit d7c41d7 (unchanged; synthesis of top-13), floorplan,
placement and clock tree of run top-14 (grid of commit bb8113b: M5 and M7
at 5.4 um over the core), and the global and detailed routing of commit
0d5e024, whose global router is resistance-aware
(``ENABLE_RESISTANCE_AWARE = 1``, see ``runs/top-14.rst``, Cause). Built in
``build/`` with ``make top-grt TOP_CORES=8`` and ``make top-final
TOP_CORES=12`` on top-14's database from the tree on. The grid script's
committed comment differs from the draft that top-14's floorplan read (the
commands are the same), so the floorplan stage's input stamp was brought up
to date by hand rather than building the floorplan again.

Global route
------------

The first route needed 13 extra passes, as top-14's, and ended without
overflow, with 566,748 um of wire (top-14: 573,958)::

    M2 16.01%  M3 12.78%  M4 15.00%  M5 4.05%  M6 13.27%  M7 2.16%   overflow 0

The repair there started at -66.4 ps on 667 endpoints (top-14: -89.9 ps on
1,639), resized 370 cells, added 16 buffers and 242 hold buffers (top-14:
798, 59 and 663) in 785 s (top-14: 2,229 s). The reroute after it took 19 s
(top-14: 205 s), and the stage's closing estimate is +0.115 ps (top-14:
-568.2 ps)::

    [INFO FLW-0009] Clock clk slack 0.115

Detailed route
--------------

Detailed routing took 1 h 4 min at twelve threads (29.5 GB at its peak) and
left no violation after six passes (top-14: nine passes, 1 h 28 min)::

    violations after each pass: 20187 3679 2959 177 6 0
    wire: M2 95,125  M3 121,162  M4 119,802  M5 29,504  M6 89,964  M7 16,335 um, 471,893 in all (top-14: 493,950)

``make detours`` on the routed database::

    DETOURS nets 56977, over 50 um 10, over 100 um 0
       89.9 um over:   165.6 um routed, pins span   75.8 um,   3 pins, net8612

(top-14: 114 and 44; top-13: 26 and 1).

Sign-off timing before the ECO
------------------------------

``signoff run signoff/blu.toml -j 2 --only slack,clocks,electrical -D
layout=build/blu/results/asap7/blu/base -D slice_views=build/eco_slice/views
--out build/signoff/blu_t15r`` (run signoff-top-5, a part of sign-off only)::

    fail setup/func/SS: -0.025017 ns (at least 0), u_track/line_rot[1]$_DFF_P_/QN to u_rob/g_out[41].byte_q[6]$_DFF_P_/D; 115 of 19008 endpoints miss, by 0.6616 ns in all
    fail hold/func/FF: -0.002282 ns (at least 0), u_xbar/g_settings[0].keep_bits_q[7]$_DFF_P_/QN to u_shuf/lane[471]$_DFF_P_/SI; 1 of 19007 endpoints miss
    fail slew/func/SS: 61 pins over; worst u_xbar/_8917_/Y 0.4548 ns (at most 0.32)
    fail slew/func/TT: 23 pins over; worst scan_port_scan_in_0/A 0.3699 ns
    fail slew/func/FF: 27 pins over; worst scan_port_scan_in_0/A 0.3598 ns
    (shift mode: the same hold and slew items)

Setup at TT and hold at SS and TT pass (top-14: setup -128.5 ps at TT, hold
-65.2 ps at SS, -95.3 ps at TT and -115.7 ps at FF). The worst path's
capturing clock now comes through ``clkbuf_4_13_0_clk`` with 35.5 fF on its
net (top-14: 78.9 fF, and a 220.6 ps wire to the port-delay buffer).

Scan shift
----------

``python3 scripts/scan_shift.py build/blu/results/asap7/blu/base/6_final.v
--top blu --chains 8 --macro-netlist build/signoff/blu_slice/layout/final.v
--models sim/fakeregfile_64x64.sv sim/fakeram_256x64.sv`` (the recipe of
``make scan-shift`` on this run's routed netlist, before its ECO)::

    simulated 3545 shift cycles, 1326 s in all
    SCAN PASS 8 chains through all 26304 scan flops

ECO
---

The first ECO (``make top-eco TOP_CORES=12`` at commit 0d5e024, on sign-off's
parasitics of this run) started at -25.02 ps of setup and -2.28 ps of hold
in its own session with both corners, sized 17 slew drivers up (no slew pin
left on its reading), changed 161 cells and rerouted 414 nets, and stood at
+5.03 ps and +4.25 ps before routing. Its router stopped once with DRT-1231
(73 nets cleared, as designed), then went 2736, 1110, 1053, 1001 and 998
violations and stayed at 998 for fifteen passes (M2 shorts and end-of-line
keep-out in the ROB's crossing, most on rerouted nets of 40 to 82 pins, such
as ``u_rob/net8803`` with 69 pins and 66 violations). Its first round
cleared the 439 named nets of up to 32 pins and routed again: 998 again. It
was stopped in its second round.

The ECO stage now routes the whole top again after its changes
(``ECO_REROUTE_ALL``, on by default at the top): every signal and clock net
loses its wires and keeps its guide.

That ECO ran at commit 312d801 (``make top-eco TOP_CORES=12``) with the same
repair as the first (161 cells changed, +5.03 ps and +4.25 ps before
routing), cleared the wires of 56,581 nets, and its router left no violation
after six passes, as the flow's own route::

    violations after each pass: 20232 3638 2577 182 1 0
    ECO routing violations: 0
    antennas: 0 net and 0 pin violations
    wire: 472,014 um

On the flow's own extraction, in one session with both corners, it ends at::

    ECO routed, extracted
    worst slack max -28.93
    tns max -350.30
    worst slack min 2.74
    max slew: u_xbar/_8932_/Y 377.85, u_xbar/_9088_/Y 344.33, u_xbar/_8188_/Y 341.41 (limit 320)

The whole reroute wired the design anew and lost what the repair had gained
(top-13's ECO, which kept the unchanged wires, read -0.06 ps on the same
extraction). Its layout (``build/eco_top``) has had no sign-off run.

Rebuilt on a replaced machine
-----------------------------

The machine was replaced, with its build folder, and both levels were built
again from an empty folder on commit fc52633: ``make slice-final
SLICE_CORES=8``, ``make slice-views``, ``make slice-eco`` and
``make slice-eco-views``, ``make top-grt TOP_CORES=8`` and ``make top-final
TOP_CORES=12``. This machine is about twice as fast as the last one (the top
from synthesis to its global route in 38 minutes). Everything came out as
before: the slice's tree (4,525 registers, 236.9 to 284.8 ps at SS), its
ECO (247 SLVT cells of 15,198), the whole sign-off run of the slice
(SIGNOFF PASS, 28 checks, the same figures, and its record check passed),
the global route's closing estimate of the top (+0.115 ps), and its
detailed route::

    violations after each pass: 20187 3679 2959 177 6 0
    Total wire length = 471893 um

The ECO's first step on sign-off's extraction also read as before (setup
-25.02 ps, 661.6 ps in all, hold -2.28 ps; 1,322 port registers at 354.1 to
429.7 ps against a mean of 382.9 ps, 5 over 44.45 ps).

ECO with threshold swaps in place
---------------------------------

With ``ECO_KEEP_SWAP_WIRES`` (commit fc52633) setup is repaired first by
threshold swaps alone, and a cell that only changes threshold keeps its
place and its nets' wires, since the threshold variants of a cell share the
outline and pin shapes. SLVT is offered to the top's ECO, as to the slice's
repair. Commit 7d17b05 added one step: the clock gates whose port registers
come late on average go to SLVT, for the five registers over the skew limit
sit behind ``u_track/u_return_gate/u_icg_split2``, whose enable had 1.5 ps
of slack after the tree, too little to hang the gate a level up. On the
tree's database the swap took that gate's output 6.5 ps earlier at SS.

``make top-eco TOP_CORES=12`` at commit 7d17b05::

    [INFO FLW-0431] 4 clock groups of port registers hang one level up, 0 got a buffer in front, ...
    [INFO FLW-0425] 39 clock gates of late port registers went to SLVT
    ECO slew drivers sized up: 17, slew pins left: 0
    [INFO RSZ-0051] Resized 383 instances: 0 up, 0 up match, 0 down, 383 VT
    ECO threshold swaps: worst slack max 5.14, tns max 0.00, worst slack min -23.67
    [INFO RSZ-0032] Inserted 17 hold buffers.
    ECO SLVT cells 422 of 55417 (0.76%)
    ECO cells changed: 45, nets rerouted: 92
    ECO cells swapped in place to a master of the same footprint, wires kept: 422
    ECO repaired, before routing: worst slack max 5.14, worst slack min 4.25

The repair needed no other setup move. The router stopped once on DRT-1231
(73 nets cleared, as designed), then went 5265, 2114, 2016, 1906 and 1896
violations and stayed at 1896 to its twentieth pass. Its report put them in
the north strip between x = 180 and 260 um, on M2 to M4 (837 shorts, 720
end-of-line keep-outs, 141 spacing), most on the crossbar's and ROB's nets.
Its first round cleared 994 nets of those named (129 larger ones kept) and
began again at 5877, and the run was stopped there. Keeping the swaps' wires
did not save this ECO: the few nets that it routes again cross the ROB's
crossing, where the kept wiring leaves them no room, as in the earlier ECOs
of top-13 and top-15.

Two-pass ECO
------------

``make top-eco TOP_CORES=12`` at commit 5aa5482 runs the ECO in two
passes. The first (``build/eco_top_route``) makes the same changes as above
and routes the whole top again on the kept guides. The second
(``build/eco_top``) starts from sign-off's extraction of the first and
repairs setup by threshold swaps alone (``ECO_SETUP_VT_ONLY``), and hold
with buffers, so that it routes only a few nets again.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - step
     - setup (ps)
     - hold (ps)
     - cells changed, nets rerouted
     - route violations after each pass
   * - first pass, before routing
     - +5.14
     - +4.25
     - 45, 55,987 (whole reroute)
     - 20298 3544 2596 123 0
   * - first pass, flow's extraction
     - +2.46
     - -0.18
     -
     -
   * - second pass, start on sign-off's extraction
     - +2.46
     - +4.54
     -
     -
   * - second pass, before routing
     - +5.84
     - +4.54
     - 17, 28
     - 94 14 14 0
   * - second pass, flow's extraction
     - +6.04
     - -0.18
     -
     -

The whole reroute kept this repair, where the earlier one lost 34 ps: the
threshold swaps do not depend on the wiring, and the buffers and resized
cells of the earlier repair did. In the second pass the port balance hung one
more register group a level up (1,322 port registers at 355.7 to 405.0 ps
against a mean of 383.1 ps, none over the limit before it), which took hold
to -39.6 ps until 14 hold buffers mended it; one cell changed threshold and
two slew drivers were sized up. The top has 55,431 cells, 423 of them SLVT
(0.76%), and 472,058 um of wire.

Sign-off of the ECO'd top
-------------------------

``signoff run signoff/blu.toml -j 8`` on ``build/eco_top`` (run
signoff-top-6), with the pending rows of commit 5aa5482::

    PASS  slack: setup/func/SS +4.2 ps (l1_ret_tag[2] to u_track/line_rot[3]), hold/func/FF +0.1 ps, setup/func/TT +144.6 ps, hold/func/SS +20.3 ps, shift mode the same
    PASS  clocks: port_skew/func/SS 25.0 ps (limit 44.45), 0 of 1260 port registers over
    fail slew/func/SS: 1 pins over; worst u_xbar/_8929_/Y 0.3389 ns (at most 0.32)
    fail drop/VDD: 2.049 % (at most 1.5), 14.3 mV at u_slice2 (277.632, 79.92) [open: tool: ...]
    fail drop/VSS: 2.1889 % (at most 1.5), 15.3 mV at u_slice1 (174.192, 79.92) [open: tool: ...]
    FAIL  drc: 3 of 4 items passed, 1489 s (the deck on 184 of 920 windows; only the pending row failed)
    FAIL  lvs: 7 of 9 items passed (only the pending rows failed)
    SIGNOFF FAIL blu (not signed off): 23 passed; failed: drc, lvs, slack, clocks, electrical, record; open: ir

Every failure but the slew pin was a pending row with nothing left under it:
setup and hold, the port skew, the slew at TT and FF, LVS and DRC (the
ECO'd top merges the ECO'd slice that sign-off reads), and two record rows.
Those rows were removed. The slew pin came with the second pass's own
wiring: its driver sizing read no slew pin on the first pass's extraction.
A third pass on this run's extraction would size that driver, and has not
been run. The record's setup figure (+4.16 ps against top-11's -18.72 ps)
is recorded by the next run.

The project's own checks on this run (``make flat``, ``make scan-shift``,
``make vt-share``, ``make ir-sum``, ``make ir-spread``, ``make xsim``):

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - check
     - figure
     - verdict
   * - flat timing, functional, SS
     - setup +5.2 ps, hold +20.3 ps, skew 78.9 ps, insertion 452.9 ps,
       slice inputs 449.7 ps, need after a slice output 556.8 ps (560)
     - pass
   * - flat timing, functional, FF
     - setup +196.6 ps, hold +0.1 ps, skew 66.8 ps
     - pass
   * - flat timing, shift, SS and FF
     - setup +403.1 and +424.8 ps, hold +29.5 and +4.5 ps, skew not
       judged (earliest sink -inf)
     - fail
   * - scan shift
     - 8 chains, 26,304 flops; slice 4 chains, 4,525 flops
     - pass
   * - SLVT share
     - top 0.76%, slice 1.62% (28%)
     - pass
   * - IR sum
     - 2.466% (3%)
     - pass
   * - IR spread
     - VDD 1.204%, VSS 1.081% (1.5%)
     - pass
   * - four-state reset
     - 955 checks
     - pass

The top's need after a slice output, 640.9 ps on top-13 against its 560 ps
budget, is now 556.8 ps, so that budget is met without the RTL change that
was in view.

Third pass and the recorded sign-off
------------------------------------

Commit 9dc8c0d adds a third pass in place (``build/eco_top``) on sign-off's
extraction of the second (``build/eco_top_swap``, the layout of
signoff-top-6). It ran as ``make top-eco`` runs it, by hand, since the two
passes before were already built::

    ECO start, sign-off parasitics: worst slack max 6.04, worst slack min 0.12
    [INFO RSZ-0034] Found 1 slew violations.
    ECO slew drivers sized up: 1, slew pins left: 0
    [INFO RSZ-0032] Inserted 2 hold buffers.
    ECO cells changed: 3, nets rerouted: 6
    ECO routed, extracted: worst slack max 6.17, worst slack min -0.18 (flow's extraction)

Its router left no violation after four passes (7, 3, 3, 0), with 472,057 um
of wire. ``signoff run signoff/blu.toml -j 12 --record`` on it (run
signoff-top-7), with the pending rows of commit ace70a1::

    PASS  slack: setup/func/SS +3.2 ps (l1_ret_tag[2] to u_track/line_rot[3]), hold/func/FF +4.5 ps, hold/func/SS +24.9 ps, setup/func/TT +144.5 ps; shift mode the same
    PASS  clocks: port skew 25.0 ps at SS, 0 of 1260 port registers over
    PASS  electrical: slew 0 pins over at every corner (worst u_xbar/_8012_/Y 318.7 ps at SS)
    PASS  lvs 7 of 7, drc 3 of 3 (the deck on 184 of 920 windows)
    OPEN  ir: 2.049% VDD, 2.189% VSS [open: tool: ...]
    FAIL  electrical: nothing fails under the pending rows blu:electrical:slew/func/SS and slew/shift/SS: remove the row
    FAIL  record: nothing fails under the pending row blu:record:setup_slack_ns: remove the row
    SIGNOFF FAIL blu (not signed off): 27 passed; failed: electrical, record; open: ir

The only failures are the three pending rows that nothing fails under any
more, which were then removed. With them gone only the IR rows stay open,
and those are 'tool:' rows; that verdict has not been run. The run wrote
its figures to ``runs/signoff.csv`` (setup +3.182 ps, hold +4.538 ps,
472,058 um of wire, 214.4 mW).

The project's own checks on signoff-top-7: ``make flat`` meets every
functional target (setup +4.9 ps and hold +24.9 ps at SS, setup +196.4 ps
and hold +4.1 ps at FF, skew 78.7 ps and 66.8 ps, insertion 452.8 ps, slice
inputs 449.6 ps, need after a slice output 556.7 ps) and fails shift mode on
its skew only (earliest sink -inf; setup +403.1 ps, hold +29.5 and +4.5 ps);
``make vt-share`` 0.76% at the top and 1.62% in the slice, ``make ir-sum``
2.466%, ``make ir-spread`` 1.204% (VDD) and 1.081% (VSS); ``make scan-shift`` shifts all four chains of the slice (4,525 flops) and all eight of the top (26,304 flops).

Sign-off on the cleaned pending list (signoff-top-8)
----------------------------------------------------

``signoff run signoff/blu.toml -j 12 --record`` on the same layout
(``build/eco_top``), with the pending rows of commit f8c9715, at commit
07dc57c (25 minutes, DRC 1,477 s of it)::

    PASS  slack: setup/func/SS +3.182 ps (l1_ret_tag[2] to u_track/line_rot[3]), hold/func/FF +4.538 ps, hold/func/SS +24.9 ps, setup/func/TT +144.5 ps
    PASS  clocks 10 of 10, electrical 13 of 13, routing 6 of 6, lvs 7 of 7, drc 3 of 3
    OPEN  ir: drop/VDD 2.049 %, 14.3 mV at u_slice2 (277.632, 79.92); drop/VSS 2.1889 %, 15.3 mV at u_slice1 (174.192, 79.92) [open: tool: ...]
    N/A   record: 16 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN blu (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Every figure equals signoff-top-7's, and ``runs/signoff.csv`` did not change.
The IR check was tried again in this run and reads as before, so its rows
stay 'tool:' rows with ``make ir-spread`` standing in.

Flat shift mode judged
~~~~~~~~~~~~~~~~~~~~~~

The flat script failed shift mode on its skew only, with the earliest sink's
arrival at -inf. The SDC holds the ``scan_en`` port at 1 in shift mode, and
that constant reaches the SE pins of the 911 clock gates (ICG) as well as the
26,304 scan flops; OpenSTA passes no rising edge through a gate whose SE is
held, so the registers behind the gates had no clock and were not timed in
shift mode at all. The script now moves the constant from the port to the
scan flops' SE pins, leaves the gates' SE free (a gate then passes the clock
on the same arc), and false-paths the static ``scan_en``. It first walks
``scan_en`` through its buffers and the slices' pins, and fails if it meets
anything but scan flop and gate SE pins. ``make flat-self-test`` keeps the
constant on the port and passes only when the script fails on a sink without
a clock arrival; it did (``no clock arrival at u_agen/_5828_/CLK``).

``make flat`` on signoff-top-8 and the slice's sign-off run, all four runs
passing:

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - mode, corner
     - setup (ps)
     - hold (ps)
     - insertion (ps)
     - skew (ps)
     - slice pins (ps)
   * - func, SS
     - +4.9
     - +24.9
     - 374.0 to 452.8
     - 78.7
     - inputs 449.6, need 556.7 (560)
   * - func, FF
     - +196.4
     - +4.1
     - 219.5 to 286.3
     - 66.8
     - inputs 291.4, need 364.1
   * - shift, SS
     - +403.1
     - +24.9
     - 374.0 to 452.8
     - 78.7
     -
   * - shift, FF
     - +424.8
     - +4.1
     - 219.5 to 286.3
     - 66.8
     -

Shift-mode hold at FF is now +4.1 ps, against +4.5 ps before, since the
registers behind the gates are now timed too. The other own checks on this
run: scan shift through all four slice chains (4,525 flops) and all eight top
chains (26,304 flops), SLVT share 0.76% at the top (423 of 55,442 cells) and
1.62% in the slice (247 of 15,202), IR sum 2.466%, IR spread 1.204% (VDD)
and 1.081% (VSS), four-state reset simulation 955 checks, all passing.

Views of the top for the chip
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` copied the slice's views but had no LEF or Liberty of the
top itself, which the chip needs to place the block. ``make top-views``
writes them from the final ECO'd top (``flow/blu/views.tcl``): the abstract
LEF (454.032 x 199.26 um, 1,261 pins: signals on M4 and M5, supplies on M9) and
one Liberty view a corner, each in a session with that corner alone loaded,
on sign-off's extraction, from the SDC without its driving cell. Clock to
``rf_wr_valid`` reads 510 to 655 ps at SS and 300 to 360 ps at FF over the
load table, and the clock tree 333 to 362 ps at SS and 198 to 204 ps at FF,
so neither view carries the other corner's delays. The project's SDCs source
sign-off's port-budget helper, which an integrator does not have, so the
hand-off now carries each level's SDC for each sign-off mode written out by
OpenSTA with every budget's reference pin resolved
(``scripts/resolve_sdc.tcl``, which fails if the result still sources a
file or lacks a clock, port delays or case analysis).
