proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FLAT FAIL: $name is not set"
        exit 1
    }
    return $::env($name)
}

proc need_file {name} {
    set path [need $name]
    if {![file readable $path]} {
        puts "FLAT FAIL: $name names a missing file: $path"
        exit 1
    }
    return $path
}

set corner [need FLAT_CORNER]
set mode [need FLAT_MODE]

# LIBRARIES
switch $corner {
    slow { set tag SS }
    fast { set tag FF }
    default { puts "FLAT FAIL: unknown corner $corner"; exit 1 }
}
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs [glob -nocomplain $lib_dir/asap7sc7p5t_{AO,OA,SIMPLE}_{L,R,SL}VT_${tag}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_{L,R,SL}VT_${tag}_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_{L,R,SL}VT_${tag}_nldm_220123.lib \
    $lib_dir/fakeram_256x64.lib $lib_dir/fakeregfile_64x64.lib]
if {[llength $libs] != 17} {
    puts "FLAT FAIL: expected 17 Liberty files for $tag, found [llength $libs]"
    exit 1
}
foreach lib $libs {
    read_liberty $lib
}

# NETLISTS AND PARASITICS
read_verilog [need_file FLAT_SLICE_V]
read_verilog [need_file FLAT_TOP_V]
link_design blu

set slices [get_cells -filter "ref_name == blu_slice" u_slice*]
if {[llength $slices] != 4} {
    puts "FLAT FAIL: expected four slices, found [llength $slices]"
    exit 1
}
read_spef [need_file FLAT_TOP_SPEF]
foreach slice $slices {
    read_spef -path [get_full_name $slice] [need_file FLAT_SLICE_SPEF]
}

# CONSTRAINTS
# The top's SDC names only ports and leaf pins, so it serves the flat netlist.
# Its derate of the slice views has no object here, so the derates are set
# afresh: 5% OCV, and 10% on every SRAM, whose views are typical only.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
source $::env(ROOT)/constraints/blu.sdc
unset_timing_derate
set_timing_derate -early 0.95
set_timing_derate -late 1.05
foreach ram {fakeregfile_64x64 fakeram_256x64} {
    set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$ram]
    set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$ram]
}
set_propagated_clock [all_clocks]
