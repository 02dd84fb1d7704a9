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
