Bus plan
========

Every long bus of the BLU runs from a register to a register, in the top or in
a slice, so each bus has a whole cycle between two stations. The slices have
no feedthrough ports, and the slice owns M1 to M5 inside its outline, so a top
wire can pass over a slice only on M6 or M7. The repeaters of every bus stand
in the strips and in the 11.7 um channels between the slices.

The figures below are release 1.1's unless marked as release 1.0's. They
were made with ``make bus-plan`` and ``make flat`` on run release-1.1, in
which ``make signoff`` built both levels of release 1.1 from a clean clone,
on the final 1.1 layouts of both levels. Release 1.0's figures come from its
sign-off runs signoff-top-8 (top) and slice-eco-2's sign-off run (slice),
which release 1.0's own build (run release-1.0) reproduced.
``make bus-plan`` reads the routed top database with
``scripts/bus_layers.py`` and times each bus in the flat netlist of both
levels with ``scripts/bus_timing.tcl``. Both take the buses from
``scripts/bus_list.txt``, where each bus is a chain of hops from one station
to the next. A hop's nets are those on a path of combinational cells from its
source station to its sink station.

Stations
--------

Places are the strips and channels of the top floorplan. The positions are
the extent of the cells that each hop reaches, from the layer pass of
``make bus-plan`` on run release-1.1. The slices stand at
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
       (``u_track``, north strip, x = 100 to 289 um); ROB write pins of the
       eight banks (``u_rob``, north strip), or on a bypass the ROB output
       register
   * - ROB read
     - 520
     - ROB read pins (eight banks, y = 176 um); ROB output register
       (``u_rob``, north strip under the banks, x = 159 to 284 um); byte map
       register (``u_xbar``, north strip and channel 1-2, x = 161 to
       308 um, y = 137 to 153 um)
   * - crossbar to slice 0 to 3 (``seg_``)
     - 4 x 136
     - byte map register; station of the slice (``u_xbar``, north strip,
       slice 0 at x = 159 to 229 um, slice 1 at 158 to 231, partly in
       channel 1-2, slice 2 at 261 to 305, slice 3 at 214 to 315); slice
       input register behind the slice's north-edge pins
   * - crossbar to slices (``cmd_``)
     - 31 in release 1.0, with ``cmd_other`` and ``cmd_single`` added in 1.1
     - sequencer command register (``u_seq``, north strip, x = 43 to
       124 um); command station (``u_xbar``, north strip, x = 43 to 155 um),
       one copy for all four slices; slice input registers
   * - slice 0 to 3 to the shuffle (``lane_``)
     - 4 x 132, and ``lane_valid`` of slice 0
     - slice output register behind the slice's south-edge pins; lane
       station (``u_shuf``, south strip, slice 0 at x = 114 to 376 um with
       some cells in the channels and the north strip, slice 1 at 164 to
       246, slice 2 at 184 to 304, slice 3 at 184 to 377); shuffle register
       (``u_shuf``, south strip, x = 170 to 279 um)
   * - register-file write
     - 538
     - shuffle register; ``rf_`` port register (``u_shuf``, south strip,
       x = 173 to 280 um); ``rf_wr_`` pins on the south edge
   * - descriptors
     - 139
     - ``desc_`` pins on the west edge; packet port register (``u_desc``,
       west strip, y = 84 to 126 um); decode and check registers (west
       strip); response registers back to the ``desc_ready`` and
       ``desc_err_`` pins
   * - L1 request
     - 42
     - request port register (``u_track``, north strip, x = 23 to 68 um);
       ``l1_req_`` pins on the west part of the north edge, and
       ``l1_req_ready`` back into the port register's hold enable
   * - reset, slice 0 to 3
     - 4 x 1
     - reset synchronizer (``u_reset_sync``, south-west corner, x = 2.9 um,
       y = 9.0 um); reset copy of the slice (``g_slice_reset``, north
       strip above the slice, x = 97, 171, 275 and 376 um); slice registers
       behind its ``rst_n`` pin
   * - scan enable, slice 0 to 3
     - 4 x 1
     - ``scan_en`` pin on the west edge; a buffer tree with no register;
       the SE pins behind each slice's ``scan_en`` pin

