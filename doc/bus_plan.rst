Bus plan
========

Every long bus of the BLU runs from a register to a register, in the top or in
a slice, so each bus has a whole cycle between two stations. The slices have
no feedthrough ports, and the slice owns M1 to M5 inside its outline, so a top
wire can pass over a slice only on M6 or M7. The repeaters of every bus stand
in the strips and in the 11.7 um channels between the slices.

The figures below were made on the sign-off runs signoff-top-8 (top) and
slice-eco-2's sign-off run (slice) with ``make bus-plan`` and ``make flat``.
Release 1.0 (commit d59b2a3) rebuilt both levels with identical netlists
and extraction, and its ``make flat`` gave the same figures (run
release-1.0), so the plan holds for the release.
``make bus-plan`` reads the routed top database with
``scripts/bus_layers.py`` and times each bus in the flat netlist of both
levels with ``scripts/bus_timing.tcl``. Both take the buses from
``scripts/bus_list.txt``, where each bus is a chain of hops from one station
to the next. A hop's nets are those on a path of combinational cells from its
source station to its sink station.

Stations
--------

Places are the strips and channels of the top floorplan. The slices stand at
x = 26.4, 129.6, 232.8 and 336.1 um, and the strips meet the slices at
y = 21.6 um (south) and y = 138.2 um (north).

.. list-table::
   :header-rows: 1
   :widths: 18 8 74

   * - bus
     - wires
     - stations, from source to sink
   * - L1 return
     - 519
     - ``l1_ret_`` pins on the north edge over the ROB; return register
       (``u_track``, north strip, x = 106 to 289 um); ROB write pins of the
       eight banks (``u_rob``, north strip), or on a bypass the ROB output
       register
   * - ROB read
     - 520
     - ROB read pins (eight banks, y = 176 um); ROB output register
       (``u_rob``, north strip under the banks, x = 157 to 284 um); byte map
       register (``u_xbar``, north strip, x = 159 to 302 um, y = 138 to
       150 um)
   * - crossbar to slice 0 to 3 (``seg_``)
     - 4 x 136
     - byte map register; station of the slice (``u_xbar``, north strip,
       slice 0 at x = 160 to 227 um, slice 1 at 162 to 230, slice 2 at 261
       to 305, slice 3 at 213 to 309); slice input register behind the
       slice's north-edge pins
   * - crossbar to slices (``cmd_``)
     - 31
     - sequencer command register (``u_seq``, north strip, x = 42 to
       125 um); command station (``u_xbar``, north strip, x = 44 to 154 um),
       one copy for all four slices; slice input registers
   * - slice 0 to 3 to the shuffle (``lane_``)
     - 4 x 132, and ``lane_valid`` of slice 0
     - slice output register behind the slice's south-edge pins; lane
       station (``u_shuf``, south strip, slice 0 at x = 146 to 273 um, slice
       1 at 162 to 272, slice 2 at 186 to 304, slice 3 at 186 to 359);
       shuffle register (``u_shuf``, south strip, x = 129 to 274 um)
   * - register-file write
     - 538
     - shuffle register; ``rf_`` port register (``u_shuf``, south strip,
       x = 173 to 276 um); ``rf_wr_`` pins on the south edge
   * - descriptors
     - 139
     - ``desc_`` pins on the west edge; packet port register (``u_desc``,
       west strip, y = 80 to 127 um); decode and check registers (west
       strip); response registers back to the ``desc_ready`` and
       ``desc_err_`` pins
   * - L1 request
     - 42
     - request port register (``u_track``, north strip, x = 20 to 68 um);
       ``l1_req_`` pins on the west part of the north edge, and
       ``l1_req_ready`` back into the port register's hold enable
   * - reset, slice 0 to 3
     - 4 x 1
     - reset synchronizer (``u_reset_sync``, south-west corner, x = 3.9 um,
       y = 11.5 um); reset copy of the slice (``g_slice_reset``, north
       strip above the slice, x = 79, 170, 275 and 328 um); slice registers
       behind its ``rst_n`` pin
   * - scan enable, slice 0 to 3
     - 4 x 1
     - ``scan_en`` pin on the west edge; a buffer tree with no register;
       the SE pins behind each slice's ``scan_en`` pin

Synthesis merged the four
identical copies of the command station into one (``slice_cmd_*`` and
``g_station[3].cmd_valid_q``), and with it the four ``seg_valid`` registers
(``g_station[3].valid_q``), so that one register drives the same input of
all four slices. The per-slice stations and lane stations were placed near
the centre of the strips rather than above or below the slice they serve,
so the run to or from slice 0 is the longest.

