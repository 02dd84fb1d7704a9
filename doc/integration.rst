Tambov-BLU integration notes
============================

What a chip that places the BLU needs to know about the hardened block. The
functional interface, its protocols and reset behaviour are in the interface
specification; this note covers the views, the outline, clocking, the port
budgets, test and power. Every figure names the run that made it: the top's
sign-off run signoff-top-8 on run top-15 after its three-pass ECO (commit
07dc57c), the slice's sign-off run on run slice-eco-2, and the project's own
checks on both (``make flat``, ``make scan-shift``, ``make ir-spread``).

The block is **not signed off**: its sign-off run ends in SIGNOFF OPEN, with
the IR check open (see Power). The items still open are listed at the end.

Hand-off views
--------------

``make handoff`` collects them in ``build/handoff`` from the sign-off runs of
both levels:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - file
     - content
   * - ``blu.gds``
     - the routed top with the slices' layout merged in
   * - ``blu.lef``
     - the top's abstract (``make top-views``): outline, pins, and every
       layer from M1 to M9 obstructed over the block's area
   * - ``blu_slow.lib``, ``blu_fast.lib``
     - the top's timing model at SS and FF (``make top-views``), each
       written in a session with that corner alone loaded, on sign-off's
       extraction, with the SDC's functional budgets and free test inputs
       and without its driving cell
   * - ``blu.v``, ``blu_SS.spef``, ``blu_FF.spef``
     - the top's final netlist, with each ``blu_slice`` as an instance, and
       sign-off's extraction at SS and FF
   * - ``blu_slice.*``
     - the same for the partition, which ``blu.v`` instantiates four times
       (LEF, Liberty at SS and FF, GDS, netlist, SPEF)
   * - ``blu_func.sdc``, ``blu_shift.sdc`` and the slice's two
     - each level's constraints for each sign-off mode, written out by
       OpenSTA with every port budget's reference pin resolved
       (``scripts/resolve_sdc.tcl``); the project's own SDCs source the
       sign-off command's helper, which the integrator does not need

There is no typical-corner view of either level. The SRAM macros
(``fakeram_256x64`` in the slices, ``fakeregfile_64x64`` in the reorder
buffer) come from the kit, which has typical views only; both levels derate
them by 10% either way, and every timing figure on a path through them is an
estimate.

Outline and pins
----------------

The block is 454.032 x 199.26 um (90,470 um2). Its pins, from ``blu.lef``:

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - edge
     - layer
     - pins
   * - north
     - M5
     - ``clk`` (at x = 227.0 um, the middle), ``l1_req_*`` (41),
       ``l1_ret_*`` (519), ``l1_idle``
   * - south
     - M5
     - ``rf_wr_*`` (538)
   * - west
     - M4
     - ``desc_*`` (139), ``rst_n``, ``scan_en``, ``test_mode``,
       ``scan_in[7:0]``, ``scan_out[7:0]``
   * - whole area
     - M9
     - ``VDD`` and ``VSS``, 42 straps each, 1.6 um wide at a 10.8 um pitch,
       upright

The block uses every layer: its signals run on M2 to M7, and its grid on M1
and M2 (the rails) and on M5 to M9 (straps at 5.4 and 10.8 um pitches,
``flow/blu/pdn.tcl``). The abstract obstructs M1 to M9, so the chip routes
nothing over the block. Its supply pins are the M9 straps, which the chip's
bumps or grid must feed along their length: sign-off's IR figures below take
the M9 pin shapes as ideal supplies.

Clocking
--------

One clock, ``clk``: 889 ps (1.125 GHz) in function and 10 ns in scan shift.
The SDC adds 27 ps of setup and 10 ps of hold uncertainty and derates cells
by 5% either way. The block's own tree, through the slices' trees, gives
these arrivals from the ``clk`` pin (``make flat`` on signoff-top-8, every
flip-flop and SRAM clock pin of both levels, 26,338 in all):

.. list-table::
   :header-rows: 1
   :widths: 20 26 26 28

   * - corner
     - earliest to latest (ps)
     - skew (ps)
     - mean arrival of the port registers (ps)
   * - SS
     - 374.0 to 452.8
     - 78.7
     - 383.0
   * - TT
     -
     -
     - 285.7
   * - FF
     - 219.5 to 286.3
     - 66.8
     - 230.2

