Tambov-BLU integration notes
============================

What a chip that places the BLU needs to know about the hardened block. The
functional interface, its protocols and reset behaviour are in the interface
specification. This note covers the views, the outline, latency, clocking,
the port budgets of both levels, test and power. The figures are release
1.1's unless they are marked as release 1.0's, and every figure names the
run that made it.

Release 1.1 adds the start hold and two slice command pins (``cmd_other``,
``cmd_single``) to release 1.0 (commit d59b2a3). Both of its levels were
built by ``make signoff`` from a clean clone and signed off in run
release-1.1. The slice's release run passed all 29 of its checks. The top's
sign-off passed every check but ``record``, which failed only on the figures
that 1.1 changes by design (the first-write latency and the cell count at
synthesis). Once those were recorded, its release run passed all 30 checks. The project's own scripts (``make
flat``, ``make slice-budgets``, ``make neighbour-clock``, ``make
scan-shift``, ``make ir-sum``) ran on the final 1.1 layouts of both levels
in the same run. Two of the own checks fail on 1.1 (``make flat`` and
``make xsim``), so release 1.1 is not complete. These and the other items
still open are listed at the end.

Figures marked as release 1.0's come from its top sign-off run
signoff-top-8 on run top-15, its slice's sign-off run on run slice-eco-2 and
the own scripts on both, which release 1.0's own build (run release-1.0)
reproduced. Release 1.1's hand-off views below were written by ``make
handoff`` in run release-1.1.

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

The block is 454.032 x 199.26 um (90,470 um2) in run release-1.1, as in
release 1.0, and the frozen check of that run found the outline and pins
unchanged. Its pins, from ``blu.lef`` of run release-1.1:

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
bumps or grid must feed along their length. Sign-off's IR figures below take
the 42 M9 pin shapes of each supply as ideal supplies (run release-1.1).

Latency
-------

The first-write latency runs from the cycle in which a block's last line is
on the ``l1_ret_`` ports to the cycle in which its first register write is on
the ``rf_`` ports. The requirements allow at most 15 cycles without
contention. Configuration packets, rejected packets and descriptors waiting
behind the block are not traffic here (interface specification, Latency and
throughput).

The limit holds only when no other descriptor is in the BLU. Over the latency
run's lone descriptors the testbench of release 1.1 measures 15 cycles at
worst (release 1.0: 14). The 15 belong to the first block of a descriptor
that is alone in the BLU, whose pitch is a multiple of 64 and no row of whose
blocks crosses a line before clipping. It starts with a block behind it and
waits 4 cycles to give the write stream its lead (specification, Throughput).
Rows of two lines take 14. A block that starts after a pause with another
descriptor behind it waits 15 cycles more, and its first write comes 26
cycles after its last line with rows of one line and 29 with rows of two.
The latency run has such cases and fails with ``first_write_cycles`` 29
(``make v1.1-sim``), a listed miss (``first_write_queued``). An engine that
needs the 15 cycles for a descriptor must send the next one only after the
descriptor's last write (``rf_wr_last``).

Clocking
--------

One clock, ``clk``: 889 ps (1.125 GHz) in function and 10 ns in scan shift.
The SDC adds 27 ps of setup and 10 ps of hold uncertainty and derates cells
by 5% either way. The block's own tree, through the slices' trees, gives
these arrivals from the ``clk`` pin (``make flat`` on run release-1.1,
every flip-flop and SRAM clock pin of both levels, 26,394 in all):

.. list-table::
   :header-rows: 1
   :widths: 20 26 26 28

   * - corner
     - earliest to latest (ps)
     - skew (ps)
     - mean arrival of the port registers (ps)
   * - SS
     - 374.7 to 472.2 (1.0: 374.0 to 452.8)
     - 97.5 (1.0: 78.7)
     - 386.4
   * - TT
     -
     -
     - 288.9
   * - FF
     - 220.7 to 287.3 (1.0: 219.5 to 286.3)
     - 66.6
     - 233.3

The mean port-register arrivals come from the top's sign-off clock check in
run release-1.1, whose port skew is 29.97 ps at SS (1.0: 25.0) against
44.45 ps. Its clock skew over the top's 8,230 clock pins is 77.1 ps.

