# Sign-off reads this file once for each mode with SIGNOFF_MODE set to func or shift.
# The flow reads it without SIGNOFF_MODE: functional clock and budgets, with scan_en and
# test_mode left free, so that repair also sees the shift paths.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift flow}} {
    error "blu.sdc: unknown mode $mode"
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

# MODE
if {$mode eq "func"} {
    # Functional mode: scan shift is off and the reset synchronizer is in use.
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
    # Shift mode: every scan flop takes its scan input, and test_mode holds the synchronized reset inactive.
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
}

# Flow mode: scan_en and test_mode are static in both sign-off modes, where case analysis holds
# them, so their own paths are not timed here. The shift paths through SI stay timed for hold.
if {$mode eq "flow"} {
    set_false_path -from [get_ports {scan_en test_mode}]
}

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The ROB macro has a typical view only, so its delays get 10% either way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_64x64]

# The slice's views are slow and fast only, and sign-off's typical corner reads the slow
# one, so the slices are derated as typical-only views, by 10% either way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */blu_slice]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */blu_slice]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set descriptor_in [get_ports {desc_valid desc_data[*]}]
set descriptor_out [get_ports {desc_ready desc_err_valid desc_err_id[*]}]
set l1_in [get_ports {l1_req_ready l1_ret_valid l1_ret_tag[*] l1_ret_data[*] l1_idle}]
set l1_out [get_ports {l1_req_valid l1_req_addr[*] l1_req_tag[*]}]
set rf_out [get_ports {rf_wr_*}]
set test_in [get_ports {scan_en scan_in[*] test_mode}]
set test_out [get_ports {scan_out[*]}]

if {$mode eq "shift"} {
    foreach group [list $descriptor_in $l1_in $test_in] {
        set_input_delay {*}$outside -max 5000.0 $group
        set_input_delay {*}$outside -min 0.0 $group
    }
    foreach group [list $descriptor_out $l1_out $rf_out $test_out] {
        set_output_delay {*}$outside -max 5000.0 $group
        set_output_delay {*}$outside -min 0.0 $group
    }
} else {
    set_input_delay {*}$outside -max 480.0 $descriptor_in
    set_input_delay {*}$outside -min 0.0 $descriptor_in
    set_output_delay {*}$outside -max 480.0 $descriptor_out
    set_output_delay {*}$outside -min 0.0 $descriptor_out

    set_input_delay {*}$outside -max 355.0 $l1_in
    set_input_delay {*}$outside -min 0.0 $l1_in
    set_output_delay {*}$outside -max 400.0 $l1_out
    set_output_delay {*}$outside -min 0.0 $l1_out

    set_output_delay {*}$outside -max 445.0 $rf_out
    set_output_delay {*}$outside -min 0.0 $rf_out

    set_input_delay {*}$outside -max 444.0 $test_in
    set_input_delay {*}$outside -min 0.0 $test_in
    set_output_delay {*}$outside -max 444.0 $test_out
    set_output_delay {*}$outside -min 0.0 $test_out
}

# RESET
# rst_n is asynchronous to clk and enters only the two-stage synchronizer. Its wire to the
# first stage is bounded to half the functional period instead of a clocked check, and has no hold check.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 444.0
set_false_path -hold -from [get_ports rst_n]
