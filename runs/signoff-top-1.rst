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
       routing, exceptions, constrained, sdc
   * - fail
     - slack (setup -18.7 ps at SS on 27 endpoints), electrical (slew on 27
       pins, worst 435 ps), ir (4.02% VDD, 4.15% VSS), clocks (port skew of
       the reset synchronizer, 96 ps at SS against 44), equiv and rtl (the
       slices' scan inputs)

The equivalence items failed because the flow stitches the top's chains
through the slices, so the slices' scan inputs differ from the synthesized
netlist. With those inputs held at 0 (``[[inserted]] hold``, since with
``scan_en`` low the slices do not read them), a run of equiv and rtl alone
passed both (6 of 6 items each). Sign-off takes ``[[inserted]] ports`` only
for ports of the top, so the hold is how such pins are named.

The misses are listed in ``signoff/pending``. A second whole run with that
list and ``--record`` was started at the end of the session; its verdict is
in the closing figures of the README only if it finished. DRC had not
finished in the first run when these notes were written.
