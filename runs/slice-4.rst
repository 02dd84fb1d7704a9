slice-4: four staging buffers, outline derived again
====================================================

The slice RTL moved to four staging buffers, two in each SRAM pair. In the
old outline of 82.08 x 105.84 um it placed at 61%::

    11043 4.74E+03 cells
     4416 1.29E+03   DFFHQNx1_ASAP7_75t_L
    Design area 5214 um^2 61% utilization.

The run was stopped at the clock tree, since an outline sized for 1,324 um2 of
cells cannot reach 54% after routing. The RTL changed again before the next
run (11,996 cells, 4,520 flops), and the outline was derived from that
synthesis with the growth measured in runs slice-1 to slice-3. The floorplan
notes give the derivation, which led to 93.312 x 116.64 um (run slice-5).
