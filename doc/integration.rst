Tambov-BLU integration notes
============================

What a chip that places the BLU needs to know about the hardened block. The
functional interface, its protocols and reset behaviour are in the interface
specification. This note covers the views, the outline, latency, clocking,
the port budgets of both levels, test and power. Every figure names the run
that made it: the top's sign-off run signoff-top-8 on run top-15 after its
three-pass ECO (commit 07dc57c), the slice's sign-off run on run
slice-eco-2, and the project's own scripts on both (``make flat``,
``make slice-budgets``, ``make neighbour-clock``, ``make scan-shift``,
``make ir-sum``).

Release 1.0 (commit d59b2a3) is signed off at both levels. It was built by
``make signoff`` from a clean clone, and its sign-off runs end in SIGNOFF
PASS at both levels with every own check passing (run release-1.0). Its
netlists, extraction and sign-off figures are identical to those of the runs
named above, so every figure here holds for release 1.0, and ``make
handoff`` in that build gave the views below. Release 1.1 adds the start hold
and two slice command pins (``cmd_other``, ``cmd_single``). Its slice is
signed off (run release-1.1) and its top is not yet built to sign-off, so the
top's figures here are still release 1.0's, and release 1.1's hand-off views
have not been written. The items still open are listed at the end.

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

Latency
-------

The first-write latency runs from the cycle in which a block's last line is
on the ``l1_ret_`` ports to the cycle in which its first register write is on
the ``rf_`` ports, with no other traffic. It must be 15 cycles or less. The
testbench of release 1.1 measures 15 cycles at worst over its latency cases
(``bench_first_write_cycles`` in the bench check of the sign-off runs of
release 1.1, on the RTL), where release 1.0 measured 14. The 15 belong to the
first block of a lone descriptor of one-line rows that starts with a block
behind it, which waits 4 cycles to give the write stream its lead
(specification, Throughput). Rows of two lines take 14.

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
the mean clock arrival of its 4,525 registers, each taken midway between its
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
which errs toward failure for setup and away from it for hold. The slices'
mean arrivals in the flat run lie at 378.4 to 384.6 ps at SS and 241.3 to
245.8 ps at FF.

The worst slice of each group, with the budget as maximum and minimum delay
(ps, run ``make slice-budgets`` on signoff-top-8 and slice-eco-2):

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
     - 320.4 (slice 0)
     - 53.7 (slice 2)
     - 141.7 (slice 0)
     - 9.9 (slice 2)
   * - ``cmd_*`` in
     - 560 / 0
     - 448.8 (slice 3)
     - 96.9 (slice 0)
     - 287.3 (slice 3)
     - 32.5 (slice 0)
   * - ``lane_*`` out
     - 560 / 0
     - 526.3 (slice 0)
     - **89.5** (slice 0)
     - 338.6 (slice 0)
     - **41.4** (slice 0)
   * - ``rst_n`` in
     - 250 / 0
     - 90.1 (slice 1)
     - 60.6 (slice 2)
     - 34.2 (slice 0)
     - 13.6 (slice 2)
   * - ``scan_in*`` in
     - 444 / 0
     - 217.2 (slice 1)
     - 90.2 (slice 1)
     - 118.2 (slice 3)
     - 34.5 (slice 1)
   * - ``scan_out*`` out
     - 444 / 0
     - **643.5** (slice 3)
     - -87.2 (slice 1)
     - **608.1** (slice 3)
     - -51.5 (slice 3)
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

Every boundary path has positive slack in the same run, at worst +116.3 ps
for setup at SS (``scan_out`` of slice 3) and +11.4 ps for hold at FF
(``seg_`` of slice 2). Two rows do not hold, and they stay open as misses of
the budgets:

