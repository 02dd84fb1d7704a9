top-13: M6 over the slices only, port registers on the tree
==========================================================

RTL of commit d7c41d7 (unchanged), flow of commit ffbb3dd and the change to
``flow/blu/clock_ports.tcl`` described below, outline 454.032 x 199.26 um.
Built in ``build/`` on a replaced machine from an empty folder:
``make top-grt`` at eight threads, on the views of the routed slice of run
slice-10 written from sign-off's extraction (``make slice-views``), while the
slice's ECO ran beside it at six threads. Two changes against run top-12,
each from a finding on top-12 (run signoff-top-2):

- the grid: M6 at 10.8 um over the core, as in run top-11, and at 5.4 um over
  the slices only, from a macro grid of the slice, clear of their north edge
  (``doc/floorplan_top.rst``, Power grid). Top-12 had M6 at 5.4 um
  everywhere, which cost the strips 7.5% of M6's tracks (ROB-row detours,
  setup -82.1 ps at sign-off) and put a VDD strap beside the slices'
  north-edge pins (19 route violations);
- the tree: after the tree is built, each clock group whose port registers
  come more than 15 ps after the mean hangs a level up, and each whose port
  registers come more than 30 ps early gets a buffer in front
  (``flow/blu/clock_ports.tcl``), since sign-off's port skew check found 469
  of 1,260 port registers over 44.45 ps in top-12.

Synthesis gave 22,361.6 um2 of cells at the top, as in top-12. Placement with
its repair reached -3.1 ps of setup (top-12: -3.2 ps).

The tree stage, first try
-------------------------

The first try of the tree stage let clock gates move up as well. It hung 11
groups up and put 8 behind a buffer, and repair after the tree stood at
-75.3 ps with 1,518 endpoints missing after 590 of its passes, worst on the
shuffle's station-gate enables (``u_shuf/u_station_gate/u_icg_split13/ENA``):
a gate that hangs a level up sees the clock about 35 ps earlier, and its
enable, behind the slices' ``lane_valid``, has that much less time. The stage
was stopped there, and only buffer groups now move. The figures below are
from the second try.

The tree stage
--------------

::

    [INFO FLW-0406] 87 clock gates split into 574 more copies of at most 16 registers within 30 um
    [INFO FLW-0412] 21 enable trees of 247 buffers in front of split clock gates
    [INFO FLW-0430] port registers before: 1323 port registers at 362.0 to 429.5 ps, mean of all registers 396.6 ps, 0 over 44.5 ps
    [INFO FLW-0431] 3 clock groups of port registers hang one level up, 8 got a buffer in front
    blu: u_slice0 clock pin at 171.6 ps, top registers at 403.2 ps, slice window 251 ps
    [INFO FLW-0405] clock clk at slow: 8206 registers, 383.7 to 436.8 ps, mean 403.2 ps
    [INFO FLW-0405] clock clk at fast: 8206 registers, 230.1 to 273.5 ps, mean 244.7 ps
    [INFO FLW-0430] port registers after: 1323 port registers at 372.4 to 435.3 ps, mean of all registers 403.2 ps, 0 over 44.5 ps

The registers now span 53.1 ps at SS on the flow's placement estimate
(top-12: 96.8 ps, 371.0 to 467.8). The ROB banks' clock pins came at 434.6
to 448.5 ps. On these estimates no port register was over the limit before
the step either; on top-12 sign-off's extraction put the shuffle's
register-file outputs some 20 ps later than the flow's estimate did, which
is why groups more than 15 ps late move. Whether that holds on the routed
top is not known yet.

Repair after the tree started at -405.0 ps on 1,497 endpoints and left
-45.4 ps on 45, worst on the station-gate enables behind ``lane_valid``
(top-12: -40.1 ps on 19); it added 7,751 hold buffers (top-12: 8,823).

Global route
------------

Global routing needed 12 extra passes (top-12: 19) and ended without
overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1225794        208260           16.99%             0 /  0 /  0
    M3             1620870        220770           13.62%             0 /  0 /  0
    M4             1237361        196238           15.86%             0 /  0 /  0
    M5             1224789         55082            4.50%             0 /  0 /  0
    M6             1157144        126046           10.89%             0 /  0 /  0
    M7             1485252          8461            0.57%             0 /  0 /  0

