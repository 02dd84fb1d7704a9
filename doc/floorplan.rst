Floorplan and clocking
----------------------

The floorplan follows the data flow. Rows and commands enter every slice on
its north edge, its four staging SRAMs stand in two columns against its west
and east edges, and its lanes leave south. The four slices sit in a row across
the middle of the top, between the north strip with the ROB and crossbar and
the south strip with the shuffle. Every figure below names the run in
``runs/`` that produced it.

Slice outline
~~~~~~~~~~~~~

Utilization is judged on the routed layout, as cells, taps and macros over the
core, so the outline is derived from the expected final cell area. The scan
swap weighs more here than the usual 15% because a third of the slice's cells
are flip-flops, and each SDFHx1 is 0.073 um2 larger than the DFFHQNx1 it
replaces. The growth from the scan netlist to the built tree was measured on
the first slice RTL (runs slice-1 and slice-3) and applied to the current one.

.. list-table::
   :header-rows: 1
   :widths: 52 16 32

   * - item
     - area (um2)
     - source
   * - synthesized cells, 11,996 cells of which 4,520 flops
     - 2,119
     - run slice-5, synthesis
   * - scan swap, 4,520 x 0.073 um2
     - 330
     - cell areas
   * - taps, repair, clock tree and hold buffers, 18.5% of the scan netlist
     - 453
     - slice-1 to slice-3: 1,535 to 1,819 um2
   * - routing repair
     - 28
     - estimate, 1%
   * - expected cell area
     - 2,930
     -
   * - four fakeram_256x64, 16.72 x 42.0 um each
     - 2,809
     - LEF
   * - core at 54%
     - 10,628
     - (2,930 + 2,809) / 0.54

The core height holds the SRAM column of 85.2 um (two macros on the row
and track grid) with rows above it for the input registers and below it for
the output registers. The width and height are chosen so that four slices,
three 12 um channels, the 25 um west strip and the 30 um and 24 um north and
south strips of the first plan make a die of about 2.5:1, which gives a core
height of about 116 um. The top's strips were later derived again for upright
ROB macros, and the top floorplan notes give the final die. Width and height
are multiples of 0.432 um and 2.16 um, so that a slice lands on the top's
sites, rows and M4 to M6 tracks. The core is inset
by 0.432 um on the west and east and 0.54 um on the north and south, so that
no strap reaches the pins.

The first outline, 93.312 x 116.64 um, came to 52.9% after global routing
(run slice-5), with 2,846 um2 of cells against the 2,930 um2 derived. The
width was then corrected to 91.584 um, which gives a core of 90.72 x 115.56 um
(10,484 um2) and 53.9% at the same cell area.

.. list-table::
   :header-rows: 1
   :widths: 34 16 18 32

   * - stage
     - utilization
     - cell area (um2)
     - run
   * - placed (expected 51.0%)
     - 51.0%
     - 2,538
     - slice-8
   * - clock tree and hold repair
     - 53.1%
     - 2,753
     - slice-8
   * - global route and repair
     - 54.2%
     - 2,873
     - slice-8
   * - routed (target 54%)
     - 54.2%
     - 2,873
     - slice-8

The floorplan check holds the placed slice to 51.0% and the routed one to
54.0%, each within 1.5 points.

SRAMs and keep-outs
~~~~~~~~~~~~~~~~~~~

The fakeram_256x64 has all its signal pins on one edge, on M4. ASAP7 macros may
only be mirrored, so each column keeps its macros upright:

- pair A (buffer pair ``g_stage[0]``) stands on the west edge of the core,
  mirrored (MY), so that its pins face east into the logic
- pair B (``g_stage[1]``) stands on the east edge as drawn (R0), with its pins
  facing west
- each column holds the high word above the low word, centred on the core's
  height

Each macro's corner lies on the row grid, and at a height that puts its pins
on M4 tracks, which is every 2.16 um here. A horizontal pin of 24 nm between
two tracks cannot be reached, and the router stops on it (run slice-6).

The rows are cut 1 um around each macro. A placement blockage covers the strip
from 1.2 um to 5 um beside each pin edge, so that global placement leaves it
free. It is released before the clock tree, and the hold buffers of the SRAM
inputs (which need about 60 ps at the fast corner) are then legalized next to
the pins they serve. The end caps of the cut rows lie between the macro and
the strip, so the blockage starts past them.

Pins
~~~~

Every signal pin is on M5, on a track clear of the supply straps.

.. list-table::
   :header-rows: 1
   :widths: 36 14 50

   * - ports
     - edge
     - place
   * - ``clk``
     - north
     - middle of the edge (45.80 um)
   * - ``rst_n``, ``scan_en``, ``test_mode``
     - north
     - 46% to 54% of the width
   * - ``scan_in[k]``
     - north
     - centre of chain k's band, (2k + 1) / 8 of the width
   * - ``cmd_*``, ``seg_*``
     - north
     - 20% to 80% of the width, commands first, in bus order
   * - ``cmd_other``, ``cmd_single``
     - north
     - free tracks at 19% and 18.5% of the width, west of the commands
   * - ``lane_*``
     - south
     - 20% to 80% of the width, in bus order
   * - ``scan_out[k]``
     - south
     - below ``scan_in[k]``
   * - ``VDD``, ``VSS``
     - M5 straps
     - every 5.4 um across the width, full height