- ``lane_*`` hold. The top's shuffle registers sit late in the top's tree,
  so it needs a lane held up to 89.5 ps at SS (41.4 ps at FF) after the
  slice's reference edge, where the budget's minimum delay of 0 ps promises
  nothing beyond that edge. On slice 0, ``lane_dwen[0]`` is captured by
  ``u_shuf/lane[524]``, whose early clock arrives at 441.6 ps against the
  reference's 351.2 ps. The hold slack of these paths is positive (+47.4 ps
  at SS, +23.5 ps at FF), because the slice's output register and buffer are
  slower than the need, so the margin rests on the slice's own delays rather
  than on its budget. A minimum output delay of about -90 ps on ``lane_*``
  would describe the top's need.
- ``scan_out*`` setup. The last chain of a slice can end at a top
  ``scan_out`` port, so the top's share after the slice pin holds the top's
  own 444 ps port budget as well as the buffer and wire across the die. On
  slice 0, ``scan_out[3]`` reaches the top's ``scan_out[1]`` through one
  buffer of 156 ps at SS. The slice drives these pins straight from a flop,
  so the paths keep +116.3 ps at SS.

The scan enable is held at 0 by case analysis at the top's port in
functional mode and never switches there, and ``test_mode`` has no load
inside the slice, so neither budget is exercised. Two ``cmd_`` pins of each
slice are also held constant by the top, and one ``lane_`` pin of slices 1
to 3 has no load in the top. The shift mode's budgets of
5,000 ps are not measured by this script.

``make flat`` gives one figure for each direction, against the mean late
arrival of every clock sink of both levels and with the uncertainty counted
in: inputs 449.6 ps and outputs 556.7 ps at SS on the same runs. The table
above counts from each slice's own reference, as the slice's SDC does.

Clock arrival at the neighbours
-------------------------------

The top's port budgets count from the BLU's reference register. In the flat
run the SDC picks it from every register of both levels, and its arrival,
midway between early and late, is 381.9 ps at SS and 239.2 ps at FF.
Sign-off's mean for the top's own registers is 383.0 ps and 230.2 ps. If
the L1 and register file are clocked later than the reference, their launch
and capture move by the difference. Inputs then lose setup slack and gain
hold slack, and outputs gain setup slack and lose hold slack.

``make neighbour-clock`` shows this for the requirements' cap. At SS the L1
and register file are clocked at 595 ps, 213.1 ps after the reference. At FF
we take their tree to scale like the BLU's own, so the cap becomes
595 x 230.2 / 383.0 = 357.6 ps, 118.4 ps after the reference. The neighbour
keeps the reference register's spread between early and late arrival. Slack
in ps, setup / hold, in the flat run and with the neighbour at the cap (run
``make neighbour-clock`` on signoff-top-8 and slice-eco-2):

.. list-table::
   :header-rows: 1
   :widths: 24 12 16 16 16 16

   * - ports
     - other end
     - SS, flat
     - SS, at 595 ps
     - FF, flat
     - FF, at 357.6 ps
   * - ``l1_req_*`` out
     - L1
     - 193.6 / 86.8
     - 406.7 / **-126.3**
     - 305.6 / 25.1
     - 423.9 / **-93.3**
   * - ``l1_req_ready`` in
     - L1
     - 59.8 / 112.1
     - **-153.4** / 325.3
     - 251.5 / 49.3
     - 133.1 / 167.7
   * - ``l1_ret_*`` in
     - L1
     - 4.9 / 45.2
     - **-208.2** / 258.3
     - 218.9 / 18.6
     - 100.6 / 137.0
   * - ``l1_idle`` in
     - L1
     - 264.6 / 87.5
     - 51.4 / 300.6
     - 372.1 / 40.6
     - 253.7 / 159.0
   * - ``rf_wr_*`` out
     - register file
     - 136.8 / 76.5
     - 350.0 / **-136.7**
     - 305.2 / 19.9
     - 423.6 / **-98.5**
   * - ``desc_valid``, ``desc_data`` in
     - engine
     - 16.6 / 71.9
     - **-196.5** / 285.1
     - 202.6 / 29.5
     - 84.2 / 147.9
   * - ``desc_ready``, ``desc_err_*`` out
     - engine
     - 158.6 / 81.6
     - 371.8 / **-131.5**
     - 267.0 / 26.9
     - 385.3 / **-91.5**
   * - ``scan_in`` in
     - tester
     - 106.2 / 93.3
     - **-106.9** / 306.4
     - 196.4 / 62.9
     - 78.0 / 181.3
   * - ``scan_out`` out
     - tester
     - 116.3 / 162.7
     - 329.5 / **-50.4**
     - 204.6 / 97.7
     - 322.9 / **-20.6**

