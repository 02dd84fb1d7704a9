slice-2: first clock tree, stopped in hold repair
=================================================

The clock tree of run slice-1 stopped in the repair after it::

    [INFO RSZ-0046] Found 2600 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1904 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

Setup had started at -113 ps on ``u_output.u_lane_gate.u_icg/ENA`` and ended
at -7.5 ps on a clock gate's ``SE`` pin. Four causes were found in the paths
and the latencies of each clock leaf.

- The SRAM clock pins had been hung on the nearest existing leaf. Each adds
  25 fF, which took those leaves up to 287 ps against 228 to 245 ps for the
  rest. The SRAM now gets a copy of that leaf buffer, fed from the leaf's
  parent.
- Every failing enable path started at ``rst_n``. With a budget of 444 ps from
  the flops' mean arrival, and the gate's clock pin about 140 ps ahead of that
  mean, 211 ps was left for a reset fanout of 34 and the enable logic. The top
  drives ``rst_n`` from its own register beside the pin, so the budget is now
  250 ps.
- The flow timed ``scan_en`` with the same 444 ps, although the enable is held
  in both signed-off modes. The flow now gives it the whole cycle.
- Chains stitched by location alone cross between clock leaves all the time.
  In a session on the same tree, with the hold margin of 12 ps, 2,389 shift
  paths needed repair (500 of them below zero). Stitching again leaf by leaf
  after the tree left 449 (71 below zero). The hold margin is now 6 ps,
  which covers the 4 to 6 ps that flat timing is known to lose inside a
  block.

.. list-table::
   :header-rows: 1

   * - figure
     - slice-2
     - slice-3
   * - setup WNS after repair, SS (ps)
     - -7.5
     - +24.1
   * - hold endpoints found
     - 2,600
     - 519
   * - hold buffers
     - 1,904, stopped
     - 1,080
   * - flop latency at SS (ps)
     - 228 to 287
     - 225.2 to 249.3
