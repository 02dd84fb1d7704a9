top-3: placement with timing repair, and the first global route
===============================================================

The slices were centred (25.27 um strips west and east, 11.664 um channels),
the flow mode got its false paths from ``scan_en`` and ``test_mode``, and the
placement stage now ends with ``repair_timing`` at SS and FF. The north strip
was still 41.85 um.

Synthesis gave 41,626 standard cells and 5,358 um2 (the RTL had changed since
top-2). The scan swap took it to 5,942 um2, and placement with repair to
44,845 cells and 6,338 um2, with 9,149 tap cells besides.

Timing after repair, SS, placement parasitics::

    repair_timing: final | WNS -343.880 | 2432 violating endpoints
    worst slack max -347.7
    tns max -500554.1
    worst slack min 0.0

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - from, to
     - worst (ps)
     - path
   * - ``u_track`` to ``u_rob``
     - -348
     - return tag register, tracker entry lookup (320 ps), select fanout of
       the rotation to 512 muxes (350 ps), six rotator levels, ROB output
       register or macro write data
   * - ``u_track`` to ``u_seq``
     - -276
     - return tag, lookup, slot state in ``u_rob``, ``rows_left_q``
   * - ``u_desc`` to ``u_agen``
     - -188
     - queue head read, address generator arithmetic, block queue entry
   * - ``u_rob`` to ``u_xbar``
     - -176
     - ``out_buf`` selects the per-buffer keep mask and mode for 512 bytes,
       byte map, map register
   * - ``u_seq`` to ``u_rob``
     - -155
     - ``drain_active``, eligibility of 64 slots, drain pick, read registers
   * - ``u_agen`` to ``u_agen``
     - -135
     - address arithmetic into a clock gate enable

Each of these is logic depth in one cycle, with wire delays of 50 to 160 ps,
and they need RTL changes, which the floorplan cannot replace.

Global routing of the repaired placement (``flow/blu/centre_cut.tcl``)
overflowed heavily::

    Total          7711737       1016653           13.18%            24 / 13 / 35262

The overflow sat in the north strip around the ROB (x from 180 to 300 um)
and over slices 1 and 2, where the router had sent some 560 nets of
``u_xbar`` and ``u_rob`` over the slices on M6. At the centre line itself M4
and M6 were under half used, but across a bank only M6 and the two narrow
bands above and below the macros were left. Run top-4 sizes the strip for
that.
