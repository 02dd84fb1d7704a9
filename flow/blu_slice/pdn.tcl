# SUPPLY NETS
power_connect_all
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 rails follow the rows. M5 straps run north to south over the
# whole slice, SRAMs included, and are the slice's supply pins for the top.
# Their offset keeps every pair 0.4 um clear of the SRAMs' pin edges, since
# the router cannot reach an M4 pin through the strap above it.
set pin_edges {}
foreach ram [macros_find fakeram_256x64] {
  lappend pin_edges [macros_pin_edge $ram]
}
set strap_offset [power_strap_offset $pin_edges 5.4 0.312 0.4]
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# SRAM GRID
# The SRAMs' supply pins are M4 bars across their width, joined to the M5
# straps where they cross.
power_macro_grid fakeram_256x64 M4 M5 1.0
