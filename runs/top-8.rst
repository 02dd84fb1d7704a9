top-8: placement after the first RTL fix
========================================

The RTL of the top changed while this run was synthesized: the tracker's
change (the entry looked up from ``l1_ret_tag`` and registered beside the
line, commit 8b82811) was in the files read, and the ROB's change to the
drain pick may not have been. The slices were the slice's own views from its
build directory, and the SDC had no derate on the slices yet. The flow was the
committed one, run from synthesis by ``make -f mk/flow_top.mk top-place``.

Placed and setup-repaired, SS and FF, placement parasitics::

    worst slack max -2.6
    tns max -9.2
    worst slack min -281.3       (ideal clocks, hold not repaired before the tree)
    Design area 51251 um^2 58% utilization.

The placed top held 44,742 cells and 6,383 um2 without taps, with 8,195 flops
and 213 clock gates. Its synthesis figures were overwritten by a later run
and are not kept.

The same scratch early sign-off as in run top-6 ran on this database, with the
same result: every check passed but the slice derate in ``sdc``. Run top-9
repeats the placement on the committed RTL with that derate in the SDC.
