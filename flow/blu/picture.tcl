# Layout picture of one stage: openroad -gui with PICTURE_DB, PICTURE_PNG and optionally PICTURE_VIEW.
read_db $::env(PICTURE_DB)

set view placement
if {[info exists ::env(PICTURE_VIEW)]} {
    set view $::env(PICTURE_VIEW)
}

gui::clear_highlights -1
gui::clear_selections
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Shape Types/*" visible true

if {$view eq "placement"} {
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Heat Maps/Placement Density" visible true
} elseif {$view eq "congestion"} {
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
} elseif {$view eq "grid"} {
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Nets/Power" visible true
    gui::set_display_controls "Nets/Ground" visible true
}

set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -area $area -width 1600 $::env(PICTURE_PNG)