Layers and crossing
-------------------

The wire of each bus is summed per routing layer over every net of its hops.
The repeater column counts the buffer and inverter pins of the bus by the
layer of the first wire piece of at least 1 um met from the pin, which is
where the bus comes down to the cell. The last columns give the wire that
lies inside a slice outline and how far in it reaches from the nearest
outline edge. On M2 to M5 that wire is at most 0.4 um in from an edge for
every bus, which is pin access and runs along the outline, so only M6 and M7
are listed.

.. list-table::
   :header-rows: 1
   :widths: 14 30 24 16 16

   * - bus
     - wire (um), M2, M3, M4, M5, M6, M7
     - repeater pins reached on
     - over slices, M6 and M7 (um)
     - deepest (um)
   * - L1 return
     - 19,484, 32,970, 23,403, 13,897, 32,318, 8,387
     - M2 1,490, M3 7,112, M4 2,396, M5 744, M6 716, M7 431
     - none
     -
   * - ROB read
     - 13,837, 16,807, 21,797, 3,452, 10,500, 718
     - M2 261, M3 822, M4 227, M5 72, M6 56, M7 17
     - 80, 85
     - 15.7
   * - ``seg_`` slice 0
     - 2,378, 1,713, 10,847, 1,189, 8,971, 139
     - M2 172, M3 716, M4 174, M5 72, M6 33, M7 1
     - 393, 119
     - 20.5
   * - ``seg_`` slice 1
     - 2,719, 1,448, 6,118, 736, 4,965, 290
     - M2 151, M3 463, M4 187, M5 65, M6 23, M7 1
     - 1,316, 215
     - 24.5
   * - ``seg_`` slice 2
     - 2,495, 1,657, 4,595, 630, 4,331, 328
     - M2 166, M3 614, M4 107, M5 85, M6 15, M7 1
     - 1,157, 284
     - 28.5
   * - ``seg_`` slice 3
     - 5,945, 1,748, 10,959, 894, 6,845, 310
     - M2 225, M3 580, M4 170, M5 9, M6 28, M7 1
     - 1,139, 260
     - 28.5
   * - ``cmd_``
     - 201, 231, 112, 7, 31, 22
     - M2 8, M3 98, M4 7, M7 2
     - none
     -
   * - ``lane_`` slice 0
     - 5,095, 1,142, 7,991, 1,124, 6,842, 212
     - M2 101, M3 103, M4 53, M5 53, M6 25, M7 3
     - 279, 156
     - 20.7
   * - ``lane_`` slice 1
     - 302, 383, 1,592, 652, 1,790, 77
     - M2 33, M3 220, M4 42, M5 68, M6 43, M7 18
     - 112, 7
     - 0.8
   * - ``lane_`` slice 2
     - 158, 238, 92, 147, 418, 0
     - M2 63, M3 436, M4 31, M5 132
     - none
     -
   * - ``lane_`` slice 3
     - 2,584, 601, 5,090, 482, 3,150, 1
     - M2 256, M3 105, M4 155, M5 28, M6 32
     - 7, 0
     - 0.1
   * - lane station to shuffle
     - 11,763, 11,364, 16,799, 1,189, 7,725, 164
     - M2 256, M3 375, M4 160, M5 34, M6 82, M7 6
     - 19, 57
     - 1.2
   * - register-file write
     - 2,845, 5,042, 1,286, 711, 215, 339
     - M2 352, M3 2,057, M4 165, M5 336, M6 5, M7 14
     - 12, 251
     - 40.3
   * - descriptors
     - 1,420, 4,904, 910, 669, 32, 67
     - M2 266, M3 1,907, M4 313, M5 43, M6 17, M7 16
     - none
     -
   * - L1 request
     - 440, 882, 233, 274, 17, 0
     - M2 47, M3 120, M4 29, M5 3, M6 6
     - none
     -
   * - reset, slice 3 (the longest)
     - 76, 30, 77, 20, 282, 192
     - M2 3, M3 4, M6 14, M7 6
     - none
     -
   * - scan enable, slice 3 (the longest)
     - 759, 983, 357, 9, 1, 0
     - M2 23, M3 55, M4 28, M5 1
     - none
     -

The crossing of every bus follows from the floorplan:

- The ``seg_`` and ``cmd_`` buses run along the north strip on M4 and M6 and
  come down to the slices' north-edge pins. Their M6 and M7 wire over the
  slices lies within 28.5 um of the north edge, near the pins.
