Release 1.1: make signoff from a clean clone
============================================

Release 1.1 is release 1.0 with the start hold of the specification
(Throughput, Start hold), built as the patch ``eco/blu-1.1.patch`` on release
1.0's frozen sources. ``make signoff`` builds release 1.0's floorplans
(``make frozen-start``), then the whole of release 1.1 in a patched copy of
the sources (``make v1.1-signoff``).

This record is of the second clean build of release 1.1, on a new host of
the same kind, whose build folder began empty. The first build (commit
6da9f94 and before) reached sign-off at both levels but failed two own
checks, the flat check on the slice's ``lane_`` output budget and the
four-state reset simulation; its figures stand in the history of this file
at commit 8a00de3. This build puts both fixes in the patch and adds a
balance of the top's clock tree.

Set-up
------

A fresh clone in a folder of its own, with an empty build folder::

    git clone /work/main repo && cd repo
    ln -s /var/cache/tambov-blu/release11/build build    # an empty folder
    make signoff

The run started at 01:19:24 on commit 5758b9e and was stopped and resumed
three times in the same clone and build folder, each by ``make signoff``
after a commit. The stages are stamped by the content of their inputs, so
each resumed run kept every stage whose inputs had not changed.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - start
     - commit
     - what it did
   * - 01:19
     - 5758b9e
     - release 1.0's floorplans (8 minutes), the 1.1 slice from synthesis to
       its views (49 minutes), then the slice's ECO, which runs on six
       threads; stopped by hand 9 minutes into the ECO
   * - 02:25
     - 07d3df6
     - ``make signoff`` now runs the top's stages up to its final database
       beside the slice's ECO; the slice's ECO again (done 03:06) beside
       the top's synthesis, placement, tree and global route; stopped by
       hand in the top's detailed route, after the tree was found
       unbalanced (below)
   * - 03:24
     - 264aead
     - the top from its tree stage with the leaf balance; the stage stopped
       on an error of the new reset synchronizer step (below)
   * - 03:35
     - 2e1553a
     - the top from its tree stage again, then global route, detailed
       route, finishing, extraction, the ECO and sign-off
   * - 05:48
     - 6f8bd4f
     - the ECO's second pass, which stopped when the reset synchronizer's
       second clock stage took the first's name (below); the first pass and
       its whole reroute were kept
   * - 06:14
     - 0b764f9
     - the ECO's second pass, which stopped when the new stage could not be
       legalized among the pass's locked cells, now hangs the synchronizer
       one level down instead; then the third and fourth passes and the
       top's sign-off

Beside the run, only the tree-stage trials below, CI on commit 0b764f9
(passed, 750 s) and a --record run and a second own-check run, started by
hand and stopped once make signoff had passed both, ran.

The slice
---------

The slice's inputs are those of the first build, and the slice came out the
same: 12,205 cells at synthesis, no routing violation, and in its sign-off
run, which ``make signoff`` runs beside the top's ECO, every check passed
with its recorded figures (setup +5.973 ps, hold +5.316 ps, wire 135,050 um,
30.392 mW)::

    SIGNOFF PASS blu_slice: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The top's tree
--------------

The patch's address generator change moved the top's synthesis (44,336
cells, against 44,846 in the first build) and so its placement. With the
first build's tree settings, the tree stage gave::

    [INFO FLW-0405] clock clk at slow: 8218 registers, 401.6 to 494.1 ps, mean 441.8 ps
    [INFO FLW-0430] port registers after: 1319 port registers at 398.0 to 491.1 ps, mean of all registers 441.8 ps, 80 over 44.5 ps

A map of the registers' arrivals at SS, read from the stage's database with
the flow's own estimate, showed the cause: the registers of the south strip
came 465 to 494 ps, those of the north strip 415 to 447 ps. The builder made
a tree of three levels whose eight branch buffers all stand in the north
strip, and hung the south strip's leaves on them across the slices, up to
180 um away, behind a repeater that the clock net repair added
(``clkbuf_3_5_0_clk`` at y = 131.8 um, ``wire10157`` at 54.0 um, the leaf
``clkbuf_leaf_72_clk`` at 19.4 um). The run was stopped in its detailed route.

The tree stage was then run alone on copies of the placed database, each
stopped before the repair:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - change
     - registers at SS
     - port registers over 44.5 ps
   * - none
     - 401.6 to 494.1 ps
     - 80
   * - builder: ``-obstruction_aware``
     - 401.6 to 494.1 ps
     - 80
   * - builder: ``-distance_between_buffers 60``
     - 385.0 to 495.3 ps
     - 424
   * - builder: ``-sink_clustering_size 5``
     - 411.4 to 534.6 ps
     - 296
   * - leaf balance, 25 ps window
     - 423.7 to 513.4 ps (449.2 but for the synchronizer)
     - 1
   * - leaf balance, 20 ps window, synchronizer and ROB steps (as built)
     - 449.2 to 515.8 ps
     - 1

