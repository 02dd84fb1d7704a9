::blu::geometry

# SUPPLIES
power_connect_all
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# M9 and M8 carry the supply across the die and are the block's supply pins. M7 and M6 bring it
# down over the slices, whose own grid ends in M5 pins, and M5 reaches the rails in the strips.
# Sign-off's IR check on run top-11 gave 4.2% at the slices and the ROB banks with M6 at 10.8 um
# and M8 and M9 at 21.6 um: each slice strap fed its current through one small M5-M6 via, and each
# ROB bank's current ran some 10 um along M7 to the next M8 strap. M8 and M9 carry no signal, so
# they are now twice as dense, and the slice vias are arrays of cuts. Run top-12 also had M6 at
# 5.4 um over the whole core (2.6% in sign-off's IR check), but that took 7.5% of M6's tracks in
# the strips, where the ROB row's nets then detoured (setup -82 ps at sign-off), and put a VDD M6
# strap just north of the slices' pin edge (19 route violations). M6 is therefore at 10.8 um
# over the core, as in run top-11, and at 5.4 um over the slices only, clear of their north edge
# (see the slices' grid below).
# Sign-off's IR check on run top-13 gave 2.65% (VDD) at ROB bank 2. Trials on top-13's routed
# database with its grid replaced (make top-ir-trial, on that run's instance powers) gave 16.0 mV
# with top-13's grid, at the ROB banks and the cells beside them; M5 at 5.4 um alone 14.8 mV (the
# worst at ROB bank 2), M7 at 5.4 um alone 14.7 mV (at the cells), both 9.4 mV. So M5 and M7 are
# at 5.4 um over the core; M7 carried 4.8 mm of signal wire in top-13 (runs/ir-trials.rst).
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.2
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4 -offset 3.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 0.4 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 0.4 -pitch 10.8 -offset 4.0

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# SLICES
# The slice grid ends in M5 straps, which M6 straps of the top cross, each crossing with an
# array of cuts. A macro grid with straps of its own takes the core's straps of that layer off
# the macro, so over each slice M6 comes from this grid alone: pairs at 5.4 um, on the core's
# positions and halfway between them (the core's pairs are centred at y = 3.08 + 10.8 k um),
# from y = 24.68 um, 3.08 um inside the slice's south edge, to 127.28 um, the twentieth pair,
# which ends 10.4 um inside its north edge, whose pins stay clear of supply wires.
power_macro_grid blu_slice M5 M6 0 {0.078 0.078}
add_pdn_stripe -grid macro_blu_slice -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 \
    -offset [expr {$::blu::core_y0 + 2.0 + 2 * 10.8 - $::blu::slice_y}] -number_of_straps 20
add_pdn_connect -grid macro_blu_slice -layers {M6 M7} -cut_pitch {0.078 0.078}

# ROB
# The register file takes its supply on M4 rails. It is narrower than the M5 pitch of the top,
# so it gets M5 straps of its own, up to the M6 straps.
power_macro_grid fakeregfile_64x64 M4 M5 1.0
add_pdn_stripe -grid macro_fakeregfile_64x64 -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid macro_fakeregfile_64x64 -layers {M5 M6}
