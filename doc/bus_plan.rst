Bus plan
========

Every long bus of the BLU runs between a register in the top and a register in
the top or a slice, so each bus has a whole cycle between its stations. This
first version gives the stations, layers and crossings that the top floorplan
is built for. The flat timing run across both levels confirms or changes each
row, and the final choice replaces this table.

Stations
--------

.. list-table::
   :header-rows: 1
   :widths: 22 8 22 24 24

   * - bus
     - wires
     - from
     - stations
     - to
   * - L1 return
     - 519
     - ``l1_ret_`` ports, north edge over the ROB
     - return register (``u_track``), in the band between the ports and the
       ROB
     - ROB write pins and the ROB output register, through the rotator
   * - ROB read
     - 512
     - ROB read pins, in the pin channels of the eight banks
     - ROB output register (``u_rob``), beside each bank
     - byte map register (``u_xbar``), under the ROB at the centre
   * - crossbar to slices (``seg_``, ``cmd_``)
     - 4 x 165
     - byte map register and command register, north strip centre
     - one station per slice (``u_xbar`` stations), above the slice it feeds
     - slice input registers behind the ``seg_`` and ``cmd_`` pins
   * - slices to shuffle (``lane_``)
     - 4 x 133
     - slice output registers behind the ``lane_`` pins
     - lane station (``u_shuf``), below each slice
     - shuffle register, south strip centre
   * - register-file write
     - 546
     - shuffle register
     - ``rf_`` port register, south edge under the shuffle
     - ``rf_`` ports
   * - descriptors
     - 139
     - ``desc_`` ports, west edge
     - packet port register (``u_desc``), west strip
     - descriptor queue
   * - L1 request
     - 42
     - request port register (``u_track``), west strip
     - none
     - ``l1_req_`` ports, west part of the north edge

Layers and crossings
--------------------

The top routes signals on M2 to M7. The slices own M1 to M5 inside their
outlines, so a top wire can pass over a slice only on M6 or M7, and no bus
needs a feedthrough port.

.. list-table::
   :header-rows: 1
   :widths: 26 22 26 26

   * - bus
     - longest run
     - layers
     - crossing
   * - L1 return
     - 60 um (half the ROB row)
     - M5 from the pins, M2 and M4 in the return band, M6 over the banks
     - none
   * - ROB read
     - 60 um
     - M4 in the pin channels, M4 and M6 under the ROB
     - none
   * - crossbar to slices
     - 160 um (centre to the station over slice 0 or 3)
     - M4 and M6 in the north strip, M5 down to the pins
     - over the north edge of the slices on M6, with repeaters only in the
       strip and the channels
   * - slices to shuffle
     - 160 um
     - M5 from the pins, M4 and M6 in the south strip
     - over the south edge of the slices on M6, with repeaters only in the
       strip and the channels
   * - register-file write
     - 20 um
     - M4 and M5
     - none
   * - descriptors
     - 30 um
     - M4 from the pins, M2 and M3
     - none
   * - L1 request
     - 40 um
     - M5 to the pins
     - none

Repeaters of a bus that passes over a slice stand in the north or south strip
or in the 11.7 um channels between slices, never inside a slice outline.

Flat timing
-----------

The first flat run joined the routed top of run top-11 and the slice of run
slice-eco-2, each with sign-off's extraction (``make flat``). It does not yet
back the table above:

- at SS the 20 worst setup paths (-128 ps) all ran from the one
  ``slice_rst_n`` register, which synthesis made of the four, into the
  slices' clock-gate enables, so no bus showed among them
- at FF the crossbar-to-slice bus missed hold by up to 30.5 ps, from the
  ``u_xbar`` stations into the slices' ``seg_`` input registers

Both came from the slice's views. They were written from the flow's own
extraction of the slice, which puts less load on the wires of its clock tree
than sign-off's extraction: at FF the clock reached ``seg_row_q[3]`` 122 ps
after the slice's pin in the view's session and 152 ps after it on sign-off's
SPEF, and the view's hold figure for ``seg_row[3]`` rose from 65.5 to 89.5 ps
when written from sign-off's SPEF, and the setup figure of ``rst_n`` at SS
from 205 to 318 ps, which is the clock-gate check behind it. The views of the
ECO'd slice are now written from sign-off's extraction, one corner a session,
and each slice's reset comes from a register of its own
(``g_slice_reset[s].u_reset_copy``, a module that synthesis keeps apart).
The flat run on the top built on those views (run top-12, before its ECO,
with slice-eco-2) reads each slice pin at the leaf pins beside it. At SS the
slices' inputs are reached 441.3 ps after the mean arrival, within their
560 ps budget, and the top needs up to 619.1 ps after a slice output, over
its 560 ps budget; at FF the figures are 324.1 and 433.9 ps. The worst flat
paths are the top's own (the ROB output bytes at SS, -82.1 ps; the slices'
lane_data into the shuffle at FF, -21.7 ps), as in the top's own run, and the
reset paths pass. Which lane output sets the 619.1 ps is not yet broken out
by bus.
