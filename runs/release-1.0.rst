Release 1.0: make signoff from a clean clone
============================================

Release 1.0 is commit d59b2a3 (a tag ``v1.0`` was set on it in the working repository, but tags do not travel with the branch). It holds every change that
the release needs in the flow, the constraints, the sign-off configuration
and the project's own checks. This record, the README's figures and the
run names in the documents came in the commits after it, which change no
file that ``make signoff`` reads: they touch ``README.md``, ``runs/``,
``doc/bus_plan.rst``, ``doc/integration.rst`` and
``scripts/slice_budgets.tcl`` (a message of ``make slice-budgets``) only.

Set-up
------

A fresh clone of commit d59b2a3 in a folder of its own, with an empty build
folder, on this machine::

    git clone /work/main repo && cd repo
    ln -s /var/cache/tambov-blu/release/build build    # an empty folder
    make signoff

Nothing ran by hand in that clone until ``make signoff`` had ended. Beside
it ran sign-off runs of the working build folder (signoff-top-9 and the
``--release`` runs), ``make own-checks`` and ``make handoff`` there, and CI,
which shared the cores but not the files. The thread counts are those that
the Makefiles pin.

Stages and times
----------------

Started at 00:48:31. The times come from the stage stamps of the build
folder.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - stage
     - minutes
     - result against the working build folder of signoff-top-9
   * - slice, synthesis to GDS, extraction and views
     - 46
     - synthesized netlist and routed DEF identical
   * - slice ECO, its extraction and views
     - 35
     - ECO'd DEF, netlist, LEF and Liberty views identical; the database
       differs in 314 bytes of its 36,160,265, and the GDS in its date
       records
   * - top, synthesis to global route
     - 40
     - synthesized netlist and the placed, tree and global-route databases
       identical, byte for byte
   * - top, detailed route and finishing
     - 33
     - routed and final databases identical
   * - top extraction and ECO, three passes
     - 79
     - every pass's database identical, byte for byte; final DEF identical
   * - slice sign-off run
     - 3
     - SIGNOFF PASS, 28 checks
   * - top sign-off run
     - 18
     - SIGNOFF PASS, 29 checks; DRC in 1,088 s
   * - own checks
     - 25
     - every own check passes (below)


Sign-off
--------

Both whole runs ended in SIGNOFF PASS, and their record checks compared
every recorded figure with ``runs/signoff.csv``::

    SIGNOFF PASS blu_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS blu: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - slice
     - top
   * - setup at SS, hold at FF
     - +7.643 ps, +4.138 ps
     - +3.182 ps, +4.538 ps
   * - IR drop, worst rail (share)
     - 0.277% (0.5%)
     - 2.189% (2.5%)
   * - die area (goal)
     - 10,682 um2 (10,700)
     - 90,470 um2 (90,500)
   * - wire, power at TT
     - 139,334 um, 30.54 mW
     - 472,058 um, 214.4 mW
   * - write rate, first-write latency
     - 72.0 GB/s, 14 cycles
     - 72.0 GB/s, 14 cycles


Own checks
----------

``make signoff`` ended with ``make own-checks`` at 05:27:39 and exit status
0, 4 hours 39 minutes after it started::

    FLAT PASS func slow
    FLAT PASS func fast
    FLAT PASS shift slow
    FLAT PASS shift fast
    SCAN PASS 4 chains through all 4525 scan flops
    SCAN PASS 8 chains through all 26304 scan flops
    PASS SLVT share 1.62% within 28.0%
    PASS SLVT share 0.76% within 28.0%
    IR PASS 2.466% within 3.0%
    XSIM PASS

Every figure of the flat run (32 lines) equals that of the flat run on
signoff-top-9: setup +4.9 ps at SS and hold +4.1 ps at FF in function,
shift setup +403.1 ps at SS, insertion 374.0 to 452.8 ps at SS and skew
78.7 ps at SS and 66.8 ps at FF over 26,338 clock pins.

``make handoff`` then ran in the same clone (2 minutes). Its LEF, Liberty
views, netlists and resolved SDCs of both levels are identical to those made
in the working build folder. The GDS and SPEF were not compared there, since
they carry dates; the netlists and extraction behind them are compared
above.


Against the earlier runs
------------------------

The final netlists of both levels and sign-off's extraction at SS and FF
(without the SPEF date line) are identical to those of signoff-top-9 and
signoff-slice-3, and so is every figure of both sign-off reports (90 at
the top, 89 in the slice) except the bench's own simulation time. Release
1.0 therefore has the figures of signoff-top-9, signoff-top-8 and run
clean-1:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - figure
     - clean-1
     - signoff-top-9
     - release-1.0
   * - top verdict
     - SIGNOFF OPEN (IR share 1.5%)
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - slice verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - top setup, hold
     - +3.182, +4.538 ps
     - +3.182, +4.538 ps
     - +3.182, +4.538 ps
   * - top IR drop, VDD and VSS
     - 2.049%, 2.189%
     - 2.049%, 2.189%
     - 2.049%, 2.189%
   * - hours, clean clone to the end of the own checks
     - 4.4
     - (not a clean build)
     - 4.65


Release bars
------------

``signoff run --release`` was run on both levels of the working build
folder, whose databases the table above shows equal to the release's, at
commit d59b2a3 and with the pending list of that commit. Both passed every
bar::

    SIGNOFF PASS blu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS blu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The project's own open rows in ``signoff/pending`` are keys without a colon,
which the command does not judge. They stand as open items of the release:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - row
     - figure
   * - ``staging_two_descriptors``
     - each slice stages four blocks, not two descriptors as the
       requirements describe
   * - ``port_clock_arrival``
     - at the 595 ps cap, ``l1_ret_`` setup -208.2 ps and ``rf_`` hold
       -136.7 ps at SS; the chip would have to delay ``clk`` by 208.2 to
       227.9 ps
   * - ``opening_short_transpose``
     - 154 and 63 of 200 L1 seeds reach 72.0 GB/s, 64.901 GB/s at worst
   * - ``stream_throughput``
     - 29 of 40 runs below 72.0 GB/s (71.715 at worst), 71.836, and 7 of 20
       (71.934)
   * - ``mutant_survivors``
     - 28 of 30 caught at the top, 29 of 30 in the slice; the drain-order
       survivor fails the ``long_workload`` probe but no bench run
   * - ``scan_enable_budget``
     - shift setup of the ``scan_en`` transition -1,988.6 ps at SS into
       slice 3 against the 5.0 ns port budget
   * - ``slice_lane_hold_budget``
     - the top's hold need after ``lane_`` 89.5 ps at SS against 0 ps
   * - ``slice_scan_out_budget``
     - the top's setup need after ``scan_out`` 643.5 ps at SS against
       444 ps

What was not checked
--------------------

- The ``lock`` check read N/A in the clone, since it compares the project
  with a folder beside it that the clone does not have. It passed in the
  working checkout (signoff-top-9).
- Other thread counts were not tried.
- ``make bus-plan``, ``make slice-budgets``, ``make neighbour-clock`` and
  ``make throughput-probes`` are analyses outside ``make signoff``, and ran
  on the working build folder only.