None of the builder's settings helps, since the fault is the wire below the
branches, which the builder does not balance. The leaf balance
(``flow/blu/clock_leaves.tcl``, Top floorplan, Clock arrival budget) puts a
``BUFx4`` in front of each leaf whose registers come more than the window
before the latest leaf of the first round, one a round. A first form took a
new target each round; with the 20 ps window its stages took leaves past the
latest and the target ran from 492.2 to 516.7 ps in eight rounds, so the
target is now fixed. In the tree stage as built::

    [INFO FLW-0453] leaf balance round 1: 90 leaves, means 404.7 to 492.2 ps at SS, 74 more than 20.0 ps before 492.2 ps
    [INFO FLW-0453] leaf balance round 4: 90 leaves, means 472.9 to 496.2 ps at SS, 0 more than 20.0 ps before 492.2 ps
    [INFO FLW-0454] leaf balance: 191 buffers in front of early leaves
    [INFO FLW-0455] reset synchronizer clock at 425.2 ps, mean 483.7 ps
    [INFO FLW-0455] reset synchronizer clock at 450.6 ps, mean 483.8 ps
    [INFO FLW-0456] 6 ROB clock copies more than 30 ps after the mean hang one level up
    [INFO FLW-0405] clock clk at slow: 8218 registers, 449.2 to 515.8 ps, mean 484.5 ps
    [INFO FLW-0405] clock clk at fast: 8218 registers, 267.2 to 313.9 ps, mean 291.4 ps
    [INFO FLW-0430] port registers after: 1319 port registers at 424.7 to 511.3 ps, mean of all registers 484.5 ps, 1 over 44.5 ps

The ROB banks came 474.6 to 509.4 ps (506.6 to 535.7 ps before their copies
hung one level up). The first form of the synchronizer step read its
arrival before the timing was brought up to date after the leaves' buffers,
and the stage stopped on a missing clock; it now reads the mean first.

The hold repair after the tree inserted 9,717 buffers (first build: 8,655).

The slice's ``lane_`` budget
----------------------------

Repair now sees the slice's ``lane_`` output budget as an input delay on the
slices' ``lane_`` pins (``flow/blu/slice_budget.tcl``). Its paths were the
worst of the flow at every stage, all into the shuffle's station clock gates:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - stage, the flow's parasitics
     - before repair
     - after repair
   * - tree
     - -670.6 ps
     - -289.2 ps
   * - global route
     - -143.1 ps
     - -41.8 ps
   * - ECO, first pass, sign-off's extraction
     - -0.5 ps
     - +5.4 ps

On the tree stage's database the worst path runs from ``u_slice0/lane_valid``
through the top's AND gate and a ``NAND2x2`` that drives 45.9 fF to the root
of the station gate's enable tree (266 ps of slew into it, 229 ps through
it), down six levels of the tree to ``u_icg_split20``, whose clock comes
55 ps before the mean. The placement estimate makes that wire far worse than
sign-off's extraction does.

The top's ECO
-------------

The ECO's passes, each judged on sign-off's extraction of the pass before
(``ECO start``) and on the ECO's own extraction at its end (``ECO routed,
extracted``):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - pass
     - setup at start
     - hold at start
     - setup at end
     - hold at end
   * - 1, whole reroute (154 cells changed)
     - -0.53 ps
     - -14.64 ps
     - +2.61 ps
     - +1.63 ps
   * - 2, in place (9 cells)
     - +3.42 ps
     - +2.78 ps
     - -10.92 ps
     - +2.29 ps
   * - 3, in place (2 cells, 3 threshold swaps)
     - -10.92 ps
     - +4.25 ps
     - +5.03 ps
     - +2.27 ps
   * - 4, in place, port references of each corner
     - +5.03 ps
     - +4.27 ps
     - +5.24 ps
     - +2.34 ps

Two faults of the ECO's reset synchronizer rule showed in this build, and
both are fixed in the patch without touching the first pass's inputs, so
its whole reroute (43 minutes) was kept:

- The first pass put a ``BUFx12`` in front of the synchronizer's register
  group, which came 67 ps before the mean on sign-off's extraction (365.0 ps
  against 432.0 ps). The second found it still 46 ps early (387.7 ps against
  433.7 ps), over the port-register window of 44.45 ps, and its new stage
  took the first's name, so the pass stopped. The in-place passes now rename
  an earlier stage first (``flow/blu/eco_in_place.tcl``).