In release 1.0, synthesis merged the four identical copies of the command
station into one (``slice_cmd_*`` and ``g_station[3].cmd_valid_q``), and with
it the four ``seg_valid`` registers (``g_station[3].valid_q``), so that one
register drives the same input of all four slices. In release 1.1 the timing
of ``make bus-plan`` shows slices 1 to 3 fed from the same ``slice_cmd_*``
registers. The per-slice stations and lane stations were placed near the
centre of the strips rather than above or below the slice they serve, so the
run to or from slice 0 is the longest.

Layers and crossing
-------------------

The wire of each bus is summed per routing layer over every net of its hops
(``make bus-plan`` on run release-1.1).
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
     - 19,941, 33,900, 24,014, 14,730, 31,279, 5,909
     - M2 1,227, M3 5,514, M4 1,847, M5 875, M6 1,146, M7 730
     - none
     -
   * - ROB read
     - 13,172, 16,207, 20,801, 2,846, 9,461, 374
     - M2 287, M3 823, M4 233, M5 55, M6 70, M7 17
     - 0.6, 0.9
     - 0.6
   * - ``seg_`` slice 0
     - 3,239, 2,023, 11,227, 1,126, 9,519, 193
     - M2 210, M3 678, M4 159, M5 104, M6 58, M7 13
     - 628, 140
     - 20.0
   * - ``seg_`` slice 1
     - 3,537, 2,112, 7,337, 910, 6,458, 693
     - M2 254, M3 398, M4 183, M5 43, M6 51, M7 23
     - 1,569, 494
     - 26.8
   * - ``seg_`` slice 2
     - 2,810, 1,786, 4,487, 609, 4,781, 239
     - M2 144, M3 638, M4 74, M5 111, M6 20, M7 2
     - 1,132, 142
     - 24.3
   * - ``seg_`` slice 3
     - 6,295, 1,894, 9,749, 894, 7,350, 191
     - M2 232, M3 567, M4 137, M5 3, M6 44
     - 1,105, 118
     - 18.0
   * - ``cmd_``
     - 353, 312, 223, 0, 1, 0
     - M2 15, M3 105, M4 10
     - none
     -
   * - ``lane_`` slice 0
     - 5,067, 929, 7,529, 1,053, 7,056, 455
     - M2 70, M3 77, M4 57, M5 48, M6 57, M7 15
     - 305, 250
     - 36.3
   * - ``lane_`` slice 1
     - 1,083, 521, 1,214, 226, 207, 0
     - M2 115, M3 297, M4 60, M5 67, M6 7
     - 0.8, 0.1
     - 0.1
   * - ``lane_`` slice 2
     - 267, 327, 283, 166, 307, 8
     - M2 123, M3 640, M4 60, M5 152, M6 33, M7 4
     - 0.9, 0.1
     - 0.1
   * - ``lane_`` slice 3
     - 3,311, 732, 4,491, 658, 3,663, 1
     - M2 216, M3 197, M4 181, M5 52, M6 16
     - 4.2, 0.1
     - 0.1
   * - lane station to shuffle
     - 13,489, 12,192, 17,508, 1,017, 7,755, 366
     - M2 590, M3 1,006, M4 368, M5 61, M6 86, M7 7
     - 65, 128
     - 32.9
   * - register-file write
     - 2,354, 4,639, 2,214, 665, 165, 217
     - M2 308, M3 1,892, M4 199, M5 335, M6 8, M7 21
     - 12, 125
     - 39.3
   * - descriptors
     - 1,475, 5,946, 783, 643, 0, 0
     - M2 333, M3 1,700, M4 278, M5 26
     - none
     -
   * - L1 request
     - 347, 875, 190, 236, 1, 0
     - M2 40, M3 133, M4 25, M5 3, M6 2
     - none
     -
   * - reset, slice 3 (the longest)
     - 98, 14, 21, 3, 347, 196
     - M2 3, M3 2, M4 2, M6 8, M7 11
     - none
     -
   * - scan enable, slice 3 (the longest)
     - 621, 991, 238, 70, 4, 0
     - M2 26, M3 67, M4 26
     - none
     -

