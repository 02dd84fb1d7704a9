top-1: outline check on a stale die
===================================

The first floorplan of the top ran on a die of 464.4 x 205.2 um, typed before
the strips were fixed at 42 um north and 24 um south. ``flow/blu/setup.tcl``
compares the core with the slices and strips and stopped the floorplan, as it
should::

    Error: floorplan.tcl, 117 north strip of 50.22 um against 42.0 um: the die height does not match the slices and strips

The die was set from the strips, and the floorplan then ran through the grid
and pins. The same check stopped a later run once the channel had gone from
12 to 11.664 um and the side strips no longer matched::

    Error: floorplan.tcl, 117 side strips of 25.70 um against 25.0 um: the die width does not match the slices and strips

Nothing was placed in this run. It used a stub of ``blu`` with the real ports
and a placeholder abstract of the slice, neither of which is kept.
