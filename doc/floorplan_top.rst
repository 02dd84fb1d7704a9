Top floorplan
=============

The top level ``blu`` is a rectangle with the four slices in a row across its
middle. A north strip above them holds the L1 return, the reorder buffer and
the crossbar. A south strip below them holds the lane stations, the shuffle
and the register-file port. The strips west and east of the row hold the
descriptor intake, address generator and tracker. The outline, strips and
grid are set in the flow settings of the top (``flow/blu/config.mk``), and the
scripts derive every place from them and from the masters' sizes, so a new
slice outline only changes the numbers below.

Outline
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - item
     - size (um)
     - source
   * - slice outline
     - 91.584 x 116.64
     - slice floorplan, a multiple of 0.432 x 2.16 um
   * - ROB macro ``fakeregfile_64x64``
     - 8.36 x 28.0
     - kit LEF
   * - channel between slices
     - 11.664
     - 27 x 0.432 um, under the 12 um limit
   * - core margin
     - 1.08
     - pin depth and row start
   * - west and east strips
     - 25.272 each
     - derived below
   * - south strip
     - 20.52
     - derived below
   * - north strip
     - 59.94
     - derived below
   * - die
     - 454.032 x 199.26
     - area 90,470 um2, 2.28 times as wide as tall

The width is two margins, two side strips, four slices and three channels:
2 x 1.08 + 2 x 25.272 + 4 x 91.584 + 3 x 11.664 = 454.032 um. The height is
two margins and the south strip, a slice and the north strip:
2 x 1.08 + 20.52 + 116.64 + 59.94 = 199.26 um. The flow settings compute the
die from the slice LEF in this way, so a new slice outline moves the die with
it. Every slice origin is a multiple of 0.432 x 2.16 um, so that the slice's
pins and supply straps land on the top's sites, rows and tracks, and
``flow/blu/setup.tcl`` stops the floorplan when the slices and strips no
longer fill the core.

The die is 2.28 times as wide as tall, short of the 2.5 that the plan
expected, because the north strip had to grow from 30 to 60 um for upright
ROB macros and the routing around them (below). Keeping 2.5:1 would add about
45 um of empty width.

Cell area
---------

The top's logic is far larger than the estimate, yet the strips are set by
the slices and the wiring rather than by area. Run top-9 gave:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - stage
     - cells
     - area (um2)
     - estimate
   * - synthesis
     - 43,473
     - 5,640
     - 18,000 cells, 2,520 um2
   * - scan swapped
     - 43,503
     - 6,239
     -
   * - placed, setup repaired
     - 44,666
     - 6,409
     -

Taps are left out of the areas (9,106 tap cells). With another 15% for the
tree and hold repair, the top needs about 13,600 um2 of rows at 54%. The
strips give 44,500 um2 once the slices and ROB macros are taken out, so the
cells will cover under a fifth of them. The descriptor intake, address
generator and tracker hold 2,200 um2 in run top-6, part of the tracker being
the return register in the north strip. They need about 4,100 um2 of rows at
54%, a strip 21 um wide over the core's height, and with the ``desc_`` port
buffers this sets the west strip at 25.272 um (a multiple of 0.432 um with the
margin). The east strip is its mirror and keeps the middle channel under the
centre of the die, where the clock pin, the crossbar and the shuffle sit, so
that the buses to slice 0 and slice 3 have the same length.

North strip
-----------

The eight ROB macros stand upright in one row across the centre, only
mirrored. Bank i holds row bytes 8i to 8i+7, so the banks run west to east in
bit order. The west four are mirrored (MY), so that every pin edge faces the
centre, where the crossbar is. Each bank has a 6 um pin channel on its pin
side for its write and read registers and the hold buffers of its pins, and
the two middle banks stand 16 um further apart to leave a gap for the core of
the rotator and crossbar. From the north edge down, the strip holds:

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - band
     - height (um)
     - contents
   * - return band
     - 8.18
     - ``l1_ret_`` pins, return register, first rotator stages
   * - ROB row
     - 28.0
     - eight banks, pin channels, the centre gap
   * - lower band
     - 23.76
     - rotator outputs, ROB output register, byte map register, stations,
       drain sequencer