The crossing of every bus follows from the floorplan:

- The ``seg_`` buses run along the north strip on M4 and M6 and come down
  to the slices' north-edge pins. Their M6 and M7 wire over the slices lies
  within 26.8 um of the north edge, near the pins. The ``cmd_`` bus stays on
  M2 to M4 in the north strip.
- Slice 0's ``lane_`` bus reaches its lane station by crossing over the
  slices on M6 and M7, within 36.3 um of their south edge (1.0: 21 um), and
  its repeaters stand in channels 0-1, 1-2 and 2-3. Its longest net is
  ``net10795`` (180.4 um). In release 1.0 it crossed slice 1 (``net10272``,
  179.7 um from x = 128 to 225 um). The slice it crosses in 1.1 was not
  read from the layout. The lanes of slices 1 to 3 stay in the south strip.
- The ROB read bus now ends at the slices' north edge, reaching at most 0.6 um
  inside (1.0: 15.7 um over the edge on M6 and M7). The M7 wire of the
  register-file write bus over the slices is 125 um, up to 39.3 um in. In
  release 1.0 that wire lay on the nets that also carry the scan chain from
  its registers to the ``scan_in`` pins of slices 2 and 3 (``net10228`` and
  ``net10231``), which run from the south strip up over the slice. Its nets in
  1.1 were not read. The lane station to shuffle hop now has 128 um of M7 over
  the slices, up to 32.9 um in (1.0: 57 um, 1.2 um in).
- The L1 return, descriptors, L1 request, reset and scan enable buses never
  pass over a slice. The reset reaches the copies above the slices on M6 and
  M7 across the north strip, and the scan enable tree stays on M2 to M5 in
  the west strip and the channels.

No bus uses a feedthrough port, because every bus that passes a slice can do
so on M6 and M7, whose tracks over the slices are free apart from the supply
straps, and a feedthrough would add ports and a timing arc to every slice.

Longest wire and flat slack
---------------------------

