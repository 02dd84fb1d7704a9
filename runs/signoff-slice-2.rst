signoff-slice-2: whole sign-off on the routed slice of run slice-8
==================================================================

We ran ``signoff run --record`` whole on a copy of the final database, GDS and
synthesized netlist of run slice-8 (RTL db57e12, SLVT cells offered to timing
repair, 10 ps of setup and hold and 10% of slew kept in hand), with the
configuration of ``signoff/blu_slice.toml`` pointed at the copy. It took five
and a half minutes and wrote the slice's figures to ``runs/signoff.csv``.

Every check that judges the layout, the timing and the decks passed, among
them slack (36 items), electrical, equiv, lvs, drc, routing, ir and power::

    figures: ... period_ns=0.889 setup_slack_ns=0.014904 hold_slack_ns=0.002767 timed_endpoints=19006 exceptions=4 excepted_endpoints=0
    SIGNOFF OPEN blu_slice (not signed off): 23 passed; open: bench, coverage, mutants, gatesim

What stays open is the opening stream alone: the bench run and both
gate-level runs write 67.6 GB/s, and coverage and mutants do not run while
a bench run fails.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-slice-1 (slice-7)
     - signoff-slice-2 (slice-8)
   * - setup slack, func, SS
     - -15.0 ps
     - +14.9 ps
   * - hold slack, func, FF
     - -1.1 ps
     - +2.8 ps
   * - pins over the slew limit
     - 26
     - 0
   * - checks passed
     - 21
     - 23
   * - power at TT (workload)
     - not kept
     - 30.4 mW
