top-12: per-slice reset registers, views on sign-off's extraction, denser grid
==============================================================================

RTL and flow of commit d7c41d7, on the views of the ECO'd slice (run
slice-eco-2) now written from sign-off's extraction, outline 454.032 x
199.26 um. Built in ``build/`` by ``make top-grt`` at eight threads and
``make top-final`` at fourteen for detailed routing. Three changes against
run top-11, each from a finding on top-11:

- each slice's reset comes from its own register (``g_slice_reset[s]``),
  since the flat run found one merged register driving all four slices
  (setup -128 ps at SS);
- the slice views are written from sign-off's SPEF, since the flat run found
  the crossbar-to-slice bus 30.5 ps short of hold at FF, which the views from
  the flow's extraction hid;
- the grid has M6 at 5.4 um, M8 and M9 at 10.8 um and cut arrays onto the
  slices' M5 pins, since sign-off's IR check gave 4.15%; and the reset
  synchronizer hangs one level early instead of four, since its port skew
  was 96 ps against 44.

Synthesis kept the four reset copies apart (22,361.8 um2 of cells at the
top). Placement with its repair reached -3.2 ps of setup. The tree stage
gave::

    [INFO FLW-0406] 86 clock gates split into 573 more copies of at most 16 registers within 30 um
    [INFO FLW-0412] 21 enable trees of 251 buffers in front of split clock gates
    [INFO FLW-0413] clkbuf_free_0 for u_reset_sync/first_stage$_DFF_P_ hangs on clknet_5_1__leaf_clk, 1 levels up
    [INFO FLW-0405] clock clk at slow: 8206 registers, 371.0 to 467.8 ps, mean 407.0 ps
    [INFO FLW-0405] clock clk at fast: 8206 registers, 225.8 to 310.6 ps, mean 249.9 ps
    blu: u_slice0 clock pin at 171.4 ps, top registers at 407.0 ps, slice window 251 ps

Repair after the tree left -40.1 ps on 19 endpoints (the shuffle's station
gate enables, behind the slices' ``lane_valid``, whose clock-to-output the
new views give as 464 ps) and added 8,823 hold buffers (8,044 in top-11).
Global routing needed 19 extra passes and ended without overflow; M6 has
1,093,844 tracks against 1,182,752 in top-11 under the denser grid, and uses
10.9% of them. The repair at global route started at -184.7 ps on 1,304
endpoints (top-11: -117.9 ps on 903), in the ROB's output bytes and write
data, and ended with one endpoint at -35.5 ps, a scan input that the flow
times at the functional period (the sign-off modes hold the scan enable).
Hold repair there added 861 buffers.

A second ``make top-final`` started while the first ``make top-grt`` was
writing its last file, found the old stamp and began global routing again;
it was stopped after 15 minutes and routing went on from the first run's
``5_1_grt.odb``, which had been written whole.

Detailed routing ran all 64 passes (about 1 h 50 min at fourteen threads)
and ended with 19 violations, all at the slices' north edge: the strip's VDD
M5 straps now came down to a VDD M6 strap just north of the slices and ended
0.1 um from the slice pins there, and some wires into those pins ran against
the VSS M6 strap that lies over the slice edge (12 shorts, 6 spacing, one
end-of-line). Run top-11, with M6 at 10.8 um, had no strap at that edge.

Sign-off on the routed top, before its ECO
------------------------------------------

``signoff run signoff/blu.toml -D layout=build/blu/results/asap7/blu/base
--out build/signoff/blu_t12r`` (run signoff-top-2) failed::

    fail setup/func/SS: -0.082081 ns, u_track/line_data[296]$_DFF_P_/QN to u_rob/g_out[9].byte_q[0]$_DFF_P_/D; 162 of 19019 endpoints miss
    fail hold/func/FF: -0.024954 ns, u_slice3/lane_data[127] to u_shuf/lane[127]$_DFF_P_/D; 225 of 19018 endpoints miss
    fail slew/func/SS: 56 pins over; worst u_rob/_15287_/A 0.4298 ns (at most 0.32)
    fail drop/VDD: 2.5541 % (at most 1.5), 17.9 mV at u_slice2 (277.632, 79.92)
    fail drop/VSS: 2.5839 % (at most 1.5), 18.1 mV at u_slice1 (174.192, 79.92)
    fail port_skew/func/SS/clk: 0.08788 ns (at most 0.04445), u_shuf/rf_wr_data[244]$_SDFF_PP0_/CLK at 0.4852, mean 0.3974; 469 of 1260 port registers over
    fail routing and lvs: the 19 violations and 12 shorts at the slices' north edge

