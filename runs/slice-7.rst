slice-7: first routed slice
===========================

The slice was rebuilt from an empty build folder with every SRAM's pins on M4
tracks, in the corrected outline of 91.584 x 116.64 um, and routed to GDS.

The placed slice was at 51.1% (51.0% expected), with the reader's path to
the SRAM addresses still the worst at -69.4 ps with ideal clocks::

    GROUP    9    -69.4 u_reader.ram_read_buf[*] -> g_stage[*].u_ram.u_high/addr_in[*]
    GROUP   11    -63.0 u_reader.ram_read_buf[*] -> g_stage[*].u_ram.u_low/addr_in[*]
    GROUP   69    -55.9 u_reader.ram_read_buf[*] -> row_pair_q[*]

Global routing left no overflow, with 31% of M2 and 38% of M3 in use. Its
repair stopped at -13.6 ps on ``g_stage[0].u_ram.u_low/addr_in[1]``.
Detailed routing reached no violation in 1 h 19 min, with 8,409 after the
first pass (mostly M2 end-of-line keep-out and shorts), then 1,438, 1,097,
38, 11 and 0.

A sign-off run of the timing group on this layout (extracted, one corner at
a time) passed corners, parasitics, clocks, sdc, constrained and exceptions,
and failed on three small misses::

    fail setup/func/SS: -0.015027 ns (at least 0), u_output.out_done_buf[0]$_SDFFE_PN0P_/QN to u_output.format_data[101]$_DFF_P_/D; 5 of 9366 endpoints miss, by 0.04218 ns in all
    fail hold/func/FF: -0.001066 ns (at least 0), seg_data_q[74]$_DFF_P_/QN to g_stage[1].u_ram.u_high/wd_in[10]; 1 of 9366 endpoints miss, by 0.001066 ns in all
    fail slew/func/SS: 26 pins over; worst u_capture.g_buffer[3].g_slot[2].data_q[44]$_DFF_P_/D 0.3303 ns (at most 0.32), ...

The flow's own report on the routed layout gave the same setup figure.
Repair had already stopped short at global route, where only LVT and RVT
cells were on offer, and routing then took 7 ps of hold margin and a few
percent of slew. For the next run, SLVT cells are offered to timing repair
(not to synthesis), and repair keeps 10 ps of setup and hold and 10% of slew
in hand.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS at SS (ps)
     - TNS (ps)
     - hold at FF (ps)
     - utilization
   * - placed, ideal clocks
     - -69.4
     - -6,025
     - -10.8
     - 51.1%
   * - tree and repair
     - +0.2
     - 0
     - +6.0
     - 53.1%
   * - global route and repair
     - -13.6
     - -92.7
     - +6.0
     - 53.9%
   * - routed, sign-off timing
     - -15.0
     - -42.2
     - -1.1
     - 53.9%

The routed slice passed the floorplan check (53.9%, chains of 1,130 flops,
no signal wire above M5). Its tree spread over 229.1 to 254.7 ps at SS, and
no cell is SLVT. Not run on this layout: function, logic, layout, decks and
project groups of sign-off.
