Release 1.1: make signoff from a clean clone
============================================

Release 1.1 is release 1.0 with the start hold of the specification
(Throughput, Start hold), built as the patch ``eco/blu-1.1.patch`` on release
1.0's frozen sources. ``make signoff`` builds release 1.0's floorplans
(``make frozen-start``), then the whole of release 1.1 in a patched copy of
the sources (``make v1.1-signoff``). Both levels reached
sign-off in this run. The top was rebuilt from its clock tree after a fix,
its routing was redone after a fault in the make recipe, and its ECO gained a
fourth pass. Two of the own checks fail on the 1.1 layouts (below), so
release 1.1 is not complete.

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
   * - 1.1 top clock tree, clusters of 10 sinks, and global route
     - 41
     - -20.6 ps at global route (below)
   * - 1.1 top detailed route
     - 35
     - no violation; run twice (below)
   * - 1.1 top finishing, extraction and ECO passes 1 to 3
     - 83
     - +5.37 ps of setup by the ECO's estimate
   * - 1.1 top sign-off run
     - 22
     - failed hold by 1.5 ps on 34 inputs (below)
   * - 1.1 top ECO pass 4 and sign-off run
     - 51
     - every check passed but ``record``
   * - own checks, side by side
     - 19
     - two fail (below)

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
    [INFO FLW-0430] port registers after: 1320 port registers at 371.8 to 445.6 ps, mean of all registers 408.6 ps, 0 over 44.5 ps

The structure of the tree, split gates,
register groups, the slice trunk and the port-register balance, is as in
release 1.0.

Global route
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

Resumed runs
------------

The run was resumed three more times in the same clone and build folder,
each by ``make signoff`` after a commit that touched no stage input of the
stages already built:

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - start
     - commit
     - what it did
   * - 18:37
     - 53b5ab8
     - the detailed route of the top again (the session that ran it had
       ended), 35 minutes, no violation; then the fill step stopped with
       ORD-0007 on a missing ``5_2_route.odb``
   * - 19:31
     - 52ac61a
     - the flow's make now runs its goals one at a time (below); the top's
       detailed route once more (35 minutes, same figures), finishing,
       extraction and the three ECO passes, then sign-off, which failed
       hold on 34 inputs (below)
   * - 21:52
     - 6da9f94
     - the fourth ECO pass and the top's sign-off

Under ``make signoff``'s ``-j 2`` (the slice's sign-off beside the top's
stages) the flow's own make inherited the job slots and ran
``do-5_2_route do-5_3_fillcell`` side by side, since those goals name no
order. The fill step started before detailed routing had written its
database. ``mk/flow_top.mk``, ``mk/flow_slice.mk`` and ``mk/eco_slice.mk``
now call the flow's make with ``-j 1``. The stamps do not read the make
files, so no stage was redone for the change itself.

The third ECO pass had been built in ``build/eco_top`` before the fourth
pass was added. To keep it, its folder was renamed by hand to
``build/eco_top_clear``, where the new recipe builds the third pass; its
stamp, which hashes the pass's inputs and not its folder, matched, so make
kept it. A run from an empty folder builds it there directly.

Top ECO
-------

