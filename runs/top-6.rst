top-6: placed top with setup repair
===================================

RTL of commit b9e953a, slices
as views written from the slice's built tree, outline 454.032 x 199.26 um
(north strip 59.94 um, south 20.52 um, 16 um gap between the middle ROB
banks). Placement at SS and FF, 5% OCV, 27 ps setup uncertainty, setup
repair only.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - stage
     - cells
     - area (um2)
   * - synthesis
     - 43,585
     - 5,629
   * - scan swapped (8,175 scan flops, 213 clock gates)
     - 43,615
     - 6,229
   * - placed and repaired
     - 45,364
     - 6,453

The area excludes the 9,106 tap cells. Timing::

    repair_timing: final | WNS -167.158 | 1813 violating endpoints
    worst slack max -169.9
    tns max -169082.0
    worst slack min -266.1       (ideal clocks, hold not repaired before the tree)

.. list-table::
   :header-rows: 1
   :widths: 24 10 10 56

   * - from, to
     - endpoints
     - worst (ps)
     - path
   * - ``u_track`` to ``u_rob``
     - 1,776
     - -170
     - return register, rotation select fanout, six rotator levels, ROB
       output register and macro write data
   * - ``u_rob`` to ``u_rob``
     - 39
     - -164
     - ``drain_buffer_q``, slot compare, ``u_first_pick`` (three OR4
       levels), read address fanout to eight banks
   * - ``slice_rst_n`` to ``u_slice3``, ``u_slice2``, ``u_slice1``
     - 3
     - -127, -99, -7
     - one flop for all four slices: synthesis merged the four copies, so
       one register drives every slice's ``rst_n`` across 400 um

Global route of this placement (``make top-cut``)::

    Total          7978106        771642            9.67%             3 /  0 / 27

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
     - 1,241 / 613 / 327
     - 1,554 / 1,249 / 937
     - 80% / 49% / 35%
   * - north, bank
     - M2 / M4 / M6
     - 716 / 516 / 484
     - 828 / 665 / 937
     - 86% / 78% / 52%
   * - south, centre
     - M2 / M4 / M6
     - 374 / 250 / 122
     - 532 / 427 / 321
     - 70% / 59% / 38%

.. image:: top-6-congestion.png

The heat map shows the core of the rotator and crossbar in the gap between
the middle banks, and the shuffle under the middle channel. The macros read
full because they block M1 to M4.

.. image:: top-6-placement.png

The early sign-off checks of the top (lock, taps, exceptions, constrained,
sdc) ran on this database with a scratch configuration, since the project's
``signoff/blu.toml`` has no design file yet. All passed but ``sdc``, whose two
failures came from that scratch configuration: it named the slice's SS view
as its typical one too, so the slices looked typical-only and wanted a 10%
derate.

Not run: the tree, detailed routing, the drop analysis, and timing with the
slice's final views.