The longest wire is the longest single routed net of the bus between two
stations. Where that net also carries a scan branch (a slice's ``scan_in``
or a flop's SI pin), the longest net without one is given too. Setup is at
SS and hold at FF, in ps, from ``make bus-plan`` on run release-1.1, except
the functional setup at SS, which is release 1.0's (see the notes below).

.. list-table::
   :header-rows: 1
   :widths: 22 30 12 12 12 12

   * - bus
     - longest wire (um)
     - setup, func (release 1.0)
     - setup, shift
     - hold, func
     - hold, shift
   * - L1 return
     - 141.8 (``u_track/_0067_``)
     - +4.9
     - +4501.4
     - +15.6 (1.0: +15.9)
     - +12.6 (1.0: +15.9)
   * - ROB read
     - 109.3 (``u_xbar/net8796``)
     - +6.2
     - +9116.4 (1.0: +9117.2)
     - +18.5
     - +18.5
   * - ``seg_`` slice 0
     - 190.9 (``net9144``, byte map to station) (1.0: 180.3)
     - +271.0
     - +9388.1
     - +9.9 (1.0: +12.3)
     - +9.9 (1.0: +12.3)
   * - ``seg_`` slice 1
     - 298.0 (``net9752``, station to slice)
     - +307.2
     - +9417.8 (1.0: +9418.2)
     - +11.0 (1.0: +12.5)
     - +11.0 (1.0: +12.5)
   * - ``seg_`` slice 2
     - 298.0 (``net9752``)
     - +182.3
     - +9271.6 (1.0: +9293.3)
     - +3.3 (1.0: +11.4)
     - +3.3 (1.0: +11.4)
   * - ``seg_`` slice 3
     - 298.0 (``net9752``)
     - +140.6
     - +9241.8 (1.0: +9251.6)
     - +7.7 (1.0: +11.4)
     - +7.7 (1.0: +11.4)
   * - ``cmd_``, sequencer to station
     - 129.9 (``cmd_buf[1]``) (1.0: 107.3)
     - +569.0
     - +9602.2 (1.0: +9680.0)
     - +13.3
     - +13.3
   * - ``lane_`` slice 0
     - 180.4 (``net10795``) (1.0: 179.7)
     - +131.5
     - +9199.8 (1.0: +9242.5)
     - +20.1 (1.0: +33.2)
     - +20.1 (1.0: +33.2)
   * - ``lane_`` slice 1
     - 53.6 (``net15278``)
     - +580.5
     - +9673.0 (1.0: +9691.5)
     - +25.0
     - +25.0
   * - ``lane_`` slice 2
     - 134.7 (``net10227``)
     - +491.4
     - +9635.1
     - +35.4
     - +35.4
   * - ``lane_`` slice 3
     - 132.5 (``net10168``)
     - +364.7
     - +9495.3
     - +35.4
     - +35.4
   * - lane station to shuffle
     - 148.4 (``net10760``, with a scan branch) (1.0: 131.9), 143.1
       without (``u_shuf/net8805``)
     - +26.8
     - +9133.4 (1.0: +9137.8)
     - +12.0 (1.0: +12.4)
     - +12.0 (1.0: +12.4)
   * - register-file write
     - 258.0 (``u_shuf/_00462_``, with a scan branch) (1.0: 252.1), 75.5
       without (``u_shuf/_06639_``)
     - +136.8
     - +4633.2 (1.0: +4697.4)
     - +10.2 (1.0: +10.6)
     - +10.2 (1.0: +10.6)
   * - descriptors
     - 89.7 (``u_desc/_0785_``, with a scan branch), 61.5 without
       (``u_desc/net10048``)
     - +16.6
     - +4629.4
     - +12.2 (1.0: +14.4)
     - +12.2 (1.0: +14.4)
   * - L1 request
     - 48.0 (``l1_req_addr[1]``)
     - +59.8
     - +4550.4
     - +22.1 (1.0: +25.1)
     - +20.0
   * - reset (worst slice named)
     - 145.3 (``net10751``, synchronizer toward the copies)
     - +168.6 (slice 0)
     - +9305.3 (slice 3)
     - +29.4 (slice 0)
     - +29.4 (slice 0)
   * - scan enable
     - 115.0 (``net684``)
     - none, held at 0
     - -2233.3 (slice 3) (1.0: -1988.6), with the constant lifted
     - none, held at 0
     - +896.0 (slice 0) (1.0: +968.0), with the constant lifted

Notes on these figures:

- The functional setup at SS was not measured on release 1.1.
  ``scripts/bus_timing.tcl`` loads the design through the flat script, and
  in run release-1.1 that session stopped at ``make flat``'s failure on the
  slice output budget (Flat timing) before it timed the buses, so
  ``make bus-plan`` wrote no functional SS figures and the column is release
  1.0's. The only 1.1 figures for it come from other scripts: the worst
  ``lane_`` path of slice 0 has +88.8 ps at SS in ``make slice-budgets``,
  and ``make neighbour-clock`` gives +26.6 ps at SS on the ``l1_ret_``
  inputs, +29.7 ps on the ``desc_`` inputs, +75.6 ps on ``l1_req_ready``
  and +86.0 ps on the ``rf_`` outputs, for their port hops alone.
- The slices' command and valid inputs share one station, so one net
  (``net9752`` in release 1.1, ``net9234``, ``cmd_width[2]``, in 1.0) runs
  along the north edges of slices 1 to 3. In release 1.0 it gave the worst
  setup into slice 3, +140.6 ps at SS. In release 1.1 the worst setup at FF
  into slices 1 to 3 starts at the shared ``u_xbar/slice_cmd_row_hi[18]``.
- Several worst hold paths at FF end on the SI pin of the next station's
  flop, which is the scan chain through the stations (for example
  ``u_rob/g_out[56].byte_q[5]`` to ``u_xbar/map_data_q[401]/SI``,
  +18.5 ps). They are real hold checks in both modes.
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
and 3 as one chain. The worst shift path at SS in run release-1.1 passes 44
top buffers in series (``input685``, then ``place10653`` down to
``place10558``, with four ``load_slew`` buffers among them, most of them
120 to 180 ps) and reaches slice 3's ``scan_en`` pin 6.4 ns after the port
(1.0: 6.2 ns), and the last SE pin in slice 3 7.0 ns after it (1.0: 6.7 ns)::

    5000.00 5405.25 ^ input external delay
     140.59 11765.61 ^ place10558/Y (BUFx2_ASAP7_75t_R)
     107.70 11873.31 ^ u_slice3/input45/Y (BUFx12_ASAP7_75t_R)
      44.01 12359.95 ^ u_slice3/u_reader.g_set[0].g_row[3].u_gate.u_icg/SE (ICGx2_ASAP7_75t_R)

With the 5,000 ps that the constraints give every test input in shift mode,
setup misses by 1,292 ps into slice 2 (1.0: 1,249) and 2,233 ps into slice 3
(1.0: 1,989) at SS, and passes at FF (+1,072 ps, 1.0: +1,282). Sign-off and
``make flat`` do not see this, since both hold ``scan_en`` constant. A change
of ``scan_en`` must therefore reach the pin no later than about 2.8 ns after
the clock for 100 MHz shift (1.0: 3.0 ns), or be given a second cycle by the
tester. ``make bus-plan`` fails on it, and it
stays a listed miss until the integrator agrees such a budget or the
distribution is rebuilt as a tree.

Flat timing
-----------

``make flat`` on run release-1.1 joined both levels with sign-off's
extraction. Setup and hold pass in both modes at both corners, but the check
fails in function at SS on the slice's output budget: after ``lane_valid``
of slice 0 the top needs 623.2 ps against the slice's 560 ps (1.0: 526.3).
That path runs through the top's AND gate into the enable of the shuffle's
station clock gate (``u_shuf/u_station_gate/u_icg_split30/ENA``) through
eight enable buffers, and the gate's clock arrives at 322.7 ps, about 64 ps
before the mean. It keeps +88.8 ps of setup. Release 1.0's ``make flat``
passed in every mode and corner. The sessions of ``make bus-plan`` load the
design the same way and gave the same figures in the three sessions that
finished.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 24 24

   * - mode, corner
     - setup (ps)
     - hold (ps)
     - insertion delay (ps)
     - skew (ps)
   * - func, SS
     - +5.4
     - +20.9 (1.0: +24.9)
     - 374.7 to 472.2 (1.0: 374.0 to 452.8)
     - 97.5 (1.0: 78.7)
   * - func, FF
     - +196.5
     - +3.3 (1.0: +4.1)
     - 220.7 to 287.3 (1.0: 219.5 to 286.3)
     - 66.6
   * - shift, SS
     - +403.2
     - +14.8 (1.0: +24.9)
     - 374.7 to 472.2 (1.0: 374.0 to 452.8)
     - 97.5 (1.0: 78.7)
   * - shift, FF
     - +424.4 (1.0: +424.8)
     - +3.3 (1.0: +4.1)
     - 220.7 to 287.3 (1.0: 219.5 to 286.3)
     - 66.6

Insertion delay and skew are taken over all 26,394 flip-flop and SRAM clock
pins of both levels (24 SRAMs). The latest pin at SS is a ROB bank's write
clock (``u_rob/g_ram[5].u_ram/u_macro/wclk``), the latest at FF a shuffle lane
register (``u_shuf/lane[238]``), and the earliest at both corners is a command
station register (``u_xbar/slice_cmd_other[0]``). The worst insertion delay,
472.2 ps, is under the specification's 595 ps, and the worst skew, 97.5 ps,
under its 100 ps, with 2.5 ps to spare (1.0: 21.3 ps). The worst flat hold,
+3.3 ps at FF, lies on a bus listed here, ``seg_`` of slice 2
(``u_xbar/g_station[2].data_q[15]`` to ``u_slice2/seg_data_q[15]``). Every
figure on a path through an SRAM is an estimate, because the SRAM views are
typical only and are derated by 10%.

What was not checked
--------------------

- TT was not run, and setup at FF and hold at SS are in the logs of
  ``make bus-plan`` but not in the tables.
- The functional session at SS of ``make bus-plan`` stopped at the flat
  script's failure in run release-1.1, so no bus was timed there, and
  ``make bus-plan`` ended with an error (rc 2) for that and for the scan
  enable's miss. Its functional setup column is release 1.0's.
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