- Slice 0's ``lane_`` bus reaches its lane station under slice 1 by crossing
  over slice 1 on M6 and M7, within 21 um of the slice's south edge, with
  repeaters in channels 0-1 and 1-2 (for example ``net10272``, 179.7 um from
  x = 128 to 225 um). The lanes of slices 1 to 3 stay in the south strip.
- The ROB read bus passes over the slices' north edge on M6 and M7, within
  15.7 um of it. The M7 wire of the register-file write bus over the slices
  (251 um, up to 40.3 um in) lies on nets that also carry the scan chain from
  its registers to the ``scan_in`` pins of slices 2 and 3 (``net10228`` and
  ``net10231``), which run from the south strip up over the slice.
- The L1 return, descriptors, L1 request, reset and scan enable buses never
  pass over a slice. The reset reaches the copies above the slices on M6 and
  M7 across the north strip, and the scan enable tree stays on M2 to M4 in
  the west strip and the channels.

No bus uses a feedthrough port, because every bus that passes a slice can do
so on M6 and M7, whose tracks over the slices are free apart from the supply
straps, and a feedthrough would add ports and a timing arc to every slice.

Longest wire and flat slack
---------------------------

The longest wire is the longest single routed net of the bus between two
stations. Where that net also carries a scan branch (a slice's ``scan_in``
or a flop's SI pin), the longest net without one is given too. Setup is at
SS and hold at FF, in ps.

.. list-table::
   :header-rows: 1
   :widths: 22 30 12 12 12 12

   * - bus
     - longest wire (um)
     - setup, func
     - setup, shift
     - hold, func
     - hold, shift
   * - L1 return
     - 148.8 (``u_rob/net8803``, rotator, 69 pins)
     - +4.9
     - +4466.3
     - +15.9
     - +15.9
   * - ROB read
     - 129.2 (``u_xbar/net8713``)
     - +6.2
     - +9117.2
     - +17.3
     - +17.3
   * - ``seg_`` slice 0
     - 180.3 (``net8660``, station to ``seg_data[56]``)
     - +271.0
     - +9382.0
     - +12.3
     - +12.3
   * - ``seg_`` slice 1
     - 316.7 (``net9234``, shared command station)
     - +307.2
     - +9418.2
     - +12.5
     - +12.5
   * - ``seg_`` slice 2
     - 316.7 (``net9234``)
     - +182.3
     - +9293.3
     - +11.4
     - +11.4
   * - ``seg_`` slice 3
     - 316.7 (``net9234``)
     - +140.6
     - +9251.6
     - +11.4
     - +11.4
   * - ``cmd_``, sequencer to station
     - 107.3 (``cmd_mode[0]``)
     - +569.0
     - +9680.0
     - +11.0
     - +11.0
   * - ``lane_`` slice 0
     - 179.7 (``net10272``, over slice 1)
     - +131.5
     - +9242.5
     - +33.2
     - +33.2
   * - ``lane_`` slice 1
     - 100.0 (``lane_data[251]``)
     - +580.5
     - +9691.5
     - +23.5
     - +23.5
   * - ``lane_`` slice 2
     - 143.5 (``net9652``)
     - +491.4
     - +9602.4
     - +29.2
     - +29.2
   * - ``lane_`` slice 3
     - 135.8 (``net9626``)
     - +364.7
     - +9475.7
     - +31.9
     - +31.9
   * - lane station to shuffle
     - 131.9 (``u_shuf/net8019``)
     - +26.8
     - +9137.8
     - +12.4
     - +12.4
   * - register-file write
     - 252.1 (``net10231``, with the scan branch to slice 3), 89.5 without
     - +136.8
     - +4697.4
     - +10.6
     - +10.6
   * - descriptors
     - 90.0 (``u_desc/_0837_``, with a scan branch), 46.6 without
     - +16.6
     - +4603.0
     - +14.4
     - +14.4
   * - L1 request
     - 63.6 (``u_track/net9267``, ``l1_req_ready``)
     - +59.8
     - +4521.1
     - +25.1
     - +19.4
   * - reset (worst slice named)
     - 165.9 (``net9486``, synchronizer toward the copies of slices 1 to 3)
     - +168.6 (slice 0)
     - +9279.6 (slice 0)
     - +21.7 (slice 2)
     - +21.7 (slice 2)
   * - scan enable
     - 145.2 (``net10150``, shared with the top's own SE pins)
     - none, held at 0
     - -1988.6 (slice 3), with the constant lifted
     - none, held at 0
     - +968.0 (slice 0), with the constant lifted

Notes on these figures:

- The slices' command and valid inputs share one station, so net
  ``net9234`` (``cmd_width[2]``) is one buffer's net along the north edges of
  slices 1 to 3. It gives the worst setup into slice 3, +140.6 ps at SS.
- Several worst hold paths at FF end on the SI pin of the next station's
  flop, which is the scan chain through the stations (for example
  ``u_xbar/map_data_q[155]`` to ``u_xbar/g_station[0].data_q[8]/SI``,
  +12.3 ps). They are real hold checks in both modes.
- In shift mode the synchronized reset is held inactive by ``test_mode``, so
  only the hop from the reset copies into the slices is timed there.
- ``scan_en`` is held constant in both modes, at 0 on the port in function
  and at 1 on the scan flops' SE pins in shift (as ``make flat`` does it), so
  no check reaches the slices. ``scripts/bus_timing.tcl`` then lifts the
  shift constant and the flat script's false path on ``scan_en`` and times it
  as an input with shift mode's port budget of 5,000 ps, which gives the
  shift column. That figure misses (below).

Scan enable
-----------

The scan enable has no station, and placement buffered it toward slices 2
and 3 as one chain. The worst shift path at SS passes 40 top buffers in
series (``input685``, then ``place10164`` down to ``place10075``, most of
them 140 to 190 ps) and reaches slice 3's ``scan_en`` pin 6.2 ns after the port, and
the last SE pin in slice 3 6.7 ns after it::

    5000.00 5413.92 ^ input external delay
     130.25 11604.79 ^ place10075/Y (BUFx2_ASAP7_75t_R)
     113.75 11718.54 ^ u_slice3/input43/Y (BUFx12_ASAP7_75t_R)
      24.85 12105.26 ^ u_slice3/u_capture.g_buffer[2].g_slot[1].u_gate.u_icg/SE (ICGx2_ASAP7_75t_R)

With the 5,000 ps that the constraints give every test input in shift mode,
setup misses by 1,249 ps into slice 2 and 1,989 ps into slice 3 at SS, and
passes at FF (+1,282 ps). Sign-off and ``make flat`` do not see this, since
both hold ``scan_en`` constant. A change of ``scan_en`` must therefore reach
the pin no later than about 3.0 ns after the clock for 100 MHz shift, or be
given a second cycle by the tester. ``make bus-plan`` fails on it, and it
stays a listed miss until the integrator agrees such a budget or the
distribution is rebuilt as a tree.

Flat timing
-----------

``make flat`` at commit 8505a08 on signoff-top-8 and slice-eco-2's sign-off
run joined both levels with sign-off's extraction and passed in both modes
at both corners (``build/flat``). The four sessions of ``make bus-plan`` load
the design the same way and gave the same figures.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 24 24

   * - mode, corner
     - setup (ps)
     - hold (ps)
     - insertion delay (ps)
     - skew (ps)
   * - func, SS
     - +4.9
     - +24.9
     - 374.0 to 452.8
     - 78.7
   * - func, FF
     - +196.4
     - +4.1
     - 219.5 to 286.3
     - 66.8
   * - shift, SS
     - +403.1
     - +24.9
     - 374.0 to 452.8
     - 78.7
   * - shift, FF
     - +424.8
     - +4.1
     - 219.5 to 286.3
     - 66.8

Insertion delay and skew are taken over all 26,338 flip-flop and SRAM clock
pins of both levels (24 SRAMs). The latest pin at SS is a ROB bank's read
clock (``u_rob/g_ram[0].u_ram/u_macro/rclk``), and the earliest at both
corners is a byte map register (``u_xbar/map_data_q[206]``). The worst
insertion delay, 452.8 ps, is under the specification's 595 ps, and the worst
skew, 78.7 ps, under its 100 ps. The worst flat hold, +4.1 ps at FF, is not
on a bus listed here (the buses' worst is +10.6 ps). Every figure on a path
through an SRAM is an estimate, because the SRAM views are typical only and
are derated by 10%.

What was not checked
--------------------

- TT was not run, and setup at FF and hold at SS are in the logs of
  ``make bus-plan`` but not in the tables.
- The repeater layer is the layer of the first wire piece of at least 1 um
  from the pin. A route that jogs for longer than that on M2 or M3 before it
  climbs counts on that layer, so the column shows where the cells are
  entered, not the layer of the bus's long run, which the wire column gives.
- A hop takes every net on a combinational path between its stations, so
  the enable logic of the stations' clock gates and the scan chain through
  them are counted with the bus. The lane station to shuffle row is shared
  by the four slices.
- ``scan_en`` has no timing check in function, where it is held at 0, and
  its shift figure rests on lifting the mode's constant. It misses setup at
  SS in shift (Scan enable).