- The renamed form then stopped in legalization (DPL-0033): an in-place pass
  keeps the unchanged cells locked, and there was no room for the new stage
  beside the synchronizer's group in the die's south-west corner. An
  in-place pass now hangs the synchronizer's chain of stages one level down,
  on the nearest leaf buffer's output, which moves no cell::

      [INFO FLW-0459] reset synchronizer at 387.7 ps against a mean of 433.7 ps: blu_reset_sync_clock_0 moved from clknet_3_0_0_clk to clknet_leaf_0_clk, now 442.0 ps against 433.8 ps

  On the routed second pass the synchronizer came 467.4 ps against a mean of
  433.5 ps, 33.9 ps late, inside the window but 80 ps later than before, and
  the reset's paths to the registers lost setup (-10.92 ps on 44.24 ps of
  TNS). The third pass won it back by threshold swaps (+5.03 ps). A later
  synchronizer costs the reset's long paths; a slower stage of the same
  footprint, about 15 ps, would have been the closer move, and is left for
  the next change of the ECO.

Sign-off
--------

``make signoff`` ran the top's sign-off after the fourth pass. Every check
passed, ``record`` included: the figures that the patch changes stay within
the recorded tolerances, so ``runs/signoff.csv`` is unchanged::

    figures: bench_write_gbps=72 bench_cycles=2009 bench_first_write_cycles=15 synth_cells=44324 die_area_um2=90470 core_area_um2=89064 cell_area_um2=7494.4 wire_length_um=4.7107e+05 power_mw=213.34 period_ns=0.889 setup_slack_ns=0.005242 hold_slack_ns=0.003811 timed_endpoints=39278 exceptions=6 excepted_endpoints=4 max_delays_ns=0.444
    SIGNOFF PASS blu: 30 passed; not applicable: lock, antenna, rebuilt, faults

The slice's run beside it::

    SIGNOFF PASS blu_slice: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

``make signoff`` then ran the own checks, and every one passed (make's exit
status 0)::

    IR PASS 2.409% within 3.0%
    PASS SLVT share 0.55% within 28.0%
    PASS SLVT share 0.13% within 28.0%
    XSIM PASS
    SCAN PASS 4 chains through all 4536 scan flops
    SCAN PASS 8 chains through all 26360 scan flops
    FLAT PASS func slow
    FLAT PASS func fast
    FLAT PASS shift slow
    FLAT PASS shift fast

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - release 1.0
     - release 1.1, this build
     - change
   * - top setup at SS (sign-off)
     - +3.182 ps
     - +5.242 ps
     - better
   * - top hold (sign-off)
     - +4.538 ps
     - +3.811 ps
     - worse by 0.7 ps
   * - flat setup at SS
     - +4.9 ps
     - +5.0 ps
     - better
   * - flat hold at FF
     - +4.1 ps
     - +1.8 ps
     - worse by 2.3 ps
   * - flat insertion at SS
     - 374.0 to 452.8 ps
     - 425.4 to 517.1 ps
     - later, within 595 ps
   * - flat skew at SS, FF
     - 78.7 ps, not recorded here
     - 91.7 ps, 63.3 ps
     - worse, within 100 ps
   * - the top's need after ``lane_`` at SS (budget 560 ps)
     - 526.3 ps
     - 532.3 ps (first build: 623.2)
     - worse by 6 ps, within the budget
   * - latest slice input arrival at SS (budget 560 ps)
     - 
     - 414.1 ps
     -
   * - IR drop, sum of both levels
     - 2.47%
     - 2.409%
     - better
   * - SLVT share, slice and top
     - 1.62%, 0.76%
     - 0.55%, 0.13%
     - better
   * - top cells at synthesis
     - 43,479
     - 44,324
     - +1.9%
   * - top wire
     - 472,058 um
     - 471,070 um
     - better
   * - top power at TT
     - 214.4 mW
     - 213.34 mW
     - better

The hold margins are smaller than release 1.0's, at the top's sign-off and
in flat timing (+1.8 ps at FF), and the skew at SS is 13 ps larger; both are
named as worse.

Not run on this build
---------------------

The session ended before these ran on this build's layouts; their figures in
the documents are still the first build's (commit 8a00de3):

- the slice's ``signoff run --release`` (started at the end; its result is
  not recorded here). The top's ``--release`` run, in the copy into
  ``build/signoff/blu_release``, passed::

      SIGNOFF PASS blu: 30 passed; not applicable: lock, antenna, rebuilt, faults

- ``make bus-plan``, ``make slice-budgets``, ``make neighbour-clock``,
  ``make handoff``, ``make pictures`` and ``make ir-spread``.

``make floorplan-compare`` ran at the end, in the release clone: the 4 SRAMs
of the slice and the 12 macros of the top, and all 11,335 VDD and 11,434 VSS
shapes of the slice and 73,071 VDD and 73,901 VSS shapes of the top, stand
in release 1.0's places::

    FLOORPLAN PASS: macros and supply shapes as at the start
    FLOORPLAN PASS: macros and supply shapes as at the start
