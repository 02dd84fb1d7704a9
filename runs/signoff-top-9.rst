signoff-top-9: both levels signed off on the shared IR limit
============================================================

The locked limits now share the 3% static drop per rail as 0.5% in each
slice and 2.5% in the top, where each level had 1.5% before, and add the
outline as a goal on ``die_area_um2`` (at most 10,700 um2 for the slice and
90,500 um2 for the top). We copied them into ``signoff/`` and removed the
top's two IR 'tool:' rows from ``signoff/pending``, since nothing failed
under them any more (commit a39e7fa). Nothing in the layouts changed: the
runs read the ECO'd slice of slice-eco-2 and the top of top-15 after its
three-pass ECO, as signoff-top-8 did.

We ran ``signoff run --record`` whole on both levels, the slice at four
threads and the top at ten, side by side. The slice ended in SIGNOFF PASS.
The top's first run failed only its levels check::

    FAIL  levels       0 of 1 items passed, 0 s
            fail blu_slice: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL blu (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

The top reads the slice's run in ``build/signoff/blu_slice``, which was being
rewritten by the slice's own run at the time. For the same reason its power
check counted no slice power (92.2 mW in place of 214.4 mW). We ran the top
again at eight threads once the slice's run had ended (started at commit 9cd6631); the
levels must run one after the other, as ``make signoff`` runs them.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - report lines
   * - ``blu_slice`` (signoff-slice-3)
     - SIGNOFF PASS, 28 checks
     - ir: 0.25786 % (at most 0.5) on VDD, 0.27671 % (at most 0.5) on VSS;
       goals: die_area_um2 10682 (at most 10700); setup +7.643 ps, hold
       +4.138 ps
   * - ``blu`` (signoff-top-9)
     - SIGNOFF PASS, 29 checks
     - ir: 2.049 % (at most 2.5), 14.3 mV at u_slice2 (277.632, 79.92);
       2.1889 % (at most 2.5), 15.3 mV at u_slice1 (174.192, 79.92);
       levels 1 of 1; goals 3 of 3 (72.0 GB/s, 14 cycles, die 90470 at most
       90500); drc 3 of 3 in 1,585 s

::

    SIGNOFF PASS blu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS blu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every figure equals signoff-top-8's and the slice's earlier run, apart from
the bench's simulation time, so ``runs/signoff.csv`` is unchanged:

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-top-8
     - signoff-top-9
   * - verdict (top)
     - SIGNOFF OPEN (IR, 1.5% share)
     - SIGNOFF PASS
   * - setup at SS, hold at FF (top)
     - +3.182 ps, +4.538 ps
     - +3.182 ps, +4.538 ps
   * - IR drop, VDD and VSS (top)
     - 2.049%, 2.189%
     - 2.049%, 2.189%
   * - IR drop (slice)
     - 0.277%
     - 0.277%
   * - power (top, TT, workload)
     - 214.4 mW
     - 214.4 mW

``make own-checks`` on these two runs is recorded in the README's status.
``make ir-spread`` no longer stands in for the command and was not run.
