top-10: the top's register tree rebuilt around split clock gates
================================================================

Run top-7 built the stock tree over the top's registers and missed the
insertion budget: 481 to 658 ps at SS. We looked at that tree on the placed
top of run top-9 before changing the flow. Nearly every top register (7,497
of 8,203) sits behind one of 213 clock gates, and the largest gates span the
die::

    539 u_shuf/u_station_gate/u_icg   217.1 x 115.8 um
    537 u_shuf/u_port_gate/u_icg      127.9 x   8.4 um
    536 u_track/u_return_gate/u_icg   191.5 x  39.7 um
    519 u_xbar/u_map_gate/u_icg       152.4 x  14.0 um

The builder gave each gate a deep tree of its own, built a separate tree for
the free registers, and then matched the two with a chain of ten delay
buffers (about 250 ps) ahead of the register tree, so that every register
came late::

    clk (in) 29.3   wire10217 30.4   delaybuf_56 ... delaybuf_64  (10 x 25)
    clkbuf_regs_0_clk ... clkbuf_leaf_48_clk_regs   527 ps at the register

Each idea was tried as a tree alone on that placement (no timing repair),
one run of a few minutes each, with the arrivals at SS over all 8,203
registers:

.. list-table::
   :header-rows: 1
   :widths: 52 12 12 12 12

   * - tree
     - earliest
     - median
     - latest
     - 5% to 95%
   * - stock tree, as run top-7
     - 456
     - 527
     - 623
     - 475 to 605
   * - gates split into copies of at most 32 registers
     - 469
     - 527
     - 589
     - 499 to 550
   * - at most 16 registers, LVT ICGx4 copies, tree on the clock net only
     - 344
     - 380
     - 492
     - 367 to 406
   * - as above, copies within 30 um, free registers grouped behind buffers
     - 363
     - 393
     - 434
     - 384 to 408

The flow now does the last of these (``flow/blu/cts.tcl``): every gate
becomes LVT ICGx4 copies, each for at most 16 registers within 30 um and
placed at their centre, the free registers are grouped the same way behind
BUFx4 buffers, and the builder runs on the net from the clock pin alone
(``CTS_ARGS -clk_nets clk``), so that one balanced tree reaches about 860
gates and buffers and the nets below them need no tree. The ROB banks hang at
the level of the register groups through a BUFx8 copy at each clock pin.

On this run's own placement, moving sinks away from leaf buffers that the
builder fed over a long wire made the tree worse (368 to 691 ps), so it was
dropped. Three gates hung one level short of the leaves now get a buffer in
front. The slice trunk and the register tree are then matched by BUFx12
stages next to the clock pin, one at a time, until the slices' flops (pin plus
the slice's own 244 ps) meet the top's register mean within 12 ps::

    [INFO FLW-0405] clock clk at slow: 8203 registers, 377.5 to 468.6 ps, mean 407.4 ps
    [INFO FLW-0405] clock clk at fast: 8203 registers, 231.2 to 303.4 ps, mean 251.4 ps
    blu: u_slice0 clock pin at 167.7 ps, top registers at 407.4 ps, slice window 244 ps
    blu: u_rob/g_ram[0].u_ram/u_macro clock pin at 432.7 ps

With the slice's flops at 228 to 261 ps and its SRAMs at up to 298 ps from
its pin (run slice-8), every sink of both levels lies between 377.5 and about
468.6 ps at SS, 91 ps apart, inside the 595 ps and 100 ps limits with little
room on skew. These are placement estimates, to be measured by the flat
script on the routed levels.

The split left each gate's enable reaching all its copies on nets that had
last been buffered before the split. The first repair after the tree started
at -852.6 ps and was still at -75.4 ps after 630 iterations, so it was
stopped, and the flow now runs ``repair_design`` right after the split.
