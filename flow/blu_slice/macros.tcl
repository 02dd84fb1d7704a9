# STAGING SRAM COLUMNS
# Pair A stands on the west edge, mirrored so that its pins face east, and
# pair B on the east edge, whose pins face west as drawn. Each column holds
# the high word above the low word, with the pins on M4 tracks.
set pair_a [macros_find fakeram_256x64 {g_stage\\?\[0\\?\]}]
set pair_b [macros_find fakeram_256x64 {g_stage\\?\[1\\?\]}]
if {[llength $pair_a] != 2 || [llength $pair_b] != 2} {
  utl::error FLW 601 "expected two SRAMs in each staging buffer"
}
macros_place_column $pair_a west MY M4
macros_place_column $pair_b east R0 M4

# KEEP-OUTS
# About 5 um beside each pin edge is kept for the SRAM inputs' hold buffers.
# The strip starts past the row halo and the end cap of the cut rows.
set tap_width [[[ord::get_db] findMaster $::env(TAP_CELL_NAME)] getWidth]
set clear [expr {$::env(MACRO_ROWS_HALO_X) + 2.0 * $tap_width / [[ord::get_db_block] getDbUnitsPerMicron]}]
macros_pin_keepout [concat $pair_a $pair_b] 5.0 $clear
