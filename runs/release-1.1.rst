Release 1.1: make signoff from a clean clone, in progress
==========================================================

Release 1.1 is release 1.0 with the start hold of the specification
(Throughput, Start hold), built as the patch ``eco/blu-1.1.patch`` on release
1.0's frozen sources. ``make signoff`` builds release 1.0's floorplans
(``make frozen-start``), then the whole of release 1.1 in a patched copy of
the sources (``make v1.1-signoff``). This record covers the run as far as it
went. The slice is signed off in it. The top was rebuilt from its clock tree
after a fix and had not finished.

Set-up
------

A fresh clone in a folder of its own, with an empty build folder::

    git clone /work/main repo && cd repo
    ln -s /var/cache/tambov-blu/release11/build build    # an empty folder
    make signoff

The first attempt, from commit a2429ed, was stopped by hand after 7 minutes
by a command meant for another run, and its build folder was emptied. The
second attempt, from the same commit, started at 14:11:05 and stopped at
16:08 in the top's clock tree stage (below). The run resumed at 17:19:34 on
commit 53b5ab8, which changes only the clock tree arguments of the top
(``flow/blu/config.mk`` in the patch). The stages are stamped by the content
of their inputs, so the resumed ``make signoff`` kept every stage up to the
top's placement and redid the top from its tree on. Beside the run, only the
short clock tree trials below ran.

Stages and times
----------------

.. list-table::
   :header-rows: 1
   :widths: 44 12 44

   * - stage
     - minutes
     - result
   * - release 1.0's slice placement and placed views, top synthesis and
       floorplan (``frozen-start``)
     - 7
     - the start databases of the frozen check
   * - 1.1 slice, synthesis to GDS, extraction and views
     - 43
     - synthesis 12,205 cells; no routing violation
   * - 1.1 slice ECO, its extraction and views
     - 35
     -
   * - 1.1 top, synthesis, floorplan and placement
     - 12
     -
   * - 1.1 top clock tree, first form
     - 20
     - failed, RSZ-0060 (below)
   * - 1.1 slice sign-off run, beside the top
     - 4
     - passed every check but ``record``, as expected from the new latency

Slice sign-off
--------------

``make signoff`` ran the slice's sign-off beside the top's stages. Every
check passed but ``record``, since ``bench_first_write_cycles`` rose from 14
to 15 and the wire length fell by 3.1%::

    fail bench_first_write_cycles 15, recorded as 14 (within 0.28)
    fail wire_length_um 1.3505e+05, recorded as 1.3933e+05 (within 2.79e+03)

``signoff run signoff/blu_slice.toml -j 12 --record --out
build/signoff/blu_slice`` in the copy then gave (run signoff-slice-4)::

    SIGNOFF PASS blu_slice: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Its 15 figures are the slice's rows of ``runs/signoff.csv``. The frozen check
passed (outline and pins against release 1.0's floorplan, with the two new
command pins excepted).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - slice figure
     - release 1.0
     - release 1.1
     - change
   * - setup at SS
     - +7.643 ps
     - +5.973 ps
     - worse by 1.67 ps
   * - hold at FF
     - +4.138 ps
     - +5.316 ps
     - better
   * - IR drop
     - 0.277%
     - 0.231%
     - better
   * - die, core
     - 10,682, 10,484 um2
     - 10,682, 10,484 um2
     - the same
   * - utilization
     - 54.3%
     - 54.2%
     -
   * - cell area without SRAMs
     - 2,839.4 um2
     - 2,830.8 um2
     -
   * - cells at synthesis
     - 12,215
     - 12,205
     -
   * - wire
     - 139,334 um
     - 135,050 um
     - better
   * - power at TT
     - 30.539 mW
     - 30.392 mW
     - better
   * - port skew, clock skew
     -
     - 16.3 ps, 27.1 ps
     -

``scripts/floorplan_compare.py`` (the slice's half of ``make
floorplan-compare``), run by hand on release 1.0's slice floorplan and the
1.1 slice's final database of this run, found the 4 SRAMs in their places
and all 11,335 VDD and 11,434 VSS shapes unchanged::

    FLOORPLAN PASS: macros and supply shapes as at the start