The IR drop fell from 4.15% to 2.58%, as the regridding of top-11 had
foretold. The reset synchronizer no longer sets the port skew; the
shuffle's register-file output registers do, up to 88 ps after the mean on
sign-off's extraction, where the flow's tree stage had put every register
within 371.0 to 467.8 ps.

The setup miss comes from detours in the north strip. The worst path's net
``line_data[296]``, from ``u_track/_6056_`` (INVx1) to two ROB cells within
about 10 um of it, is routed down to y = 142 um and back up on M7 (the DEF),
and sign-off's SPEF gives it 25.1 fF, at 417.6 ps of slew. The ROB row holds
the densest signals of the top, and the denser M6 grid took 7.5% of M6's
tracks there as everywhere. The flow's repair at global route saw no such
detour, and the flow does no repair after detailed routing, so only the ECO
stage, which reads sign-off's SPEF, sees it. (A probe that extracted the
routed database in the flow's own session gave 1.5 fF for this net and
+105 ps overall, which does not match the routed length; the probe is not
trusted, and why it differs is not known.) The next grid should keep M6 at
10.8 um in the strips and add M6 straps over the slices only.

.. image:: top-12-routed.png

The routed top-12, drawn by ``scripts/picture_routed.tcl``.

The sign-off run on this database is run signoff-top-2.

The top's ECO stage
-------------------

``make top-eco TOP_CORES=10`` then ran on this database with sign-off's
extraction (``make top-parasitics``). Its level step found the reset
synchronizer 37.6 ps before the mean (359.8 against 397.4 ps at SS) and left
it, cut 34 VDD M5 strap ends back from the slices' north edge, and cleared
the 18 signal nets of the route's DRC report. Repair at 5 ps of setup margin
and 4 ps of hold margin then gave::

    ECO start, sign-off parasitics        setup -82.08 ps (TNS -4068.6 ps)   hold -24.95 ps
    ECO repaired, before routing          setup -19.91 ps (TNS -202.7 ps)    hold +4.04 ps
    ECO cells changed: 643, nets rerouted: 6585

Its detailed routing stopped in its second pass, 43 minutes in, with the
router's error DRT-1231: the scan-enable pin of
``u_xbar/g_station[1].row_q[0]`` had no access point. The first pass had
ended with 9,290 violations. The ECO had cleared the wires of every net with
a pin within half a micron of a changed cell (the guard against the same
error in the slice's ECO), which with 643 changed cells took in the scan
enable and other nets of thousands of pins, so 6,585 nets were to be routed
again. No ECO'd top was written. The next ECO should leave such nets' wires
in place and route only the changed cells' own nets, and should start from a
route with fewer detours.

The ECO was started again with nets of more than 32 pins kept out of the
rerouted set (``TOP_ECO_NEAR_MAX_TERMS``), which keeps the scan enable's
wires in place. Its repair came out the same (setup -19.91 ps, hold
+4.04 ps, 643 cells), and 6,453 nets were still to be routed again, so the
guard's half-micron neighbourhood, not the large nets, makes the ECO's
routing this large.

That second ECO stopped in its second routing pass (1,829 violations at 80%
of it) with the same error on the same pin. The pin's net, ``net9829``, is a
branch of the scan-enable tree with 52 pins, beside the slices' north edge
(the flop stands at 198.1, 139.6 um); it was not in the half-micron set but
in the route's DRC report, as a recheck marker at (196.2, 141.4) um on M2, so
the ECO had cleared its wires, and the router then found no way onto the
pin that the flow's route had reached. Clearing whole nets named in the DRC
report is too broad for nets of many pins; only the shorted nets at the
slice edge need it. No ECO'd top exists at the end of this record.