The routed top started the ECO at -15.1 ps of setup on sign-off's
extraction (release 1.0's top-15: -25.0 ps). The passes, each judged on
sign-off's extraction of the pass before (``ECO start``) and on the ECO's own
extraction at its end (``ECO routed, extracted``):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - pass
     - setup at start
     - hold at start
     - setup at end
     - hold at end
   * - 1, whole reroute
     - -15.12 ps
     - -1.91 ps
     - -4.26 ps
     - -3.30 ps
   * - 2, in place
     - -4.26 ps
     - -1.65 ps
     - +5.27 ps
     - +1.88 ps
   * - 3, in place
     - +5.27 ps
     - +4.12 ps
     - +5.37 ps
     - +1.88 ps
   * - 4, in place, port references of each corner
     - +5.37 ps
     - +4.12 ps (-1.48 ps with the references)
     - +5.35 ps
     - +1.87 ps

Sign-off on the third pass failed only hold, at FF, on 34 L1 inputs::

    fail hold/func/FF: -0.001477 ns (at least 0), l1_ret_data[218] to u_track/line_data[218]$_DFF_P_/D; 34 of 19062 endpoints miss, by 0.02499 ns in all

The SDC counts the port budgets from the register nearest the mean clock
arrival (``at_mean_arrival``). Sign-off loads one corner a session, so at FF
it takes the register nearest the FF mean
(``u_shuf/g_info[2].buffer_reg_q[5]``, 216.9 ps early at FF), and at SS
another (``u_rob/g_out[3].byte_q[2]``). The ECO, with both corners loaded,
takes the register nearest at both (``u_desc/surface_height_q[7]``), which
arrives about 6 ps later at FF, so it saw these inputs at +4.6 ps. The fourth
pass (``flow/blu/eco_ports.tcl``) adds every port delay again for the
registers that sign-off picks at each corner, with ``-add_delay``, so that
each port is judged against the worst of the three. It reproduced
sign-off's figure and repaired it with 121 buffers and resizes::

    [INFO FLW-0440] port budget references at each corner: u_rob/g_out[3].byte_q[2]$_DFF_P_/CLK, u_shuf/g_info[2].buffer_reg_q[5]$_DFF_P_/CLK
    [INFO FLW-0441] worst hold from an input before: 4.62 ps from l1_ret_data[218]
    [INFO FLW-0442] 5028 port delays added for the other corners' references
    [INFO FLW-0443] worst hold from an input after: -1.48 ps from l1_ret_data[218]

Release 1.0's ECO ran in the same two-corner session, and its port holds
passed sign-off; whether it chose other registers was not looked at.

Top sign-off
------------

The sign-off run in ``make signoff`` passed every check but ``record``,
which failed on the figures that 1.1 changes by design::

    fail bench_first_write_cycles: 15, recorded as 14 (within 0.28)
    fail synth_cells: 44846, recorded as 43479 (within 870)
    SIGNOFF FAIL blu (not signed off): 29 passed; failed: record; not applicable: lock, antenna, rebuilt, faults

``make signoff`` stops there, so the own checks were started by hand in the
copy (``make -j 5 own-checks RELEASE_COPY=1``), beside ``signoff run
signoff/blu.toml --record`` into ``build/signoff/blu_record`` and then
``--release`` into ``build/signoff/blu_release``. The sign-off command
refuses ``--release`` and ``--record`` in one run.

The record run wrote the top's rows of ``runs/signoff.csv`` and the release
run passed::

    SIGNOFF PASS blu: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
    SIGNOFF PASS blu: 30 passed; not applicable: lock, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - top figure
     - release 1.0
     - release 1.1
     - change
   * - setup at SS
     - +3.182 ps
     - +5.351 ps
     - better
   * - hold, worst corner
     - +4.538 ps (FF)
     - +3.836 ps (TT), +4.113 ps (FF)
     - worse by 0.7 ps
   * - IR drop, VDD and VSS
     - 2.049%, 2.189%
     - 2.039%, 2.178%
     - better
   * - port skew at SS
     - 25.0 ps
     - 30.0 ps (limit 44.45)
     - worse
   * - mean clock arrival at SS
     - 383.0 ps
     - 386.4 ps
     -
   * - SLVT share
     - 0.76%
     - 0.18%
     - better
   * - cells at synthesis
     - 43,479
     - 44,846
     - +3.1%
   * - wire
     - 472,058 um
     - 474,380 um
     - worse by 0.5%
   * - power at TT
     - 214.4 mW
     - 212.7 mW
     - better
   * - die
     - 90,470 um2
     - 90,470 um2
     - the same

The frozen check passed (outline and pins against release 1.0's top
floorplan, no change), and ``make floorplan-compare`` found the 12 macros
and all 73,071 VDD and 73,901 VSS shapes of the top in release 1.0's places::

    FLOORPLAN PASS: macros and supply shapes as at the start

The slice's ``--release`` run passed::

    SIGNOFF PASS blu_slice: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Own checks
----------

Two of the own checks fail on the 1.1 layouts::

    IR PASS 2.409% within 3.0%
    PASS SLVT share 0.55% within 28.0%
    PASS SLVT share 0.18% within 28.0%
    SCAN PASS 4 chains through all 4536 scan flops
    SCAN PASS 8 chains through all 26360 scan flops
    FLAT FAIL func slow: slice output need 623.195652412749 ps over 560.0
    FLAT PASS func fast
    FLAT PASS shift slow
    FLAT PASS shift fast
    rtl/blu_agen.sv:254: assert: ../elab_expr.cc:2677: failed assertion base_index.size()+1 == net->packed_dimensions()
    make: *** [mk/sim.mk:61: xsim] Error 1

- **Flat timing.** Setup and hold hold in both modes (+5.4 ps at SS, +3.3
  ps hold at FF, 1.0: +4.9 and +4.1), insertion is 374.7 to 472.2 ps at SS
  (1.0: 374.0 to 452.8) and skew 97.5 ps at SS (1.0: 78.7) and 66.6 ps at
  FF, all within the limits of 595 and 100 ps. The check fails on the
  slice's output budget: after ``u_slice0/lane_valid`` the top needs 623.2 ps
  of the period where the slice's SDC leaves it 560 ps (1.0: 526.3 ps). The
  path runs through the top's AND gate into the enable of the shuffle's
  station clock gates (``u_shuf/u_station_gate/u_icg_split30``), through
  eight enable buffers, and that gate's clock arrives at 322.7 ps, about
  64 ps before the mean. The slack of the path itself is +88.8 ps. Why the
  gate comes earlier than in release 1.0, whose tree used the builder's
  default clusters, has not been traced. ``make slice-budgets`` gives the same path (596.6 ps against 560,
  counted from the slice's own reference).
- **Four-state reset simulation.** Icarus Verilog stops with an internal
  assertion while it elaborates the address generator's last-flag window, a
  member select of a queue entry at a computed index, which the patch
  added. The simulation did not run on 1.1. The RTL is legal
  SystemVerilog, and Verilator and Yosys read it. With the entry first
  copied whole into a ``block_t`` variable and ``last`` read from that, a
  scratch copy of the 1.1 sources compiled and gave ``XSIM PASS`` (955
  checks). That form is the fix, and it changes the top's synthesis input,
  so it needs a rebuild of the top.

Analyses on the 1.1 layouts
---------------------------

``make bus-plan``, ``make slice-budgets`` and ``make neighbour-clock`` ran in
the copy on the sign-off runs of both levels. The integration notes and the
bus plan give their figures. The rows of ``signoff/pending`` that they
measure, against release 1.0:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - row
     - release 1.0
     - release 1.1
   * - ``scan_enable_budget``
     - setup -1,988.6 ps into slice 3, -1,249 ps into slice 2
     - -2,233.3 ps into slice 3, -1,291.8 ps into slice 2 (worse)
   * - ``slice_lane_hold_budget``
     - hold need 89.5 ps at SS, 41.4 ps at FF
     - 75.1 ps at SS, 33.8 ps at FF
   * - ``slice_scan_out_budget``
     - setup need 643.5 ps at SS, 608.1 ps at FF
     - 647.0 ps at SS, 608.8 ps at FF (worse)
   * - ``port_clock_arrival``
     - at the 595 ps cap, ``l1_ret_`` setup -208.2 ps and ``rf_`` hold
       -136.7 ps at SS; the chip delays ``clk`` by 208.2 to 227.9 ps
     - ``l1_ret_`` setup -181.6 ps and ``rf_`` hold -107.6 ps at SS; 181.6
       to 215.5 ps holds both corners (FF window 92.3 to 130.1 ps, scaled by
       the mean arrivals' ratio of 0.604)
   * - the slice's ``lane_`` setup budget (new row)
     - 526.3 ps against 560 (held)
     - 623.2 ps in ``make flat``, 596.6 ps in ``make slice-budgets`` (fails)

The scan enable's chain, the ``scan_out`` need at SS and the ``lane_`` setup
need got worse. The scan enable and ``scan_out`` rows are the next job's
items. The ``lane_`` need is the first own-check failure above.

``make bus-plan`` passed its layer part (23 buses). Its timing part failed
in shift mode on the scan enable, as listed, and its session for function at
SS stopped on the flat check's budget failure before it timed any bus, so
the bus plan keeps release 1.0's figures for that column::

    BUS_TIMING FAIL shift slow: scan_en_2 port_to_slice: setup slack -1291.803101 ps; scan_en_3 port_to_slice: setup slack -2233.299805 ps

Not done
--------

- The two failing own checks above. Both need a rebuild of the 1.1 top.
  The simulation's fix is in the RTL. The budget's is expected in the clock
  of the station gates or in their enable, once its cause is traced.
- Release 1.1 is therefore not signed off as a whole, and its hand-off
  views are those of a top that misses one own check.
