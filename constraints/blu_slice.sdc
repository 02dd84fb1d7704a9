# MODE
# SIGNOFF_MODE selects func or shift. The flow leaves it unset, so it runs at
# the func period with scan_en and test_mode free, which times the shift paths
# for hold as well.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}
if {$mode ni {func shift flow}} {
  error "blu_slice.sdc: unknown mode $mode"
}

# CLOCK
if {$mode eq "shift"} {
  set period 10000.0
} else {
  set period 889.0
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27.0 [get_clocks clk]
set_clock_uncertainty -hold 10.0 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The staging SRAMs have only a typical view, so they are derated by 10%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# CASE ANALYSIS
# Functional mode holds the scan enable low and test mode off.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}
# Shift mode holds the scan enable high and test mode on.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# PORT DRIVERS AND LOADS
# The views for the top are written without a driving cell, because
# write_timing_model would count it into every arc.
set data_inputs [all_inputs -no_clocks]
if {![info exists ::env(BLU_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5.0 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

if {$mode eq "shift"} {
  set_input_delay {*}$outside -max 5000.0 $data_inputs
  set_input_delay {*}$outside -min 0.0 $data_inputs
  set_output_delay {*}$outside -max 5000.0 [all_outputs]
  set_output_delay {*}$outside -min 0.0 [all_outputs]
} else {
  # Rows and commands from the top's north strip
  set north_inputs [get_ports {seg_* cmd_*}]
  set_input_delay {*}$outside -max 560.0 $north_inputs
  set_input_delay {*}$outside -min 0.0 $north_inputs

  # Register lanes to the top's south strip
  set_output_delay {*}$outside -max 560.0 [get_ports lane_*]
  set_output_delay {*}$outside -min 0.0 [get_ports lane_*]

  # Reset from the top's register beside the rst_n pin. Inside, the reset
  # reaches every flop and forces every clock gate on, and a gate's clock
  # pin sits about 140 ps ahead of the flops' mean.
  set_input_delay {*}$outside -max 250.0 [get_ports rst_n]
  set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

  # Test ports at half the period
  set test_inputs [get_ports {scan_in* test_mode}]
  set_input_delay {*}$outside -max 444.0 $test_inputs
  set_input_delay {*}$outside -min 0.0 $test_inputs

  # The scan enable is held in both signed-off modes and is timed only by the
  # flow, which leaves it free to repair hold on the shift paths. There it
  # gets the whole cycle, so that its tree to every flop is not sized for a
  # transition that never happens at speed.
  if {$mode eq "flow"} {
    set_input_delay {*}$outside -max 0.0 [get_ports scan_en]
  } else {
    set_input_delay {*}$outside -max 444.0 [get_ports scan_en]
  }
  set_input_delay {*}$outside -min 0.0 [get_ports scan_en]
  set_output_delay {*}$outside -max 444.0 [get_ports scan_out*]
  set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
}