Every port budget below is taken against the mean clock arrival of the
BLU's own port registers. The L1 and the register file must therefore be
clocked at that arrival, within the clock uncertainty. The requirements cap
the arrival at 595 ps and say that the L1 and register file are balanced to
the same cap. That the chip's tree gives them the BLU's mean arrival is an
assumption for the integrator to confirm (open item ``port_clock_arrival``).
What happens otherwise is worked out under Clock arrival at the neighbours.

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

Slice port budgets
~~~~~~~~~~~~~~~~~~

Each ``blu_slice`` was signed off alone against budgets of its own, which
the slice's SDC counts from its own reference: the slice register nearest
the mean clock arrival of its 4,536 registers, each taken midway between its
early and late arrival. A maximum delay counts from that register's late
arrival and a minimum delay from its early one. ``make slice-budgets`` finds
the same register in each of the four placed slices of the flat design and
measures every boundary net against it, at SS and FF in functional mode:

- an input's latest arrival must come no later than the maximum delay, and
  its earliest no earlier than the minimum delay;
- after an output, the top's setup need (the delay to its capturing register
  and that register's setup, less the time by which its clock follows the
  reference, with the uncertainty left out) must not exceed the maximum
  delay;
- the top's hold need after an output (how long after the reference's early
  edge it needs the value held, with the uncertainty left out) must not
  exceed the negated minimum delay, 0 ps here.

A slice pin has no timing point of its own, so it is read at the slice's
own cells on its net: an input at its first loads, an output at its driver,
with the slack of the outward paths carried back from the top's loads. The
slice's short wire from the pin to those cells then counts as the top's,
which errs toward failure for setup and away from it for hold. The
slices' mean arrivals in the flat design lie at 386.0 to 388.2 ps at SS and
249.3 to 251.3 ps at FF.

The worst slice of each group, with the budget as maximum and minimum delay
(ps, ``make slice-budgets`` on run release-1.1):

.. list-table::
   :header-rows: 1
   :widths: 14 12 19 19 18 18

   * - ports
     - budget
     - SS, latest or setup need
     - SS, earliest or hold need
     - FF, latest or setup need
     - FF, earliest or hold need
   * - ``seg_*`` in
     - 560 / 0
     - 311.7 (slice 0)
     - 53.4 (slice 2) (1.0: 53.7)
     - 140.5 (slice 0)
     - 9.1 (slice 2) (1.0: 9.9)
   * - ``cmd_*`` in
     - 560 / 0
     - 416.4 (slice 3)
     - 54.1 (slice 0) (1.0: 96.9)
     - 286.5 (slice 3)
     - 5.6 (slice 0) (1.0: 32.5)
   * - ``lane_*`` out
     - 560 / 0
     - **596.6** (slice 0) (1.0: 526.3)
     - **75.1** (slice 1)
     - 380.6 (slice 0) (1.0: 338.6)
     - **33.8** (slice 1)
   * - ``rst_n`` in
     - 250 / 0
     - 134.3 (slice 3) (1.0: 90.1)
     - 60.2 (slice 0) (1.0: 60.6)
     - 48.6 (slice 3) (1.0: 34.2)
     - 13.9 (slice 0)
   * - ``scan_in*`` in
     - 444 / 0
     - 269.5 (slice 2) (1.0: 217.2)
     - 94.9 (slice 1)
     - 146.3 (slice 3) (1.0: 118.2)
     - 34.2 (slice 1) (1.0: 34.5)
   * - ``scan_out*`` out
     - 444 / 0
     - **647.0** (slice 3) (1.0: 643.5)
     - -91.9 (slice 0)
     - **608.8** (slice 3) (1.0: 608.1)
     - -57.8 (slice 3)
   * - ``scan_en`` in
     - 444 / 0
     - held at 0
     - held at 0
     - held at 0
     - held at 0
   * - ``test_mode`` in
     - 444 / 0
     - no load
     - no load
     - no load
     - no load

Every boundary path has positive slack in the same run, at worst +88.8 ps
for setup at SS (``lane_`` of slice 0) (1.0: +116.3, ``scan_out`` of
slice 3) and +3.3 ps for hold at FF (``seg_`` of slice 2) (1.0: +11.4).
Three rows do not hold, and they stay open as misses of the budgets:

- ``lane_*`` setup. After ``lane_valid`` of slice 0 the top needs 596.6 ps
  at SS against the budget's 560 ps (1.0: 526.3 ps). The path runs through
  the top's AND gate into the enable of the shuffle's station clock gate
  (``u_shuf/u_station_gate/u_icg_split30/ENA``) through a chain of eight
  enable buffers, and that gate's clock arrives early (below, under
  ``make flat``). The path's own slack is +88.8 ps. This is new in release
  1.1.
