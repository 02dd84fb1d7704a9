Floorplan check on a bad input
==============================

The floorplan check was run once on a copy of the placed slice of run slice-1
that a scratch script had damaged in three places: one SRAM of pair A turned
back to R0, the ``clk`` pin moved to the south edge, and one flop's ``SI`` pin
cut off its chain. ``MAX_ROUTING_LAYER`` was given as M6 on the command line.
The check failed on every one of them, and passed on the same database
before the damage::

    PASS  utilization            51.9% of 8508 um2 (target 52.0% within 1.5)
    FAIL  macros                 g_stage\[0\].u_ram.u_high is off the site and row grid; g_stage\[0\].u_ram.u_high is not flush with the west or east edge of the core
    FAIL  keep-outs              _06793_ at 29.322 83.7; _06796_ at 29.268 80.46; ...
    FAIL  pins                   clk is not on the north edge; clk is 21.06 um off the middle
    FAIL  chains                 chain 1 forks or stops after 15 flops (0 successors); 2184 of 2892 scan flops in chains; chain lengths 723 15 723 723
    FAIL  routing-layers         MAX_ROUTING_LAYER is M6
    [ERROR FLW-0902] 5 floorplan checks failed on /work/main/build/blu_slice/work/bad.odb

Turning the macro about its origin also moved it over logic, which the
keep-out test reported.

The test of M4 track alignment came with run slice-6. It was seen to fail on
a copy of the placed slice of run slice-7 with the lower SRAM of pair A moved
up by 1.08 um, four rows, to lie between tracks, and every other test passed
there::

    FAIL  macros                 g_stage\[0\].u_ram.u_low has its pins off the M4 tracks
    [ERROR FLW-0902] 1 floorplan checks failed on /work/main/build/blu_slice/work/bad2.odb
