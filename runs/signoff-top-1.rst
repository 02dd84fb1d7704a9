signoff-top-1: first whole sign-off run of the top
==================================================

We ran ``signoff run`` whole on the routed top of run top-11, with
``signoff/blu.toml`` pointed at that build (its synthesized netlist and its
routed database, after the net renaming described there) and the views of
the signed-off slice. The slice's own run (slice-eco-2) had passed on the
same GDS and RTL.

.. list-table::
   :header-rows: 1

   * - result
     - checks
   * - pass
     - lock, design, bench, coverage, mutants, gatesim, size, structure,
       crossings, placement, grid, macros, parasitics, corners, power, lvs,
       routing, exceptions, constrained, sdc, drc (36 minutes, on 184 of
       920 windows), levels (the slice's run passes on the same GDS and RTL),
       goals (72.0 GB/s, 14 cycles)
   * - fail
     - slack (setup -18.7 ps at SS on 27 endpoints), electrical (slew on 27
       pins, worst 435 ps), ir (4.02% VDD, 4.15% VSS), clocks (port skew of
       the reset synchronizer, 96 ps at SS against 44), equiv and rtl (the
       slices' scan inputs), record (no row for the top yet)

The equivalence items failed because the flow stitches the top's chains
through the slices, so the slices' scan inputs differ from the synthesized
netlist. With those inputs held at 0 (``[[inserted]] hold``, since with
``scan_en`` low the slices do not read them), a run of equiv and rtl alone
passed both (6 of 6 items each). Sign-off takes ``[[inserted]] ports`` only
for ports of the top, so the hold is how such pins are named.

Its verdict was SIGNOFF FAIL, 23 checks passing, because the misses were
not yet listed. They now stand in ``signoff/pending``, and a second whole run
with that list, the hold on the slices' scan inputs and ``--record`` followed::

    figures: ... synth_cells=43473 die_area_um2=90470 core_area_um2=89064 cell_area_um2=7356.3 wire_length_um=4.7382e+05 power_mw=213.88 period_ns=0.889 setup_slack_ns=-0.01872 hold_slack_ns=0.000919 timed_endpoints=39213
    SIGNOFF OPEN blu (not signed off): 25 passed; open: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The scan shift check then ran on the routed top netlist of this run with the
signed-off slice netlist: eight chains of 3,287 to 3,289 flops, all 26,301
scan flops, passed in 32 minutes (``SCAN PASS 8 chains through all 26301 scan
flops``).
