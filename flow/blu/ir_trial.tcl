# Grid trial for the top's IR drop: a routed top with its supply wires replaced by another grid
# script, analysed with OpenROAD's own static solver on the instance powers of a sign-off run.
# It is a design aid for choosing the grid, not a check. Run through the flow's make (mk/ir.mk),
# which sets the platform and flow variables that the grid script reads.
#
# Environment:
#   TRIAL_ODB      routed top database
#   TRIAL_PDN      grid script to replace the supply wires with (empty: keep the database's)
#   TRIAL_POWER    a sign-off run's power/instances.tsv
#   TRIAL_SLICE_W  watts of each slice (the table holds 0 where the slices' own runs are not read)
#   TRIAL_OHMS     optional list of layer and resistance to override, for sensitivity trials
#   TRIAL_OUT      folder for the voltage files, and the database with the trial grid
# Layer resistances are the database's (the kit's technology LEF) unless overridden.
source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(TRIAL_ODB)
set block [ord::get_db_block]
file mkdir $::env(TRIAL_OUT)

# GRID
if {$::env(TRIAL_PDN) ne ""} {
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      odb::dbSWire_destroy $swire
    }
  }
  # The geometry procedures of the flow's setup, without its timing set-up, which needs Liberty;
  # with Liberty read, the solver would take the timer's power instead of the table's.
  source $::env(BLU_ROOT)/flow/lib/flow_lib.tcl
  set setup [open $::env(BLU_ROOT)/flow/blu/setup.tcl]
  set text [read $setup]
  close $setup
  eval [string range $text [string first "# GEOMETRY" $text] end]
  source $::env(TRIAL_PDN)
  pdngen
  # The database with the trial grid, for scripts/ir_spread.tcl.
  write_db $::env(TRIAL_OUT)/trial.odb
}
set tech [ord::get_db_tech]
if {[info exists ::env(TRIAL_OHMS)]} {
  foreach {layer ohms} $::env(TRIAL_OHMS) {
    [$tech findLayer $layer] setResistance $ohms
  }
}

# POWER
set byname [dict create]
foreach inst [$block getInsts] {
  dict set byname [string map {\\ {}} [$inst getName]] $inst
}
set table [open $::env(TRIAL_POWER)]
gets $table
set powered 0
while {[gets $table line] >= 0} {
  set fields [split $line \t]
  set name [lindex $fields 0]
  if {![dict exists $byname $name]} {
    error "ir_trial: $name of the power table is not in the database"
  }
  set inst [dict get $byname $name]
  set watts [lindex $fields 5]
  if {[[$inst getMaster] getName] eq "blu_slice"} {
    set watts $::env(TRIAL_SLICE_W)
  }
  psm::set_inst_power $inst [sta::cmd_scene] $watts
  incr powered
}
close $table
puts "TRIAL powered $powered instances"

# ANALYSIS
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net_name {VDD VSS} {
  analyze_power_grid -net $net_name -voltage_file $::env(TRIAL_OUT)/$net_name.voltage.csv
}
