slice-10: the slice with the start hold, and its ECO
====================================================

The RTL of commit 20912fe adds the start hold to the slice's output sequencer
(five flip-flops). The settings are those of run slice-8, at eight threads.
The flow's synthesis gave 12,215 cells (11,992 before), the outline stayed
91.584 x 116.64 um, and the slice routed in about 50 minutes.

The tree came out wider than in run slice-8::

    [INFO FLW-0405] clock clk at slow: 4525 registers, 236.9 to 284.8 ps, mean 250.9 ps
    [INFO FLW-0405] clock clk at fast: 4525 registers, 137.1 to 170.7 ps, mean 145.7 ps

Sign-off, run whole on a copy of the routed slice, passed every check but one
endpoint of setup and the record of the older run::

    fail setup/func/SS: -0.002173 ns (at least 0), u_output.phase[0]$_DFF_P_/QN to u_output.format_data[20]$_DFF_P_/D; 1 of 9376 endpoints miss
    fail wire_length_um: 1.3932e+05, recorded as 1.3632e+05 (within 2.73e+03)

Bench, coverage, mutants and every gate-level run passed, so the rows of the
opening stream left the open list.

The ECO stage (``make slice-eco``) then ran on that copy with sign-off's
extraction, at 5 ps of setup margin, 4 ps of hold margin and no slew margin.
It changed three cells and rerouted 89 nets::

    ECO start, sign-off parasitics        setup -2.17 ps   hold +2.53 ps
    ECO repaired, before routing          setup +9.17 ps   hold +4.86 ps

.. list-table::
   :header-rows: 1

   * - figure
     - slice-8
     - slice-10
   * - cells after synthesis
     - 11,992
     - 12,215
   * - flops, SS tree (ps)
     - 228.3 to 261.3
     - 236.9 to 284.8
   * - routed setup WNS at SS, before the ECO (ps)
     - +14.9
     - -2.2
   * - routed hold WNS at FF, before the ECO (ps)
     - +2.8
     - +2.5

After routing and extraction the ECO's own report read setup +7.64 ps and hold
+2.64 ps, with 247 SLVT cells of 15,198 (1.63%). The route took six passes
to reach no violation. The ECO'd slice was then signed off whole
(``signoff run signoff/blu_slice.toml --record``), its views were written one
corner a session for the top, and its figures replaced those of run slice-8
in ``runs/signoff.csv``::

    figures: ... synth_cells=12215 die_area_um2=10682 ... power_mw=30.539 period_ns=0.889 setup_slack_ns=0.007643 hold_slack_ns=0.004138 timed_endpoints=19026
    SIGNOFF PASS blu_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. image:: slice-10-routed.png
The routed, ECO'd slice passed the floorplan check: utilization 54.3% of 10,484 um2 (target 54% within 1.5 points), four chains of 1,131 to 1,132 flops, 15,355 nets routed on M2 to M5.

Reproduction of the ECO stage
-----------------------------

The ECO'd slice was made by the slice's own ECO script, before it became the
shared ``flow/lib/eco.tcl`` (commit 9a6e795). The shared script was run again
on the same routed slice and the same sign-off extraction, in a clean
worktree of commit d5738f6 (``make slice-eco``, six threads, 52 minutes).
Its DEF (without the date line) and its netlist are byte for byte those of
slice-eco-2, so the signed-off slice is what ``make`` builds.

The views of the ECO'd slice for the top are now written from sign-off's own
extraction at each corner (``build/signoff/blu_slice_eco``) instead of the
flow's. On sign-off's SPEF the slice's clock reaches its registers later:
the mean register arrival from the clock pin at SS is 219.1 ps against
176.1 ps on the flow's extraction (205.3 to 240.6 ps against 165.5 to
192.8 ps), both without a driving cell. The view's hold figure of
``seg_row[3]`` at FF rose from 65.5 to 89.5 ps and the setup figure of
``rst_n`` at SS from 205.4 to 318.2 ps.

The shared ECO script later gained ``ECO_NEAR_MAX_TERMS``, which the top sets
to keep the wires of large nets beside its changes; the slice leaves it unset,
and its path through the script is unchanged, though the changed script
makes ``make`` run the slice's ECO stage again.

Rebuilt on a replaced machine
-----------------------------

The machine was replaced, with its build folder, and the slice was built
again from an empty folder on commit ffbb3dd: ``make slice-final`` at eight
threads, ``make slice-views`` (sign-off's extraction of the routed slice and
its views, one corner a session) and ``make slice-eco``, then the whole
sign-off run with ``-j 3``. Synthesis, the tree (4,525 registers, 236.9 to
284.8 ps at SS, mean 250.9 ps) and the ECO (setup -2.17 ps to +9.17 ps before
routing and +7.64 ps after, three cells changed, 89 nets rerouted, 247 SLVT
cells of 15,198) came out as above. The ECO's routing printed eight passes,
the last with no violation. Sign-off gave the figures of slice-eco-2 again,
and its record check against ``runs/signoff.csv`` passed::

    figures: ... synth_cells=12215 die_area_um2=10682 core_area_um2=10484 cell_area_um2=2839.4 wire_length_um=1.3933e+05 power_mw=30.539 period_ns=0.889 setup_slack_ns=0.007643 hold_slack_ns=0.004138 timed_endpoints=19026 ...
    SIGNOFF PASS blu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

This machine is slower than the one of run slice-10: detailed routing took
1 h 53 min (12 CPU hours) and the ECO stage 1 h 50 min, against about 50
minutes each there. The ECO script had gained the neighbourhood setting and
the DRT-1231 retry in between; the slice keeps the neighbourhood of 500 nm,
and its routing did not stop.

ECO script of commit 0d5e024
----------------------------

The shared ECO script has since gained the 20-pass cap with rounds that
clear the nets named in the route's report, the slew-driver sizing, and the
resistance-aware reroute for levels that ask for it (the slice does not).
``make slice-eco ECO_DIR=build/eco_slice_r2`` ran the stage with that script
on the routed slice and sign-off's parasitics, beside top-15's routing: the
same three cells and 89 nets, no slew driver to size, routing clean after
its passes, setup +7.64 ps and hold +2.64 ps on the flow's extraction. Its
netlist and its DEF (without the date line) are byte for byte those of
slice-eco-2, so the signed-off slice is still what ``make`` builds. No
sign-off run was made on the copy.
