::blu::geometry

# SUPPLIES
power_connect_all
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# M9 and M8 carry the supply across the die and are the block's supply pins. M7 and M6 bring it
# down over the slices, whose own grid ends in M5 pins, and M5 reaches the rails in the strips.
# M8 and M9 carry no signal, so they are dense for the IR drop. M6 stays at 10.8 um over the
# core, since a denser M6 took the tracks that the ROB row's nets need in the strips, and is
# at 5.4 um over the slices only, clear of their north pin edge. M5 and M7 at 5.4 um feed the
# ROB banks and the cells beside them.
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
