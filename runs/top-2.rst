top-2: first placement of the top RTL
=====================================

The first placement of the top RTL, with the slices as interim views written
from the slice's own placement (LEF by ``write_abstract_lef``, Liberty by
``write_timing_model`` at SS and FF with ideal clocks). The outline was
457.9 x 198.5 um with a 42 um north strip. Placement ran with ``repair_design``
only, no timing repair.

Synthesis gave about 47,200 standard cells, against the estimate of 18,000 and the
size check of 54,000. After the scan swap, 7,717 flops are scan flops and the
two stages of the reset synchronizer are kept out. The worst paths at SS with
placement parasitics::

    worst slack max -582.9
    tns max -3007427.0
    u_track -> u_rob     1909  worst   -582.9
    test_mode -> u_rob    110  worst   -467.0
    scan_en -> u_shuf    1676  worst   -401.4

About half of the failing endpoints started at ``scan_en`` and ``test_mode``,
which the flow had left free at the functional period so that the shift
paths get hold repair. Both ports are held by case analysis in every sign-off
mode, so their own paths are never timed there. The flow mode of the SDC now
sets a false path from these two ports alone (reason in the SDC), which keeps
the scan paths through SI timed for hold.

The rotator path (``u_track/return_tag_q`` through the tag lookup and the
rotation into the ROB) was the worst and is left to run top-3. The slices
also sat off centre (a 25 um west strip and none east), so the middle channel
was 11 um east of the clock pin and of the ROB. The next runs centre the row
of slices with equal strips on both sides.
