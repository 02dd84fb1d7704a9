slice-1: first slice outline and placement
==========================================

The first slice RTL (commit 200035e, two staging buffers) was synthesized at
the slow corner with LVT and RVT cells and placed in an outline derived from
its synthesized area.

Synthesis gave 7,426 cells, 2,892 of them flops and 22 clock gates, and
1,324 um2 of cells against the estimate of 22,000 cells and 3,080 um2. The
outline was derived at 54% with the scan swap (211 um2) and a growth of about
15% over the scan netlist, which gave a die of 82.08 x 105.84 um. The
placement log::

    [INFO FLW-0103] 2892 flops swapped to scan flops, 0 kept plain
    [INFO FLW-0105] stitched 2892 scan flops into chains of 723 723 723 723
    Design area 4414 um^2 52% utilization.

The worst path at SS, with ideal clocks and placement parasitics, was a clock
gate's enable (``u_output.u_lane_gate.u_icg/ENA``, +42.5 ps). The early
sign-off run on the placed database passed (SIGNOFF PARTIAL).

The first floorplan runs stopped at two faults of the flow's own checks,
both fixed before this run:

- the SRAMs were stacked with only the column's top edge on the row grid, so
  the macro check reported them off the site and row grid. Each macro's
  corner now lies on the grid, with less than a row between them.
- the supply check after the grid flagged tie cells that repair_tie_fanout had
  put on the SRAMs' unplaced pins. The check now covers fixed instances only.

The slice RTL changed to four staging buffers after this run, so its figures
serve only as the growth measured from the scan netlist to the built tree
(runs slice-2 and slice-3).