M6 has 1,157,144 tracks (top-12: 1,093,844; top-11: 1,182,752). The repair at
global route started at -246.1 ps on 1,370 endpoints (the ROB's merge mask
and output bytes; top-12: -184.7 ps on 1,304) and ended at +0.15 ps with no
endpoint missing; hold repair there added 256 buffers. The flow's own
report at the end of the stage reads -22.6 ps, which the stage's repair did
not see. A timing session on the global-route database, with the SDC read
before the global-route parasitics, gave -27.4 ps on ``u_track/line_rot``
from ``l1_ret_tag`` and 11.8 ps of hold; in that session the input delay's
reference register was picked on other parasitics, so this figure is not a
finding. The port registers there came at 371.7 to 441.1 ps against a mean
of 408.3 ps, none over 44.45 ps. The top has 54,204 cells (7,348.8 um2
without taps), 7,927 of them hold buffers.

Stage times on this machine: placement 27 minutes for global placement, the
tree stage 28 minutes, global routing with its repair 53 minutes.

Detailed routing
----------------

``make top-final TOP_CORES=12`` routed the top in 1 h 14 min, with no
violation left after six passes (top-12: all 64 passes, 19 left at the
slices' north edge)::

    violations after each pass: 18947 3047 2200 143 2 0
    Total wire length = 473492 um

and streamed the GDS. There is no supply wire beside the slices' north-edge
pins any more.

.. image:: top-13-routed.png

The routed top-13, drawn by ``scripts/picture_routed.tcl``.

Sign-off on the routed top, before its ECO
------------------------------------------

``signoff run signoff/blu.toml -j 13 -D layout=build/blu/results/asap7/blu/base
-D slice_views=build/blu_slice/views --out build/signoff/blu_t13r`` (run
signoff-top-3), with the views of the routed slice that the top was built on
(the ECO'd slice changes no port path), gave::

    fail setup/func/SS: -0.011452 ns (at least 0), u_track/line_rot[0]$_DFF_P_/QN to u_rob/g_out[2].byte_q[6]$_DFF_P_/D; 17 of 19020 endpoints miss, by 0.0895 ns in all
    fail slew/func/SS: 32 pins over; worst u_xbar/_8917_/Y 0.4403 ns (at most 0.32), u_xbar/_8888_/Y 0.4295 ns (at most 0.32)
    fail drop/VDD: 2.6513 % (at most 1.5), 18.6 mV at u_rob/g_ram[2].u_ram/u_macro (194.26, 175.92)
    fail drop/VSS: 2.1774 % (at most 1.5), 15.2 mV at u_rob/g_ram[2].u_ram/u_macro (194.26, 175.92)

Hold at FF (+5.1 ps), routing, LVS, DRC (184 windows, 39 minutes) and the
port skew now pass, and their rows of ``signoff/pending`` (from top-12)
failed the run as rows under which nothing fails; they are removed. Two
more checks failed: levels, since no run of the slice's own has judged the
slice GDS that this top was built on (the routed slice before its ECO; the
ECO'd slice is the signed-off one), and record, since the power figure reads
91.8 mW against the 213.88 mW recorded from top-11's run; the cause of that
difference was not looked into. The verdict::

    figures: ... synth_cells=43479 die_area_um2=90470 core_area_um2=89064 cell_area_um2=7349.2 wire_length_um=4.7349e+05 power_mw=91.789 period_ns=0.889 setup_slack_ns=-0.011452 hold_slack_ns=0.00509 timed_endpoints=39230 ...
    SIGNOFF FAIL blu (not signed off): 21 passed; failed: routing, drc, lvs, slack, clocks, levels, record; open: ir, electrical; not applicable: frozen, antenna, rebuilt, faults

(routing, drc, lvs and clocks failed only on their removed rows.) Setup is 70 ps better than top-12's and misses on
17 endpoints of the ROB's output bytes, and the slew misses are on 32 pins
of the crossbar. The IR drop's worst point moved from the slices to ROB
bank 2, in the north strip, where M6 is at 10.8 um again (VDD 2.65% against
2.55% in top-12, VSS 2.18% against 2.58%); sign-off's current report was not
read for this run, so the path of the bank's current is not known.

Flat timing
-----------

``make flat FLAT_TOP_RUN=build/signoff/blu_t13r
FLAT_SLICE_RUN=build/signoff/blu_slice`` (the signed-off slice's netlist and
SPEF in each copy) gave, in functional mode::

    FIGURE flat_setup_slack_ps_func_slow -11.5
    FIGURE flat_hold_slack_ps_func_slow 19.4
    FIGURE flat_hold_slack_ps_func_fast 4.1
    FIGURE flat_insertion_max_ps_func_slow 473.8
    FIGURE flat_skew_ps_func_slow 92.7
    FIGURE flat_skew_ps_func_fast 67.5
    FIGURE flat_slice_input_arrival_ps_slow 433.3
    FIGURE flat_slice_output_need_ps_slow 640.9
    FLAT FAIL func slow: setup slack -11.451728500162414 ps; slice output need 640.8860504037136 ps over 560.0
    FLAT PASS func fast

The clock skew over both levels is now within 100 ps at both corners
(top-12: 155.2 ps at SS), the worst setup path is the top's own, as in its
sign-off run, and the top's need after a slice output grew from 619.1 to
640.9 ps against the 560 ps budget. Shift mode is still not judged (skew
Inf: OpenSTA passes no clock through a gate whose SE is held at 1).

Scan shift
----------

``scripts/scan_shift.py`` on run signoff-top-3's routed netlist, with the
signed-off slice's netlist in each slice (the command of ``make scan-shift``
with that run's folder), shifted through all eight chains in 3,545 cycles
(1,645 s)::

    chain 0: 3287 flops (1025 at this level, u_slice0 chain 0 of 1131, u_slice0 chain 1 of 1131), inverted
    FIGURE scan_longest_chain 3289
    SCAN PASS 8 chains through all 26304 scan flops

The lane path behind the slice-output figure
--------------------------------------------

A timing session on the same netlists and SPEF (the loading part of
``scripts/flat_timing.tcl`` with ``report_checks -through u_slice0/lane_valid``)
shows where the top's 640.9 ps go: slice 0's ``lane_valid`` register
(clock at 428.6 ps, its output at 621.4 ps at the slice pin) feeds the AND
with the slice's reset copy (48.8 ps), the shuffle's enable, and then an
enable tree of seven buffers across the die to the 40-odd split copies of the
station gate (383 ps), whose clock pins come at 323.6 ps, 57 ps before the
mean register arrival (380.4 ps). The worst copy, ``u_shuf/u_station_gate/u_icg_split13``, has
+40.4 ps of slack in the flat run, so the path meets; what misses is the
split of the period between the levels. Gating each lane's station
registers with its own slice's ``lane_valid`` would keep each enable tree
within a slice's width; it is an RTL change and has not been made.

The ECO on top-13
-----------------

``make top-eco TOP_CORES=12`` on top-13's routed database, with sign-off's
extraction of it (``make top-parasitics``, run signoff-top-3's parasitics
group) and the ECO'd slice's views. Its first three starts stopped in the
level script: the port-register step tried to make ``blu_port_delay_0_net``,
which the tree's step had made, and the ECO now numbers its buffers after
the tree's (commit 159d721). The full run then gave::

    ECO start, sign-off parasitics: setup -11.45 ps (TNS -134.99), hold +5.09 ps, 32 slew pins
    [INFO FLW-0431] 1 clock groups of port registers hang one level up, 3 got a buffer in front
    [INFO FLW-0421] 0 supply M5 strap ends cut back from the slices' north edge
    ECO cells changed: 60, nets rerouted: 129
    ECO repaired, before routing: setup +5.16 ps, hold +5.09 ps, 18 slew pins (worst place8599/Y 346.5 ps)
    ECO routing stopped with DRT-1231 on u_track/line_data\[408\]$_DFF_P_/SE; 123 nets cleared, try 2
    violations after each pass: 1331 529 506 484 473 473 ... 473 (64 passes)
    ECO routed, extracted: setup -0.06 ps, hold -0.63 ps, 18 slew pins

Clearing only the changed cells' nets (the halo of 0 set for the top)
cut the rerouted nets from over 6,400 in top-12's ECOs to 129, and the
retry on DRT-1231 worked. But the router ended with 473 violations (210
shorts, 174 end-of-line keep-outs, 46 spacing, 25 end-of-line spacing, 18 on
cuts), in the tracker block (x 100 to 130 um, y 150 to 185 um) and along
the ROB row, between rerouted nets and nets whose wires were kept: it does
not rip up a kept wire, so nothing changed after the fifth pass. The layout
was not signed off. The ECO now stops the router at 20 passes, clears the
nets that its report names (of at most 32 pins) and routes again, up to
three rounds (commit bb8113b). The run with those rounds was killed by the
machine's memory: the ECO's router at twelve threads held 28.7 GB beside
top-14's detailed routing, so the rounds have not run yet. The 18 slew pins
that the repair left are crossbar drivers and placement buffers that
sizing alone did not bring under 320 ps.