- ``lane_*`` hold. The top's shuffle registers sit late in the top's tree,
  so it needs a lane held up to 75.1 ps at SS (33.8 ps at FF) after the
  slice's reference edge, where the budget's minimum delay of 0 ps promises
  nothing beyond that edge. In release 1.0's run, ``lane_dwen[0]`` of slice 0
  was captured by ``u_shuf/lane[524]``, whose early clock arrived at
  441.6 ps against the reference's 351.2 ps. The hold slack of these paths
  is positive (+34.2 ps at SS (1.0: +47.4), +20.1 ps at FF (1.0: +23.5)),
  because the slice's output register and buffer are slower than the need,
  so the margin rests on the slice's own delays rather than on its budget.
  A minimum output delay of about -80 ps on ``lane_*`` would describe the
  top's need.
- ``scan_out*`` setup. The last chain of a slice can end at a top
  ``scan_out`` port, so the top's share after the slice pin holds the top's
  own 444 ps port budget as well as the buffer and wire across the die. In
  release 1.0's run, ``scan_out[3]`` of slice 0 reached the top's
  ``scan_out[1]`` through one buffer of 156 ps at SS. The slice drives these
  pins straight from a flop, so the paths keep +100.4 ps at SS
  (1.0: +116.3).

The scan enable is held at 0 by case analysis at the top's port in
functional mode and never switches there, and ``test_mode`` has no load
inside the slice, so neither budget is exercised. Two ``cmd_`` pins of each
slice are also held constant by the top, and one ``lane_`` pin of slices 1
to 3 has no load in the top. The shift mode's budgets of
5,000 ps are not measured by this script.

``make flat`` gives one figure for each direction, against the mean late
arrival of every clock sink of both levels and with the uncertainty counted
in: inputs 418.0 ps and outputs 623.2 ps at SS on run release-1.1
(1.0: 556.7). The output figure exceeds the budget of 560 ps, so ``make
flat`` fails on 1.1 (see Open items). Its worst path is the ``lane_valid``
path of slice 0 above, whose station gate clock arrives at 322.7 ps, about
64 ps before the mean. The table above counts from each slice's own
reference, as the slice's SDC does.

Clock arrival at the neighbours
-------------------------------

The top's port budgets count from the BLU's reference register. In the flat
run the SDC picks it from every register of both levels, and its arrival,
midway between early and late, is 386.8 ps at SS and 244.9 ps at FF.
Sign-off's mean for the top's own registers is 386.4 ps and 233.3 ps. If
the L1 and register file are clocked later than the reference, their launch
and capture move by the difference. Inputs then lose setup slack and gain
hold slack, and outputs gain setup slack and lose hold slack.

``make neighbour-clock`` shows this for the requirements' cap. At SS the L1
and register file are clocked at 595 ps, 208.2 ps after the reference. At FF
we take their tree to scale like the BLU's own, so the cap becomes
595 x 233.3 / 386.4 = 359.3 ps, 114.4 ps after the reference. The neighbour
keeps the reference register's spread between early and late arrival. Slack
in ps, setup / hold, in the flat run and with the neighbour at the cap
(``make neighbour-clock`` on run release-1.1):

