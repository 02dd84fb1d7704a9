Runs
====

Each run of the slice flow, in order. Timing is at SS for setup and FF for
hold, in ps, at the last stage reached, with estimated wires before routing
and ideal clocks before the tree. The routed figures of slice-7 to slice-9
are sign-off's timing group, and DRC is the router's own count. Area is the cell
area with taps, without the SRAMs, and the utilization counts cells, taps
and SRAMs over the core.

.. list-table::
   :header-rows: 1
   :widths: 9 13 14 12 8 8 8 8 6 14

   * - run
     - RTL
     - outline (um)
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
   * - slice-1
     - 200035e
     - 82.08 x 105.84
     - placed
     - +42.5
     - 0
     - not timed
     - not run
     - not run
     - 1,605 (51.9%)
   * - slice-2
     - 200035e
     - 82.08 x 105.84
     - tree, repair stopped
     - -7.5
     - not kept
     - stopped
     - not run
     - not run
     - not kept
   * - slice-3
     - 200035e
     - 82.08 x 105.84
     - tree
     - +24.1
     - 0
     - +5.7
     - not run
     - not run
     - 1,819 (54.4%)
   * - slice-4
     - four buffers, in progress
     - 82.08 x 105.84
     - placed
     - +7.9
     - not kept
     - not timed
     - not run
     - not run
     - 2,405 (61%)
   * - slice-5
     - db57e12
     - 93.312 x 116.64
     - global route
     - +0.3
     - 0
     - +6.1
     - 0
     - not run
     - 2,846 (52.9%)
   * - slice-6
     - db57e12
     - 91.584 x 116.64
     - detailed route, stopped
     - -7.6
     - -28
     - +6.0
     - 0
     - stopped
     - not kept
   * - slice-7
     - db57e12
     - 91.584 x 116.64
     - GDS
     - -15.0
     - -42.2
     - -1.1
     - 0
     - 0
     - 2,842 (53.9%)
   * - slice-8
     - db57e12
     - 91.584 x 116.64
     - GDS, views
     - +14.9
     - 0
     - +2.8
     - 0
     - 0
     - 2,873 (54.2%)
   * - signoff-slice-2
     - db57e12
     - 91.584 x 116.64
     - whole sign-off on slice-8
     - +14.9
     - 0
     - +2.8
     - 0
     - 0
     - 2,834 (54.2%)
   * - slice-9
     - db57e12
     - 91.584 x 116.64
     - GDS, not kept
     - +20.9
     - 0
     - -0.7
     - 0
     - 0
     - 2,867 (54.1%)
   * - slice-eco-1
     - db57e12
     - 91.584 x 116.64
     - ECO on slice-7, detailed route stopped
     - +11.8
     - 0
     - +10.0
     - not reported
     - 1,200, stopped
     - slice-7 +0.3%
   * - slice-10
     - 20912fe
     - 91.584 x 116.64
     - GDS
     - -2.2
     - -2.2
     - +2.5
     - 0
     - 0
     - 2,839
   * - slice-eco-2
     - 20912fe
     - 91.584 x 116.64
     - ECO on slice-10, GDS, views, SIGNOFF PASS
     - +7.6
     - 0
     - +4.1
     - 0
     - 0
     - 2,839 (54.3%)

Top level
---------

Each run of the top's flow, in order. Timing as above, with the slices as
views of their own placed or built layout. Area is the standard cell area
without taps, and overflow the global router's total over M2 to M7.

