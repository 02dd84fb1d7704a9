top-7: first clock tree trial
=============================

The placement of run top-6 went through the tree stage with the scripts as
they stand: the ROB clock pins and the slice clock pins taken off before the
tree, the stock tree builder for the top's registers and clock gates, then an
H trunk of five buffers (``flow/blu/cts_repair.tcl``) from the clock pin to
the four slice clock pins, and the ROB pins hung on the register tree.

The trunk itself came out even::

    blu: u_slice0 clock pin at 201.5 ps, top registers at 550.9 ps, slice window 250 ps
    blu: u_slice1 clock pin at 201.3 ps, top registers at 550.9 ps, slice window 250 ps
    blu: u_slice2 clock pin at 200.8 ps, top registers at 550.9 ps, slice window 250 ps
    blu: u_slice3 clock pin at 200.4 ps, top registers at 550.9 ps, slice window 250 ps

The register tree did not::

    [INFO FLW-0405] clock clk at slow: 8177 registers, 481.0 to 658.1 ps, mean 550.9 ps
    [INFO FLW-0405] clock clk at fast: 8177 registers, 302.9 to 391.4 ps, mean 336.0 ps

The top's registers spread over 177 ps at SS, the latest is 63 ps past the
595 ps limit, and their mean is 100 ps after the slices' flops (201 ps at the
pin and about 250 ps inside). The builder ran one tree from the port for all
8,177 registers and 213 clock gates across the whole die (an average sink
wire of 335 um on the net above the gates), and the gated branches came out
later than the free ones. Timing after the tree, before repair, was
-407.6 ps, led by the enables of clock gates whose clock pins are early.

The repair after the tree was stopped, since nothing it could reach would
fix the tree. Next: a placed register trunk of the same kind as the slice
trunk (a root under the clock pin and a tap in each strip), with the builder
run only below the taps, the clock gates' branches listed with them, and the
register insertion brought to about 450 ps so that the slice trunk can meet it
by delay alone.

Not run: hold repair, routing.