The strip is sized by the horizontal wires that cross it near the centre.
Three wide buses cross the middle of the die there: the rotator (about 1,000
wires at the centre for its six stages), the row from the ROB output register
to the byte map (512) and the rows to the stations of the far slices (about
330). That makes about 1,850 wires, and 2,179 were routed across the centre
line in run top-9. Over a bank only M6 passes, since the macro blocks M1 to
M4, so the cut through a bank is tighter than the centre cut. M3, M5 and M7
carry almost no load in this strip.

We sized the strip by global routing of placed databases (run top-4). The
rule of the plan is that M4 and M6 stay at most two-thirds used at the centre
cut, and we added that global routing must end without an overflow that the
detailed router has to clear. The centre cut met the rule from 52 um up. The
bank cut did not at any height we tried, and it set the strip: the 42 um strip
of the first layout overflowed by 35,262, with some 560 nets of the ROB and
crossbar detoured over slices 1 and 2 on M6, while 59.94 um with the 16 um gap
and the 8 um return band overflowed by 39.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - cut (run top-9)
     - M2
     - M4
     - M6
   * - north, centre
     - 80%
     - 50%
     - 34%
   * - north, through a bank
     - 88%
     - 78%
     - 52%
   * - south, centre
     - 62%
     - 61%
     - 37%

The global route of run top-9 ended with an overflow of 40, all of it on M6.

South strip
-----------

The south strip holds the lane station (one register per slice), the shuffle
register and the ``rf_`` port register, with the 546 ``rf_`` pins centred
under the shuffle. Its centre cut carries the lanes of the two far slices and
the shuffle's placement muxes, about 750 wires. At 24.84 um it read 49% on M4
and 25% on M6, and at 20.52 um 61% and 37% (runs top-4 and top-9), so the strip
was cut to 20.52 um, the lowest that keeps both under two-thirds.

Pins
----

Every pin is placed by ``flow/blu/pins.tcl`` from port name patterns, in bus
order, on free tracks clear of the supply straps.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - edge
     - layer
     - ports
   * - north, middle
     - M5
     - ``clk``, over the middle channel
   * - north, over the ROB
     - M5
     - ``l1_ret_valid``, ``l1_ret_tag``, ``l1_ret_data`` west to east in two
       halves, 1 um clear of ``clk``
   * - north, west part
     - M5
     - ``l1_req_*`` and ``l1_idle``, from the west corner to the middle of
       slice 0
   * - west, middle
     - M4
     - ``desc_*``, level with the slices
   * - west, south part
     - M4
     - ``rst_n``, ``test_mode``, ``scan_*``
   * - south, middle
     - M5
     - ``rf_wr_*``, at about four tracks a pin, centred under the shuffle

Clock arrival budget
--------------------

The ``clk`` pin sits at the middle of the north edge, over the middle
channel. The slices' clock pins sit at the middle of their north edges, on
the lower edge of the north strip, and the top's sinks lie in the strips.

- Each slice's own tree takes a window ``W`` from its ``clk`` pin to its flops,
  237 to 285 ps at SS with a mean of 251 ps in run slice-10, and its SRAMs
  hang on the same leaves.
- The top drives the four slice clock pins through a placed trunk of its own,
  an H from the clock pin to the middle of each pair of slices and on to each
  pin.
- Nearly every top register (7,497 of 8,203) sits behind one of 213 clock
  gates, and the largest gates span the die (the shuffle's station gate
  drives 539 registers over 217 x 116 um). Before the tree is built, each gate
  is split into LVT ``ICGx4`` copies, each driving at most 16 registers within
  30 um and placed at their centre, and the free registers are grouped the
  same way behind ``BUFx4`` buffers. The tree builder then runs on the net from
  the clock pin alone and balances one tree over about 860 gates and
  buffers, and the nets below them need no tree.