.. list-table::
   :header-rows: 1
   :widths: 9 13 14 16 8 8 8 8 6 10

   * - run
     - RTL
     - outline (um)
     - stage reached
     - WNS
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - area (um2)
   * - top-1
     - stub
     - 464.4 x 205.2
     - floorplan, stopped by the outline check
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - top-2
     - working tree
     - 457.92 x 198.45
     - placed, no timing repair
     - -582.9
     - -3,007
     - -0.2
     - not run
     - not run
     - 6,409
   * - top-3
     - working tree
     - 479.952 x 198.45
     - placed and repaired, global route
     - -347.7
     - -500.6
     - 0.0
     - 35,262
     - not run
     - 6,338
   * - top-4
     - as top-3
     - nine layouts
     - placed without repair, global route
     - not timed
     - not timed
     - not timed
     - 39 to 2,321
     - not run
     - 6,187 to 6,239
   * - top-5
     - b9e953a
     - 454.032 x 199.26
     - placed, setup and hold repaired
     - -153.4
     - -184.9
     - -82.4
     - not run
     - not run
     - not kept
   * - top-6
     - b9e953a
     - 454.032 x 199.26
     - placed, setup repaired, global route
     - -169.9
     - -169.1
     - not repaired
     - 27
     - not run
     - 6,453
   * - top-7
     - b9e953a
     - 454.032 x 199.26
     - tree, repair stopped
     - -407.6
     - -289.3
     - not repaired
     - not run
     - not run
     - not kept
   * - signoff-slice-1
     - db57e12
     - 91.584 x 116.64
     - whole sign-off on slice-7
     - -15.0
     - -42.2
     - -1.1
     - 0
     - 0
     - 2,803 (53.9%)
   * - top-8
     - between 728ad34 and 8b82811
     - 454.032 x 199.26
     - placed, setup repaired
     - -2.6
     - -0.009
     - not repaired
     - not run
     - not run
     - 6,383
   * - top-9
     - 8b82811
     - 454.032 x 199.26
     - placed, setup repaired, global route
     - -4.0
     - -0.014
     - not repaired
     - 40
     - not run
     - 6,409
   * - top-10
     - 20912fe
     - 454.032 x 199.26
     - split-gate tree, global route; detailed route stopped
     - +0.3 (global route)
     - 0
     - +12 margin met
     - 0
     - stopped
     - not kept
   * - top-11
     - 20912fe
     - 454.032 x 199.26
     - GDS on the ECO'd slice
     - -18.7
     - -162
     - met
     - 0
     - 0
     - not kept
   * - top-12
     - d7c41d7
     - 454.032 x 199.26
     - GDS with 19 route violations; ECO stopped (DRT-1231)
     - -82.1 (sign-off)
     - -2.482
     - -25.0 (sign-off)
     - 0
     - 19
     - not kept
   * - top-13
     - d7c41d7
     - 454.032 x 199.26
     - GDS, no route violation; sign-off before the ECO (signoff-top-3); ECO left 473 route violations
     - -11.5 (sign-off)
     - -0.090
     - met (sign-off)
     - 0
     - 0
     - 7,349 (global route)
   * - top-14
     - d7c41d7
     - 454.032 x 199.26
     - GDS, no route violation (M5 and M7 at 5.4 um); sign-off before the ECO (signoff-top-4)
     - -532.5 (sign-off)
     - -172
     - -115.7 (sign-off)
     - 0
     - 0
     - not kept
   * - top-15
     - d7c41d7
     - 454.032 x 199.26
     - top-14's tree, routed resistance-aware: GDS, no route violation; sign-off timing before the ECO (signoff-top-5)
     - -25.0 (sign-off)
     - -0.662
     - -2.3 (sign-off)
     - 0
     - 0
     - not kept
   * - top-15, rebuilt, in-place ECO
     - d7c41d7
     - 454.032 x 199.26
     - top-15 built again on a replaced machine (the same route); ECO with threshold swaps keeping their wires, stopped at 1,896 route violations
     - +5.1 (ECO, before routing)
     - 0
     - +4.3 (ECO, before routing)
     - 0
     - 1,896
     - not kept
   * - top-15, two-pass ECO
     - d7c41d7
     - 454.032 x 199.26
     - whole reroute, then threshold swaps on its extraction (5aa5482): GDS, no route violation; whole sign-off (signoff-top-6)
     - +4.2 (sign-off)
     - 0
     - +0.1 (sign-off)
     - 0
     - 0
     - 7,422 (sign-off, with taps)
   * - top-15, three-pass ECO
     - d7c41d7
     - 454.032 x 199.26
     - a third pass in place on sign-off's extraction of the second (9dc8c0d): GDS, no route violation; whole sign-off (signoff-top-7), and SIGNOFF OPEN on the cleaned pending list (signoff-top-8)
     - +3.2 (sign-off)
     - 0
     - +4.5 (sign-off)
     - 0
     - 0
     - 7,422 (sign-off, with taps)
   * - clean-1, both levels by ``make signoff``
     - d7c41d7
     - 454.032 x 199.26
     - from a clean clone of d682ca1: every database identical to top-15's and slice-eco-2's; SIGNOFF OPEN (top) and PASS (slice) with the same figures
     - +3.2 (sign-off)
     - 0
     - +4.5 (sign-off)
     - 0
     - 0
     - 7,422 (sign-off, with taps)

Sign-off runs of the top
------------------------

Each whole or partial ``signoff run`` of the top, in order, with its verdict
and the figures that decided the next step. Setup is at SS and hold at FF,
in ps. The records named in the last column hold the report lines.

