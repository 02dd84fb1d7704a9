slice-9: SRAM clock copies at the pins, not kept
================================================

In run slice-8 the copy of a leaf buffer that clocks each SRAM stood at that
leaf's place, and the low SRAM of pair B got its clock at 298.5 ps, 55 ps
after the flops' mean. This run placed each copy at its SRAM's clock pin, so
that the long wire hangs on the stronger parent net. It was built in a
folder of its own from the same RTL and settings.

After the tree every SRAM clock came between 264.7 and 272.5 ps at SS, and
the flops between 228.3 and 264.7 ps, 3 ps later at the late end, where the
parents carry the extra wire. The run routed clean (8,269 violations after the
first pass, none after the eighth) and met setup by 20.9 ps, but the timing
group of sign-off found two new misses::

    fail hold/func/FF: -0.000707 ns (at least 0), seg_data_q[77]$_DFF_P_/QN to g_stage[0].u_ram.u_high/wd_in[13]; 1 of 9366 endpoints miss, by 0.000707 ns in all
    fail slew/func/SS: 24 pins over; worst _15460_/A1 0.3663 ns (at most 0.32), ...

The slew pins all hang on one placement buffer (``place2701``, BUFx10) that
drives 64 loads across 32 um, which the repair at global route had left
within its limit. Neither miss lies on a clock net, but the layout is not
clean, and there was no time for another run to GDS. The flow keeps the
slice-8 placement of the copies, whose layout passed, and the change waits
for a routed ECO step that can mend such misses.

.. list-table::
   :header-rows: 1

   * - figure
     - slice-8
     - slice-9
   * - latest SRAM clock at SS (ps)
     - 298.5
     - 272.5
   * - flops at SS (ps)
     - 228.3 to 261.3
     - 228.3 to 264.7
   * - routed setup WNS at SS (ps)
     - +14.9
     - +20.9
   * - routed hold WNS at FF (ps)
     - +2.8
     - -0.7
   * - pins over the slew limit
     - 0
     - 24