- Each split gate's enable reaches its copies through a binary tree of
  ``BUFx8`` buffers, halved down to six copies within 40 um, because repair
  would otherwise buffer it as one long chain.
- The ROB macros' clock pins are taken off before the tree and hung at the
  level of the register groups, through a ``BUFx8`` copy at each pin.
- The reset synchronizer takes its clock one level up the tree, because its
  output reaches every register and every gate enable over a long tree. Its
  output also gates ``desc_ready`` and ``l1_req_valid``, so its flops are port
  registers and must stay within 44 ps of the mean arrival; four levels (run
  top-11) put them 96 ps early. The top's ECO stage brings them one level
  back if they still come more than 35 ps early at SS.
- ``BUFx12`` stages next to the clock pin, one at a time, set the slices'
  flops 20 ps after the top's register mean (``BLU_SLICE_LAG``). The slice
  lanes go straight into the shuffle's registers, which lie at the late end
  of the top's tree, and with the two levels matched they took 9,363 hold
  buffers (run top-10).

Release 1.1 adds three steps after the tree, before the port registers and
the slices are set to the mean (``flow/blu/cts_repair.tcl``):

- Leaf balance (``flow/blu/clock_leaves.tcl``). The builder balances its
  branches by depth, not by the wire below them. On the placement of run
  release-1.1 it hung the south strip's leaves on branch buffers in the north
  strip, up to 180 um away behind a repeater of the clock net repair, and the
  south's registers came 465 to 494 ps at SS against 401 to 447 ps in the
  north, with 80 port registers outside the 44.5 ps window. Each leaf buffer
  whose registers come, on average, more than 20 ps before the latest leaf
  of the first round gets a ``BUFx4`` in front, one a round. In that run's
  tree stage four rounds of 191 buffers brought the leaves' means from
  404.7 to 492.2 ps to 472.9 to 496.2 ps, and the registers to 449.2 to
  515.8 ps (mean 484.5 ps) with one port register outside the window.
- The reset synchronizer, which hangs one level up, gets ``BUFx12`` stages
  while it comes more than 35 ps before the mean (the ECO's rule): two, in
  that run, from 425.2 to 450.6 ps. On sign-off's extraction it came
  earlier again (365.0 ps against a mean of 432.0 ps); the ECO's first pass
  adds a stage, and an in-place pass, whose locked cells leave no room for
  another, hangs the chain one level down on the nearest leaf's output
  (``flow/blu/eco_in_place.tcl``; in run release-1.1 from 387.7 ps to
  442.0 ps against a mean of 433.8 ps).
- A ROB bank's clock copy whose bank comes more than 30 ps after the mean
  hangs one level up, on its leaf's input: six of eight in that run, which
  brought the banks from 506 to 536 ps to 475 to 509 ps.

The tree's mean thus comes later: 433.8 ps at SS on sign-off's extraction in
run release-1.1's ECO, against 383.0 ps in run release-1.0 (the flow's
placement estimate gives 484.5 ps). The port budgets count from the mean, so
they are unchanged; the neighbours' clock cap of 595 ps is closer, which the
clock arrival analysis of the integration notes gives.

The top's repair after the tree and in the ECO also sees the slice's
``lane_`` output budget (``flow/blu/slice_budget.tcl``): an input delay of
the period less 560 ps, plus a 15 ps margin, on the slices' ``lane_`` pins,
counted from the register nearest the mean. Sign-off times the top on the
slice's views, where that budget does not show, and in release 1.1's first
layout a path from ``u_slice0/lane_valid`` into a station clock gate of the
shuffle needed 623.2 ps in ``make flat`` while keeping +88.8 ps of slack.

Until the tree is built, the flow gives the slice clock pins a latency of
``-W`` (``BLU_SLICE_WINDOW``), so that placement and its repair see the
boundary paths as the trunk will make them. Sign-off never reads this, since
it times the built tree. The port budgets of the top count from the mean
arrival at the top's own registers, which the SDC reads through
``at_mean_arrival``.