The flow writes each pin's position to ``pins.tsv`` among the slice's reports,
and the abstract LEF carries the same positions for the top.

Release 1.1 added ``cmd_other`` and ``cmd_single`` for the start hold. They are
left out of the command group and placed on their own, so that every pin of
release 1.0 keeps its track. The frozen check of sign-off compares the pins
with release 1.0's floorplan.

Power grid
~~~~~~~~~~

M1 and M2 rails follow the rows. VDD and VSS straps on M5, 0.12 um wide at a
pitch of 5.4 um, run north to south over the whole slice, the SRAMs included.
They are the slice's supply pins, and the top joins them from its M6 straps.
The grid script chooses their offset so that every pair stays 0.4 um clear of
the SRAM pin edges. The SRAMs' supply pins are M4 bars across their width,
and a macro grid joins them to every M5 strap that crosses them. The flow
checks after the grid is built that every fixed instance reaches both nets.
The slice's share of the static drop is 0.5% of the supply, and the top
takes the other 2.5% of the 3% per rail.

Scan
~~~~

Every flop is swapped for its scan twin after floorplanning, and the scan
enable of the clock gates is ``scan_en``. The flops are split into four
vertical bands of equal count, west to east, one per chain, so that chain k
runs from ``scan_in[k]`` on the north edge to ``scan_out[k]`` on the south
edge. The chains are first stitched after global placement, in strips from
north to south. Once the tree is built they are stitched again in the same
bands, leaf by leaf, because a shift path between two leaves of one tree
needs a hold buffer and one inside a leaf does not. On the first slice RTL
this took the shift paths short of the hold margin from 2,389 to 449 (runs
slice-2 and slice-3).

Clocking
~~~~~~~~

The slice's tree is built by the flow's tree builder on M4 and M5, with
BUFx12, BUFx8 and BUFx4 buffers, and is estimated with M5's resistance. The 34
clock gates (ICGx2, behind ``blu_clock_gate``) each drive a gated branch of
up to 128 flops, balanced against the ungated flops. The SRAM clock pins are
taken off before the tree is built, since the builder would give them a tree
of their own, and each then gets a copy of the leaf buffer nearest to it,
fed from that leaf's own parent. The macro then sits at the depth of its
neighbours, and the leaf keeps its load.

The top drives each slice's ``clk`` pin early by the slice's insertion delay,
so that the slice's flops meet the top's within the skew budget. The window
measured after the tree (estimated wires, the flow's clock window report):

.. list-table::
   :header-rows: 1
   :widths: 14 14 24 16 32

   * - run
     - corner
     - flops, min to max (ps)
     - flops, mean (ps)
     - SRAM clock pins (ps)
   * - slice-8
     - SS
     - 228.3 to 261.3
     - 243.5
     - 268.2 to 298.5
   * - slice-8
     - FF
     - 132.0 to 153.5
     - 141.6
     - not measured
   * - slice-9
     - SS
     - 228.3 to 264.7
     - 243.7
     - 264.7 to 272.5

The copy stands at its leaf's place, which in slice-8 left one SRAM's clock
55 ps after the flops' mean. Run slice-9 placed the copies at the SRAM clock
pins instead, which brought every SRAM within 29 ps of the mean, but that
layout ended with a slew miss on one net and 0.7 ps of hold, so the flow
keeps the slice-8 placement until a routed ECO step can mend such misses.
The flops spread over 33 ps at SS, 8 ps more than the window planned. The
late end is four leaves of ungated flops, which the tree builder delays to
match the gated branches, and the early end the block parameter registers
behind their own gates. The slice's insertion is about 45 ps above the
200 ps planned, which the top's trunk absorbs.

Port budgets
~~~~~~~~~~~~

Every slice port is registered on both sides, so the top's wire to the slice
edge is the long part of each path. The budgets count from the slice's mean
clock arrival.

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - ports
     - budget (ps)
     - reason
   * - ``seg_*``, ``cmd_*`` in
     - 560
     - the slice needs its port buffer and edge register only
   * - ``lane_*`` out
     - 560
     - the same, from the output register
   * - ``rst_n`` in
     - 250
     - the reset reaches every flop and forces the clock gates on, whose clock
       pins lead the flops' mean by about 140 ps
   * - ``scan_in*``, ``test_mode`` in, ``scan_out*`` out
     - 444
     - half the period
   * - every port in shift mode
     - 5,000
     - half the shift period

The scan enable is held by case analysis in both modes. The flow times it
with the whole cycle, since it leaves the enable free so that the shift paths
get their hold repair.

.. include:: floorplan_top.rst
