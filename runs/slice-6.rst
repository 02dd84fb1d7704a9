slice-6: clean rebuild, detailed route stopped again
====================================================

The build folder was emptied and the slice rebuilt from its committed inputs,
with the strap offset of run slice-5 and the width corrected to 91.584 um.
The grid now stands clear of the SRAM pin edges (no PDN-0110 warning, where
slice-5 had 110), and the tree came out within a 25.3 ps window at SS::

    [INFO FLW-0405] clock clk at slow: 4520 registers, 231.2 to 256.5 ps, mean 243.5 ps
    [INFO FLW-0405] clock clk at fast: 4520 registers, 133.8 to 151.4 ps, mean 141.4 ps

Detailed routing stopped in the same six workers along the pin edge of
``g_stage[0].u_ram.u_low``, so the strap had not been the cause. That macro
sat at y = 16.2 um, and its pins, 0.288 um apart from 0.06 um up, then lay
between M4 tracks (16.26 um is 338.5 pitches above the tracks' origin). The
upper macro at 58.32 um, and both of pair B, had their pins on tracks.

Each macro's corner is now placed where its first signal pin meets an M4
track as well as on the row grid, which is every 2.16 um. The floorplan check
tests it for every SRAM.

After global routing the repair left six endpoints at -7.6 ps (TNS -28 ps),
all on the reader's path from ``u_reader.busy`` to an SRAM address.

Not run: detailed routing to the end, GDS, views and sign-off of this layout.
