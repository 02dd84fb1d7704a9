top-9: placed top on the committed RTL
======================================

RTL of commit 8b82811, the slice's own views (``build/blu_slice/views``), the
SDC with the 10% derate on the slices, outline 454.032 x 199.26 um. Run from
synthesis by ``make -f mk/flow_top.mk top-cut``, which places the top and then
routes it globally.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - stage
     - cells
     - area (um2)
   * - synthesis
     - 43,473
     - 5,640
   * - scan swapped (8,201 scan flops, 213 clock gates)
     - 43,503
     - 6,239
   * - placed and setup repaired
     - 44,666
     - 6,409

Timing at SS and FF with placement parasitics, before and after the RTL
changes that followed run top-6::

    top-6    worst slack max -169.9    tns max -169082.0
    top-9    worst slack max   -4.0    tns max     -14.2
             worst slack min -289.0    (ideal clocks, hold not repaired before the tree)

Ten endpoints still fail by 4 ps or less: eight ROB write-data pins behind
the rotator (from ``u_track/line_rot``) and two inside ``u_rob``. Timing
repair had them at +0.3 ps before legalization moved its cells.

Global route::

    Total          7977830        762851            9.56%             1 /  0 / 40

.. list-table::
   :header-rows: 1
   :widths: 20 14 14 14 14

   * - cut
     - layer
     - wires
     - tracks
     - use
   * - north, centre
     - M2 / M4 / M6
     - 1,240 / 623 / 316
     - 1,554 / 1,249 / 937
     - 80% / 50% / 34%
   * - north, bank
     - M2 / M4 / M6
     - 729 / 520 / 485
     - 828 / 665 / 937
     - 88% / 78% / 52%
   * - south, centre
     - M2 / M4 / M6
     - 331 / 261 / 120
     - 532 / 427 / 321
     - 62% / 61% / 37%

.. image:: top-9-congestion.png

The early sign-off (lock, taps, exceptions, constrained, sdc) ran with a
scratch configuration on the synthesized netlist of this RTL and SDC and
ended SIGNOFF PARTIAL, every check passing. ``make top-early`` itself needs
the project's design file, which did not exist yet.

Synthesis still merges the four ``slice_rst_n`` registers into one, which then
drives all four slices' ``rst_n``. Its paths meet timing here, but the plan
gives each slice its own copy.

Not run: the tree, hold repair, detailed routing, the drop analysis.
