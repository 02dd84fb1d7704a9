top-5: the new outline, and hold repair before the tree
=======================================================

The first run in the outline of run top-4 (layout f2), with the slice's new
outline of 91.584 x 116.64 um, which took the die to 454.032 x 199.26 um. The
flow settings now compute the die from the slice LEF. The slice views were
written from the slice's built tree, so their arcs carry its clock insertion
(about 250 ps at SS, 150 ps at FF).

To place the boundary paths as the trunk will clock them, the flow gave the
slice clock pins an ideal latency of -240 ps before the tree. ORFS's
placement repair then fixed hold too, at both corners::

    repair_timing: final | WNS -153.363 | 1876 violating endpoints
    [INFO RSZ-0046] Found 604 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2882 hold buffers.
    [WARNING RSZ-0066] Unable to repair all hold violations.

The hold buffers sat on the ``lane_`` paths. A latency taken from the SS
window is far too early for the FF corner, where the slice's tree is only
about 150 ps, so the lanes looked 100 ps early at FF and were padded for it.
The trunk will scale with the corner as the slice's tree does, so none of
these buffers would be needed.

Fix: the placement stage now repairs setup only (``flow/blu/place_repair.tcl``),
and hold is left to the repair after the tree, with real clocks. The
latency before the tree is the SS window, 250 ps. Run top-6 is the same
placement with that change.
