slice-5: four-buffer slice, placed, tree built, detailed route stopped
=====================================================================

The four-buffer slice RTL (commit db57e12) was run in the outline derived from
its synthesis, 93.312 x 116.64 um.

Synthesis gave 11,996 cells (11,113 without buffers), 4,520 flops and 34
clock gates, with 2,119 um2 of cells. The size check allows 66,000. No cell is
SLVT, since the flow offers only LVT and RVT.

The placed slice was at 50.1%, and with ideal clocks its worst path at SS was
-90.4 ps (TNS -6,269 ps). Every path below -44 ps starts at the reader's
``busy`` flop and ends at an SRAM's address, enable or write pin, or at
``row_pair_q``::

    GROUP   12    -90.4 u_reader.busy -> g_stage[*].u_ram.u_high/addr_in[*]
    GROUP   14    -81.0 u_reader.busy -> g_stage[*].u_ram.u_low/addr_in[*]
    GROUP   41    -60.6 u_reader.busy -> row_pair_q[*]

The path runs through 16 cells from ``u_reader.busy`` to
``g_stage[1].u_ram.u_high/addr_in[1]``. Repair after the tree closed it at
+0.9 ps, and after global routing the worst path was +0.3 ps with 0 overflow
(26.6% of the M2 to M5 tracks in use).

Detailed routing stopped on the lower SRAM of pair A::

    Failed to find a path between pin g_stage\[0\].u_ram.u_low/rd_out[28] and source aps:
    [ERROR DRT-0255] Maze Route cannot find path of net g_stage\[0\].u_ram.read_data\[28\] in worker of routeBox ( 15960 23940 ) ( 19950 27930 ).

Every failing worker lay along that macro's pin edge at x = 17.152 um. The M5
VDD strap ran at 17.064 to 17.184 um, right over the column of 24 nm M4 pins,
and pair B's pins were 0.17 um clear of their straps. The strap offset is now
chosen by the grid script from the macros' pin edges, so that every strap pair
stays 0.4 um clear of them.

The utilization after global routing was 52.9%, with 2,846 um2 of cells
against the 2,930 um2 derived. The width was corrected to 91.584 um for the
next run, which gives 53.9% at the same cell area.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS at SS (ps)
     - TNS (ps)
     - hold at FF (ps)
     - utilization
   * - placed, ideal clocks
     - -90.4
     - -6,269
     - -14.6
     - 50.1%
   * - tree and repair
     - +0.9
     - 0
     - +5.8
     - 52.8%
   * - global route and repair
     - +0.3
     - 0
     - +6.1
     - 52.9%

Not run: detailed routing to the end, GDS, views and sign-off of this layout.