.. list-table::
   :header-rows: 1
   :widths: 24 12 16 16 16 16

   * - ports
     - other end
     - SS, flat
     - SS, at 595 ps
     - FF, flat
     - FF, at 359.3 ps
   * - ``l1_req_*`` out
     - L1
     - 166.5 (1.0: 193.6) / 86.2 (1.0: 86.8)
     - 374.8 (1.0: 406.7) / **-122.0**
     - 286.6 (1.0: 305.6) / 22.1 (1.0: 25.1)
     - 401.0 (1.0: 423.9) / **-92.3**
   * - ``l1_req_ready`` in
     - L1
     - 75.6 / 38.6 (1.0: 112.1)
     - **-132.6** / 246.8 (1.0: 325.3)
     - 257.3 / 23.0 (1.0: 49.3)
     - 142.9 / 137.5 (1.0: 167.7)
   * - ``l1_ret_*`` in
     - L1
     - 26.6 / 20.9 (1.0: 45.2)
     - **-181.6** / 229.2 (1.0: 258.3)
     - 208.1 (1.0: 218.9) / 15.6 (1.0: 18.6)
     - 93.6 (1.0: 100.6) / 130.1 (1.0: 137.0)
   * - ``l1_idle`` in
     - L1
     - 288.6 / 55.4 (1.0: 87.5)
     - 80.4 / 263.7 (1.0: 300.6)
     - 385.6 / 23.8 (1.0: 40.6)
     - 271.2 / 138.2 (1.0: 159.0)
   * - ``rf_wr_*`` out
     - register file
     - 86.0 (1.0: 136.8) / 100.6
     - 294.2 (1.0: 350.0) / **-107.6**
     - 275.7 (1.0: 305.2) / 35.9
     - 390.2 (1.0: 423.6) / **-78.6**
   * - ``desc_valid``, ``desc_data`` in
     - engine
     - 29.7 / 78.1
     - **-178.6** / 286.3
     - 208.7 / 28.6 (1.0: 29.5)
     - 94.3 / 143.0 (1.0: 147.9)
   * - ``desc_ready``, ``desc_err_*`` out
     - engine
     - 152.2 (1.0: 158.6) / 83.8
     - 360.4 (1.0: 371.8) / **-124.5**
     - 252.1 (1.0: 267.0) / 29.4
     - 366.5 (1.0: 385.3) / **-85.1**
   * - ``scan_in`` in
     - tester
     - 118.2 / 46.8 (1.0: 93.3)
     - **-90.1** / 255.0 (1.0: 306.4)
     - 203.9 / 54.0 (1.0: 62.9)
     - 89.4 / 168.4 (1.0: 181.3)
   * - ``scan_out`` out
     - tester
     - 100.4 (1.0: 116.3) / 194.0
     - 308.7 (1.0: 329.5) / **-14.2**
     - 196.5 (1.0: 204.6) / 118.1
     - 311.0 (1.0: 322.9) / 3.7

The requirements name only the L1 and the register file, so the ``desc_``
and test rows apply if the engine's send port and the tester are clocked at
the cap as well. ``scan_en`` and ``test_mode`` are held in functional mode,
and ``rst_n`` is bounded without clock latency, so none of them moves.

With the neighbours at the cap, the budgets hold only if the chip delays the
BLU's ``clk`` pin by the same difference, 208.2 ps at SS (208.6 ps on
sign-off's mean of 386.4 ps). Each slack above bounds that insertion from
one side. Every clocked port group holds for an insertion of 181.6 to
229.2 ps at SS (``l1_ret_`` setup and hold) (1.0: 208.2 to 258.3) and 92.3 to
130.1 ps at FF (``l1_req_`` hold and ``l1_ret_`` hold) (1.0: 98.5 to 137.0).
A delay that scales from SS to FF like the BLU's own tree (by 0.604) fits
both corners from 181.6 to 215.5 ps at SS, which we derived from these
windows. The margin at the low end is the 26.6 ps of setup on ``l1_ret_``.

Note that the requirements also ask that the clock arrive at the BLU no
later than at the L1 and register file. With 208.2 ps added, the BLU's mean
arrival equals theirs, and its latest sinks (472.2 ps at SS in ``make flat``)
come 85.4 ps after them (1.0: 70.9). This is an analysis for the
integrator, not a sign-off check, and it changes no limit. The open item
``port_clock_arrival`` stands until the chip's clock plan is agreed.

Test
----

Every flip-flop but the reset synchronizer's is a scan flop, with no reset
pin. ``scan_en`` high shifts; ``test_mode`` high holds the synchronized
reset inactive, whatever ``rst_n`` does. The top has eight chains, from
``scan_in[n]`` to ``scan_out[n]``, each through 1,027 top flops and two
chains of 1,134 flops of one slice (run release-1.1):

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - chains
     - flops
     - through
   * - 0, 2, 4, 6
     - 3,295
     - slice n/2, its chains 0 and 1
   * - 1, 3, 5, 7
     - 3,295
     - slice (n-1)/2, its chains 2 and 3

ASAP7's scan flop has only an inverting output, so every top chain inverts
from ``scan_in`` to ``scan_out``. ``make scan-shift`` traced these chains in
the final netlists and shifted a random stream through all 26,360 scan
flops in Icarus (on run release-1.1). The SDCs' shift mode times the shift at
100 MHz. No ATPG has been run.

Power
-----