.. list-table::
   :header-rows: 1
   :widths: 14 16 14 56

   * - run
     - layout, commit
     - verdict
     - figures
   * - signoff-top-1
     - top-11
     - SIGNOFF FAIL
     - setup -18.7 on 27 endpoints, slew on 27 pins, IR 4.02% / 4.15%,
       reset synchronizer port skew 96 ps (signoff-top-1)
   * - signoff-top-2
     - top-12, d7c41d7
     - SIGNOFF FAIL, 21 checks pass
     - before the ECO: setup -82.1 on 162 endpoints, hold -25.0 on 225;
       failed routing, drc, lvs, slack, levels, record; open ir, clocks,
       electrical (signoff-top-2, top-12)
   * - signoff-top-3
     - top-13, 7384607
     - SIGNOFF FAIL
     - before the ECO: setup -11.5 on 17 endpoints, slew on 32 pins, IR
       2.65% / 2.18%; hold +5.1, routing, LVS, DRC and port skew pass
       (top-13). Its ECO (159d721) reached +5.2 before routing and -0.06
       after, with 18 slew pins and 473 route violations left
   * - signoff-top-4
     - top-14, bb8113b
     - SIGNOFF FAIL, 23 checks pass
     - before the ECO: setup -532.5 on 1,371 endpoints, hold -115.7, port
       skew 200 ps, slew on 115 pins, IR 2.05% / 2.19%; DRC and LVS failed
       on the run's set-up, ECO'd slice views against a GDS with the routed
       slice (top-14)
   * - signoff-top-5
     - top-15, 0d5e024
     - timing groups only
     - before the ECO: setup -25.0 on 115 endpoints, hold -2.3 on one, port
       skew 46.8 ps, 61 slew pins (top-15)
   * - signoff-top-6
     - top-15 after two ECO passes, 5aa5482
     - SIGNOFF FAIL, 23 checks pass
     - setup +4.2, hold +0.1, port skew 25.0 ps, one slew pin (338.9 ps);
       IR 2.05% / 2.19% open on its 'tool:' rows; the other failures were
       pending rows with nothing failing under them (top-15)
   * - signoff-top-7
     - top-15 after three ECO passes, 9dc8c0d
     - SIGNOFF FAIL, 27 checks pass
     - setup +3.2, hold +4.5, port skew 25.0 ps, no slew pin; failed only on
       three pending rows with nothing under them (top-15)
   * - signoff-top-8
     - the same layout, 07dc57c
     - SIGNOFF OPEN, 28 checks pass
     - the figures of signoff-top-7; open only the IR check on its two
       'tool:' rows, 2.049% / 2.189% against the top's share at the time,
       1.5% (top-15)
   * - clean-1
     - rebuilt from a clean clone of d682ca1
     - SIGNOFF OPEN (top), PASS (slice)
     - every database identical to top-15's and slice-eco-2's, the same
       figures (clean-1)
   * - signoff-top-9
     - the same layout, 9cd6631
     - SIGNOFF PASS, 29 checks
     - the IR limit shared as 0.5% in a slice and 2.5% in the top: 2.049% /
       2.189% pass, with every other figure as before; the slice's run
       (signoff-slice-3, a39e7fa) also passes, with 0.277% against 0.5%. A
       first top run beside the slice's failed levels only (signoff-top-9)
   * - release-1.0
     - rebuilt from a clean clone of d59b2a3 (tag v1.0)
     - SIGNOFF PASS (top, 29 checks; slice, 28)
     - every netlist, extraction and sign-off figure identical to
       signoff-top-9's; own checks and hand-off pass (release-1.0)

Earlier flat timing on top-12 gave a clock skew of 155.2 ps at SS and
127.5 ps at FF across both levels (top-12), against 100 ps. The slice's own
sign-off runs are in the slice table above (signoff-slice-1, signoff-slice-2
and slice-eco-2).

Release 1.1
-----------

runs/release-1.1.rst records the clean build of release 1.1: release 1.0's
floorplans, the 1.1 slice to its ECO and sign-off (signoff-slice-4, SIGNOFF
PASS, recorded), and the 1.1 top, whose first clock tree failed its hold
repair and which was resumed from the tree with clusters of 10 sinks. The
slice reached +5.973 ps of setup at SS and +5.316 ps of hold at FF in
sign-off, on the outline of release 1.0 (91.584 x 116.64 um), with no
routing violation. The top's sign-off on its third ECO pass failed hold by
1.5 ps on 34 L1 inputs, since the ECO's two-corner session counted the port
budgets from another register than sign-off does at FF; a fourth pass with
sign-off's registers (6da9f94) repaired them, and the top then passed every
sign-off check but the record (+5.351 ps of setup at SS, +3.836 ps of hold
at TT). Two own checks fail on it: flat timing on the slice's ``lane_``
output budget (623.2 ps against 560) and the four-state reset simulation,
which Icarus Verilog cannot compile on the patched RTL.

runs/release-1.1.rst also records the second clean build of release 1.1,
which passed sign-off at both levels and every own check.
runs/release-1.1-queued.rst records a third clean build, of commit aac77b0,
after the latency run gained its cases of a descriptor queued behind: the
same layouts and sign-off figures, and SIGNOFF OPEN at both levels on the
latency run's rows alone.
