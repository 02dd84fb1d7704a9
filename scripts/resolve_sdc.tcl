# Writes a level's SDC for one sign-off mode as plain commands, for the hand-off: the project's
# SDC sources the sign-off command's port-budget helper, which an integrator does not have, and
# this resolves each budget's reference pin. Run through the flow's 'run' target (make handoff),
# with one corner loaded; the reference pin is the one nearest the mean clock arrival there.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
foreach name {VIEW_DB VIEW_SDC VIEW_SPEF SDC_MODE SDC_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "resolve_sdc.tcl: $name is not set"
  }
}
read_db $::env(VIEW_DB)
read_spef $::env(VIEW_SPEF)
set ::env(SIGNOFF_MODE) $::env(SDC_MODE)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(SDC_OUT)

# The written file must stand alone.
set in [open $::env(SDC_OUT)]
set text [read $in]
close $in
foreach word {source /opt/ at_mean_arrival} {
  if {[string first $word $text] >= 0} {
    error "resolve_sdc.tcl: $::env(SDC_OUT) still holds '$word'"
  }
}
foreach command {create_clock set_input_delay set_output_delay set_case_analysis} {
  if {[string first $command $text] < 0} {
    error "resolve_sdc.tcl: $::env(SDC_OUT) has no $command"
  }
}
puts "resolve_sdc: wrote $::env(SDC_OUT) ($::env(SDC_MODE) mode)"