Sign-off's power check on run release-1.1, at TT with the activity of the
bench's sustained workload: 212.7 mW in all, of which 183.1 mW in macros
(the four slices at 30.39 mW each from their own run, and the reorder
buffer's SRAMs as their views give it), 5.93 mW in the top's clock network
and 1.07 mW of leakage, as the check itemizes it. The routed top has
474,380 um of wire (1.0: 472,058 um).

The requirements allow a static IR drop of 3% of the supply on each rail.
Because the drops of the two levels add, the limit is shared out: 0.5% in
each slice and 2.5% in the top.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - level
     - share
     - drop in sign-off's model
   * - ``blu_slice``
     - 0.5%
     - 0.20% on VDD, 0.23% on VSS (its sign-off in run release-1.1)
   * - ``blu``
     - 2.5%
     - 2.039% on VDD, 2.178% on VSS (run release-1.1)
   * - sum
     - 3%
     - 2.41% (``make ir-sum`` on run release-1.1)

Sign-off's model puts each slice's whole current at the middle of its supply
straps, so the top's worst drop lies at the slices' middle.
``make ir-spread``, a design aid outside the own checks, spreads each
macro's current along its supply pins instead and gave 1.20% and 1.08% on
release 1.0's top (signoff-top-8). It has not been run on release 1.1.
Every figure takes the M9 straps as ideal supplies, so the
chip's own grid drop to the straps comes on top.

Open items for the integrator
-----------------------------

The figures of this document come from release 1.1's first build (commit
8a00de3). On that build two own checks failed, the slice's ``lane_`` output
budget in ``make flat`` (623.2 ps against 560) and the four-state reset
simulation. Both are fixed in the second build (runs/release-1.1.rst), where
every own check passes: the top's need after ``lane_`` is 532.3 ps at SS,
flat skew 91.7 ps at SS and insertion 425.4 to 517.1 ps. The analyses of
this document were not yet rerun on the second build, whose clock tree is
balanced differently and whose mean arrival is later (about 434 ps at SS).

From the sign-off list of the project (``signoff/pending``):

- ``first_write_queued``: a block that starts after a pause with another
  descriptor behind it writes first 29 cycles after its last line, against
  the 15 cycles of the requirements (see Latency). The latency run fails on
  it, so the sign-off's bench check is open at both levels, and its coverage
  and mutant checks, which need every run to pass, stop with an error;
- ``port_clock_arrival``: the L1 and register file clocks at the BLU's mean
  register arrival (see Clocking and Clock arrival at the neighbours). On
  run release-1.1 the neighbours at the cap need an insertion of 181.6 to
  229.2 ps at SS (1.0: 208.2 to 258.3) and 92.3 to 130.1 ps at FF
  (1.0: 98.5 to 137.0);
- ``staging_two_descriptors``: each slice stages four blocks where the
  requirements describe two descriptors;
- ``opening_four_transposes``: a stream that opens with one descriptor of
  four 16-row T32 blocks and nothing else in the BLU falls below one
  register a cycle on 11 of 200 L1 seeds, since its first block may wait
  only 4 cycles within its latency; every other probe stream reaches
  72.0 GB/s in release 1.1 (``make v1.1-throughput-probes``). With lines
  that return in 32 to 40 cycles it falls to 64.0 GB/s at worst, when the
  second block's last line comes 24 cycles after the first's (specification,
  Throughput, The open case). An L1 that delays lines beyond 40 cycles can
  cost more.

- ``scan_enable_budget``: ``scan_en`` reaches the SE pins of slice 3 7.0 ns
  after the port through a chain of 44 top buffers, so a change of
  ``scan_en`` misses shift mode's 5,000 ps port budget by 2,233.3 ps at SS
  (1.0: 1,988.6) in ``make bus-plan`` on run release-1.1 (the bus plan, Scan
  enable). Until the distribution is rebuilt as a tree, the tester must give
  each change of ``scan_en`` a second shift cycle.

Found by ``make slice-budgets`` on run release-1.1 (see Slice port budgets):

- ``slice_lane_hold_budget``: the top's hold need after ``lane_*``, up to
  75.1 ps at SS (1.0: 89.5) against the slice's minimum output delay of
  0 ps;
- ``slice_scan_out_budget``: the top's setup need after ``scan_out*``, up to
  647.0 ps at SS (slice 3) (1.0: 643.5) against the slice's 444 ps.

Hold margins are also small: +3.8 ps at TT and +4.1 ps at FF in the top's
sign-off (1.0: +4.5 at FF), and +3.3 ps at FF in flat timing across both
levels (1.0: +4.1).