The slice keeps 4 chains, now of 1,134 flops each (4,536, from 4,525), and
51.1% utilization at placement against its 51.0% target (CI's floorplan
check). The picture ``runs/blu_slice-routed.png`` is of this slice.

The top's clock tree
--------------------

The first tree of the 1.1 top failed at its hold repair::

    [INFO RSZ-0032] Inserted 11310 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

Before the repair the registers spanned 357.3 to 553.9 ps at SS (release
1.0's top-14: 368.9 to 457.3), and 299 port registers lay outside the port
skew window of 44.5 ps (release 1.0: none). A trace of the latest registers
on a copy of the stage, stopped before the repair, showed 1,637 of them, in
``u_desc``, ``u_agen`` and ``u_track`` in the west of the north strip, about
75 ps late. The tree builder had hung 20 leaf buffers there on one level-5
buffer 145 um to the east (``clkbuf_5_2_0_clk`` at x = 154.5 um driving
``clkbuf_leaf_18_clk`` at x = 9.2 um). Release 1.0 has the same settings.
The patch's cells moved the placement enough to change the builder's
clusters.

We ran the tree stage alone on four copies, each stopped before the repair:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - builder arguments added
     - register span at SS
     - port registers over 44.5 ps
   * - none (as built)
     - 357.3 to 553.9 ps
     - 299
   * - ``-balance_levels``
     - 357.3 to 553.9 ps
     - 299
   * - ``-sink_clustering_max_diameter 50``
     - 376.9 to 507.2 ps
     - 105
   * - ``-sink_clustering_size 10``
     - 372.7 to 455.6 ps
     - 0

Clusters of 10 sinks at most gave the spread of release 1.0 back, and the
patch sets them (commit 53b5ab8). In the resumed run the tree stage passed,
with 8,655 hold buffers (release 1.0's top-14: 9,082)::

    [INFO FLW-0405] clock clk at slow: 8218 registers, 372.7 to 455.6 ps, mean 408.6 ps
    [INFO FLW-0405] clock clk at fast: 8218 registers, 223.4 to 289.7 ps, mean 248.8 ps
    [INFO FLW-0430] port registers after: 1320 port registers at 371.8 to 445.6 ps, mean of all registers 408.6 ps, 0 over 44.5 ps The structure of the tree, split gates,
register groups, the slice trunk and the port-register balance, is as in
release 1.0.

Not done yet
------------

Global routing of the 1.1 top passed, with its repair ending at -19.3 ps on
189 endpoints and 265 hold buffers, and the stage's closing estimate at
-20.6 ps (release 1.0's top-15: +0.115 ps)::

    final |  0 | 896 | 2 | 0 | 11 | +0.0% | -19.303 | -172.6 | -1548.3 | 189 | u_agen/g_queue\[1\].entry_q\[37\]$_DFF_P_/D
    [INFO FLW-0009] Clock clk slack -20.613

The worst endpoint is bit 37 of a block queue entry of the address
generator, which is ``row_lo[1]`` of the queued block: the path runs from the
descriptor queue's read pointer through the head read, the ``jlo``/``jhi``
clipping and the ``has_rows`` compare. That is release 1.0's logic; the patch
does not change it (an earlier form of this record named the new single bit,
which is bit 0 and is not on the path). The 72 worst of the 189 failing
endpoints are bits 32 to 40 of the queue entries (``row_hi`` and
``row_lo``), 71 are ROB output bytes and 28 descriptor queue entries. On the
worst path the capturing register's clock arrives 70 ps before the launching
one (354.2 ps against 424.1 ps at SS, read from the stage's database with the
flow's own parasitic estimate). Release 1.0's top reached sign-off from
-25.0 ps before its ECO.

When this record was written the resumed run was in the top's detailed
route.
Still to come are the top's routing, finishing and three-pass ECO, its
sign-off run (which will need ``--record`` for the top's rows of
``runs/signoff.csv``), the own checks, ``make floorplan-compare``, the
``--release`` runs of both levels, ``make handoff``, and the bus plan, slice
budgets and clock-arrival analyses on the 1.1 layouts. The run can be resumed
in the same clone and build folder with ``make signoff``.