The requirements name only the L1 and the register file, so the ``desc_``
and test rows apply if the engine's send port and the tester are clocked at
the cap as well. ``scan_en`` and ``test_mode`` are held in functional mode,
and ``rst_n`` is bounded without clock latency, so none of them moves.

With the neighbours at the cap, the budgets hold only if the chip delays the
BLU's ``clk`` pin by the same difference, 213.1 ps at SS (212.0 ps on
sign-off's mean of 383.0 ps). Each slack above bounds that insertion from
one side. Every clocked port group holds for an insertion of 208.2 to 258.3 ps at SS
(``l1_ret_`` setup and hold) and 98.5 to 137.0 ps at FF (``rf_`` hold and
``l1_ret_`` hold). A delay that scales from SS to FF like the BLU's own tree
(by 0.601) fits both corners from 208.2 to 227.9 ps at SS. The margin at the
low end is the 4.9 ps of setup on ``l1_ret_``.

Note that the requirements also ask that the clock arrive at the BLU no
later than at the L1 and register file. With 213.1 ps added, the BLU's mean
arrival equals theirs, and its latest sinks (452.8 ps at SS in ``make flat``)
come 70.9 ps after them. This is an analysis for the integrator, not a
sign-off check, and it changes no limit. The open item
``port_clock_arrival`` stands until the chip's clock plan is agreed.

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
and 1.08 mW of leakage, as the check itemizes it.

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
     - 0.26% on VDD, 0.28% on VSS (its sign-off run on slice-eco-2)
   * - ``blu``
     - 2.5%
     - 2.049% on VDD, 2.189% on VSS (signoff-top-8)
   * - sum
     - 3%
     - 2.47% (``make ir-sum``)

Sign-off's model puts each slice's whole current at the middle of its supply
straps, so the top's worst drop lies at the slices' middle.
``make ir-spread``, a design aid outside the own checks, spreads each
macro's current along its supply pins instead and gives 1.20% and 1.08% on
the same run. Every figure takes the M9 straps as ideal supplies, so the
chip's own grid drop to the straps comes on top.

Open items for the integrator
-----------------------------

From the sign-off list of the project (``signoff/pending``):

- ``port_clock_arrival``: the L1 and register file clocks at the BLU's mean
  register arrival (see Clocking and Clock arrival at the neighbours);
- ``staging_two_descriptors``: each slice stages four blocks where the
  requirements describe two descriptors;
- ``opening_four_transposes``: a stream that opens with one descriptor of
  four 16-row T32 blocks and nothing else in the BLU falls below one
  register a cycle on 11 of 200 L1 seeds (64.901 GB/s at worst), since its
  first block may wait only 4 cycles within its latency; every other probe
  stream reaches 72.0 GB/s in release 1.1 (``make v1.1-throughput-probes``).

- ``scan_enable_budget``: ``scan_en`` reaches the SE pins of slice 3 6.7 ns
  after the port through a chain of 40 top buffers, so a change of
  ``scan_en`` misses shift mode's 5,000 ps port budget by 1,988.6 ps at SS
  (the bus plan, Scan enable). Until the distribution is rebuilt as a tree,
  the tester must give each change of ``scan_en`` a second shift cycle.

Found by ``make slice-budgets`` (see Slice port budgets):

- ``slice_lane_hold_budget``: the top's hold need after ``lane_*``, up to
  89.5 ps at SS against the slice's minimum output delay of 0 ps;
- ``slice_scan_out_budget``: the top's setup need after ``scan_out*``, up to
  643.5 ps at SS against the slice's 444 ps.

Hold margins are also small: +4.5 ps at FF in sign-off and +4.1 ps at FF in
flat timing across both levels.
