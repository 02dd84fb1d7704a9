slice-8: SLVT for repair and margins, timing met after routing
==============================================================

Run slice-7 missed setup by 15 ps on a path that repair had already failed to
close at global route with LVT and RVT cells, and routing took 7 ps of hold
and a few percent of slew. This run offers SLVT cells to timing repair (not
to synthesis) and keeps 10 ps of setup and hold and 10% of slew in hand. The
RTL, outline and floorplan are those of slice-7.

Repair at the floorplan already swapped cells on the reader's path, so the
placed slice, with ideal clocks, came to -17.9 ps (TNS -262 ps) where slice-7
had -69.4 ps::

    GROUP   10    -17.9 u_reader.ram_read_buf[*] -> g_stage[*].u_ram.u_high/addr_in[*]
    GROUP   14    -14.5 u_reader.ram_read_buf[*] -> g_stage[*].u_ram.u_low/addr_in[*]

Repair after the tree and after global routing met both margins (setup
+10.7 ps, hold +10.0 ps at both stages), with 1,575 hold buffers after the
tree and 14 more after global routing. Detailed routing reached no violation
after eight passes (8,962, 1,533, 1,089, 67, 20, 21, 11, 0) in 1 h 14 min. The
first fill stopped on ``No fillers found for SLVTN`` (DPL-0050), so the SLVT
fillers now join the list, and filling moved from the route stage to the
finish stage of the flow.

The timing group of sign-off passed every check of its own on the routed
slice. What it failed were the pending rows for the misses of slice-7, which
now have nothing under them::

    figures: period_ns=0.889 setup_slack_ns=0.014904 hold_slack_ns=0.002767 timed_endpoints=19006 exceptions=4 excepted_endpoints=0

.. list-table::
   :header-rows: 1

   * - figure
     - slice-7
     - slice-8
   * - placed WNS, ideal clocks (ps)
     - -69.4
     - -17.9
   * - routed setup WNS at SS (ps)
     - -15.0
     - +14.9
   * - routed hold WNS at FF (ps)
     - -1.1
     - +2.8
   * - pins over the slew limit
     - 26
     - 0
   * - hold buffers
     - 1,038
     - 1,589
   * - utilization, routed
     - 53.9%
     - 54.2%
   * - SLVT share of cells
     - 0%
     - 0.75% (113 of 15,050)

The routed slice passed the floorplan check. Its tree spread over 228.3 to
261.3 ps at SS (mean 243.5 ps), 8 ps wider than the window planned, and the
copy of a leaf buffer that drives the low SRAM of pair B sat far from it,
which brought that SRAM's clock to 298.5 ps. Not run on this layout: the
function, logic, layout, decks and project groups of sign-off.