The stock tree (run top-7) gave the top's registers 481 to 658 ps at SS.
With the split gates on run top-10's placement they came to 366.5 to 476.3 ps
(mean 420.3 ps), the ROB clock pins to 427 to 435 ps and the slice pins to
168 ps, all at SS with placement parasitics. The flat script measures the
routed levels together against the 595 ps and 100 ps limits.

Power grid
----------

The static drop limit of 3% per rail is shared between the levels, because
their drops add: 0.5% in a slice and 2.5% in the top. The shares follow what
each level needs. The slice's short grid over its own cells drops little,
while the top carries every slice's current from its M9 straps down to the
slices' M5 pins.

.. list-table::
   :header-rows: 1
   :widths: 12 18 14 14 42

   * - layer
     - direction
     - width (um)
     - pitch (um)
     - role
   * - M9
     - vertical
     - 1.6
     - 10.8
     - top supply pins, fed over their full length
   * - M8
     - horizontal
     - 1.6
     - 10.8
     - distribution across the die
   * - M7
     - vertical
     - 0.544
     - 10.8
     - down to M6 over the slices and strips
   * - M6
     - horizontal
     - 0.288
     - 10.8 in the strips, 5.4 over the slices
     - crosses the slices' M5 supply pins and joins them
   * - M5
     - vertical
     - 0.12
     - 10.8
     - in the strips down to the rails, and at 2.16 over the ROB banks
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - rails along the rows

The ROB banks take their supply on M4 bars, so each bank gets M5 straps of
its own at 2.16 um that join the bars and the M6 straps. The vias between M6
and M7, between M8 and M9, and between the top's M6 and the slices' M5 pins
are arrays of cuts at a wider pitch, which keeps the cut spacing of the
rules.

Sign-off's IR check on run top-11, built with M6 at 10.8 um and M8 and M9 at
21.6 um, gave 4.02% (VDD, at a ROB bank) and 4.15% (VSS, at slice 1). Its
current report showed two causes. It feeds each slice's current into the
middle of each of the slice's M5 supply straps, and each strap took its whole
current, about 2.4 mA, through one small via into the top's nearest M6 strap
1.24 um away. Each ROB bank's 11 mA rose through four M6-M7 crossings and ran
some 10 um along M7 to the nearest M8 strap. M8 and M9 carry no signal
(signals stop at M7), so both are now twice as dense, M6 is twice as dense,
and the slice vias are arrays. The same check on run top-11's routed database
with only its grid rebuilt this way gave 2.55% (VDD) and 2.58% (VSS), both at
the slices, where about half of what is left lies along the 1.24 um of the
slice's own M5 strap between the point where the check feeds the current in
and the top's via. Run top-12, built with this grid, gave the same 2.55% and
2.58% (run signoff-top-2).

The denser M6 has two costs, seen in run top-12. It takes 7.5% of M6's
tracks everywhere, and detailed routing detoured nets of the ROB row in the
north strip (setup -82.1 ps at sign-off). And with M6 at 5.4 um a VDD M6
strap runs just north of the slices, so the strip's VDD M5 straps come down
to 0.1 um from the slices' north-edge pins, where routing left 19
violations; the top's ECO stage cuts those strap ends back to their rail via.
From run top-13 on, M6 is at 10.8 um over the core, as in run top-11, and at
5.4 um over the slices only, from a macro grid of the slice: a macro grid
with straps of its own takes the core's straps of that layer off the macro,
so its twenty pairs lie on the core's positions and halfway between them,
from 3.08 um inside the slice's south edge to 10.4 um inside its north edge.
No M6 strap then runs beside the slices' north-edge pins, and the strips
keep top-11's M6 tracks. The grid was read back from the floorplan database
of a trial top: 20 M6 pairs over each slice, 320 M5-M6 and 160 M6-M7 via
arrays a net on one slice.

Status
------

The clock figures above come from placements of the top (runs top-10 and
top-11) with placement parasitics, so they are estimates. Run top-11 was
routed to GDS and through sign-off (run records top-11 and signoff-top-1),
and run top-12 is the first with this grid, the per-slice reset registers and
the slice views written from sign-off's extraction.