The mean port-register arrivals come from sign-off's clock check, whose
port skew is 25.0 ps at SS against 44.45 ps.

Every port budget below is taken against the mean clock arrival of the
BLU's own port registers. The L1 and the register file must therefore be
clocked at that arrival, within the clock uncertainty; the requirements cap
the arrival at 595 ps and say that the L1 and register file are balanced to
the same cap. That the chip's tree gives them the BLU's mean arrival is an
assumption for the integrator to confirm (open item ``port_clock_arrival``).

Port budgets
------------

In function, each input is given this much of the period after the mean
arrival before it reaches the block's pin, and each output must leave this
much of the period for the outside (ps, at every corner; minimum delays are
0):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ports
     - input delay
     - output delay
   * - ``desc_valid``, ``desc_data``; ``desc_ready``, ``desc_err_*``
     - 480
     - 480
   * - ``l1_req_ready``, ``l1_ret_*``, ``l1_idle``; ``l1_req_*``
     - 355
     - 400
   * - ``rf_wr_*``
     -
     - 445
   * - ``scan_en``, ``scan_in``, ``test_mode``; ``scan_out``
     - 444
     - 444

Inputs are driven by a ``BUFx4_ASAP7_75t_L`` and outputs see 5 fF. In shift
mode every port budget is 5,000 ps of the 10 ns period. ``rst_n`` is
asynchronous: it enters only the two-flop reset synchronizer, its wire to the
first stage is bounded to 444 ps, and it has no hold check.

Test
----

Every flip-flop but the reset synchronizer's is a scan flop, with no reset
pin. ``scan_en`` high shifts; ``test_mode`` high holds the synchronized
reset inactive, whatever ``rst_n`` does. The top has eight chains, from
``scan_in[n]`` to ``scan_out[n]``, each through 1,025 or 1,026 top flops and
two chains of one slice:

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - chains
     - flops
     - through
   * - 0, 2, 4, 6
     - 3,287
     - slice n/2, its chains 0 and 1
   * - 1, 3, 5, 7
     - 3,289
     - slice (n-1)/2, its chains 2 and 3

ASAP7's scan flop has only an inverting output, so every top chain inverts
from ``scan_in`` to ``scan_out``. ``make scan-shift`` traced these chains in
the final netlists and shifted a random stream through all 26,304 scan
flops in Icarus (on signoff-top-8). The SDCs' shift mode times the shift at
100 MHz. No ATPG has been run.

Power
-----

Sign-off's power check on signoff-top-8, at TT with the activity of the
bench's sustained workload: 214.4 mW in all, of which 183.6 mW in macros
(the four slices at 30.54 mW each from their own run, and the reorder
buffer's SRAMs as their views give it), 7.1 mW in the top's clock network
and 1.08 mW of leakage, as the check itemizes it. The requirements allow a static IR drop of
3% of the supply, 1.5% for each level:

- the slice's own drop is 0.28% (its sign-off run);
- the top's, in sign-off's model, is 2.05% on VDD and 2.19% on VSS at the
  slices' middle, over 1.5%: that model puts each slice's whole current at
  the middle of its supply straps. It stays open as a tool row, and the
  project's ``make ir-spread``, which spreads each macro's current along its
  supply pins, gives 1.20% and 1.08%, and with the slice 2.47% in all
  (``make ir-sum``).

Both figures take the M9 straps as ideal supplies, so the chip's own grid
drop to the straps comes on top.

Open items for the integrator
-----------------------------

From the sign-off list of the project (``signoff/pending``):

- ``port_clock_arrival``: the L1 and register file clocks at the BLU's mean
  register arrival (see Clocking);
- the top's IR drop in sign-off's model (see Power);
- ``staging_two_descriptors``: each slice stages four blocks where the
  requirements describe two descriptors;
- ``opening_short_transpose`` and ``stream_throughput``: in some streams that
  the bench runs do not contain, the write rate falls below one register a
  cycle (71.769 GB/s at worst against 72.0);
- hold margins are small: +4.5 ps at FF in sign-off, +4.1 ps at FF in flat
  timing across both levels.
