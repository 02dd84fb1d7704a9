Run clean-1: make signoff from a clean clone
============================================

The whole build had never been run from a clean checkout since the top's ECO
became three passes (commit 9dc8c0d); the layouts of signoff-top-7 and -8
were built stage by stage. This run checks that ``make signoff`` rebuilds
every result from the committed files alone.

Set-up
------

A fresh clone of commit d682ca1, which pins the thread counts to those of
the recorded runs (the slice at eight; the top at eight to global route and
at twelve for detailed routing, finishing and the ECO; the slice's ECO at
six), in a folder of its own with an empty build folder, on this machine::

    git clone /work/main repo && cd repo
    ln -s /var/cache/tambov-blu/clean/build build    # an empty folder
    make signoff

Nothing else ran by hand. Beside it ran the top's sign-off run signoff-top-8
(its first half hour), the own checks on it, and CI.

Stages and times
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - stage
     - minutes
     - result against the layouts of this build folder
   * - slice, synthesis to GDS
     - 46
     - routed DEF, synthesized netlist identical
   * - slice views, slice ECO and its views
     - 35
     - ECO'd DEF and netlist, LEF and Liberty views identical
   * - top, synthesis to global route
     - 44
     - synthesized netlist, floorplan, placed, tree and global-route
       databases identical (byte for byte)
   * - top, detailed route and finishing
     - 35
     - routed and final databases identical; GDS identical but for its
       date records
   * - top ECO, three passes with sign-off's extraction between them
     - 77
     - every pass's database identical; final netlist and DEF identical,
       GDS identical but for its date records
   * - slice sign-off run
     - 10
     - SIGNOFF PASS, 27 checks, record check 17 of 17 passed
   * - top sign-off run
     - 30
     - SIGNOFF OPEN, 28 checks pass, only the IR check open (the 'tool:'
       rows); record check 18 of 18 passed
   * - own checks (``make own-checks``)
     - see below
     -

The first ECO pass reported as before (17 slew drivers sized up, 422
threshold swaps that kept their wires, 45 cells changed, the whole top
routed again with no violation), and the second (17 cells changed, 28 nets
rerouted, no violation).

The lock check read N/A in this clone, since it compares the project with
a folder beside the project that this clone does not have.

Sign-off
--------

Both sign-off runs equal those of this build folder in every recorded
figure (``runs/signoff.csv``, which their record checks compared):

- slice: SIGNOFF PASS, setup +7.643 ps, hold +4.138 ps, 139,334 um of
  wire, 30.54 mW;
- top: SIGNOFF OPEN (``ir`` open: 2.049% VDD and 2.189% VSS, the pending
  'tool:' rows), setup +3.182 ps, hold +4.538 ps, 472,058 um of wire,
  214.4 mW; DRC passes (1,101 s).

Own checks
----------

``make signoff`` then stopped in ``make flat``: the clone's commit d682ca1
has the flat script from before shift mode's constant was moved to the scan
flops' SE pins, and it failed shift mode on its skew (earliest sink -inf),
as it did on signoff-top-7, with every other figure equal to that run's.
The clone was then brought to the commit given below, which changes no
stage input, and ``make own-checks`` and ``make handoff`` ran on the same
build folder.

At commit 37475ff, on the clean build folder, ``make own-checks`` passed
every check: flat timing in both modes at SS and FF (the figures of
signoff-top-8 in runs/top-15.rst), scan shift through all four slice chains
(4,525 flops) and all eight top chains (26,304 flops), SLVT share 0.76% and
1.62%, IR sum 2.466%, IR spread 1.204% and 1.081%, and the four-state reset
simulation. ``make handoff`` then wrote the hand-off views, and the top's
LEF, Liberty views, resolved SDCs and netlist are identical to those made in
this build folder.

What this shows: the committed files alone rebuild both levels, both
sign-off verdicts and every own check, with the same results, at the pinned
thread counts. It does not show that other thread counts give the same
layouts; they were not tried.
