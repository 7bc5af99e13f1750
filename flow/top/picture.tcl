source flow/top/settings.tcl

# the placed top unless FLOW_PICTURE_STAGE names another database
set stage place
if {[info exists ::env(FLOW_PICTURE_STAGE)]} {
    set stage $::env(FLOW_PICTURE_STAGE)
}
read_db $build_dir/$stage.odb
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

# The supply mesh would cover everything, and fill the spine's cells.
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true

if {$stage eq "place"} {
    # slices, and the density of the spine's cells, which at this scale are smaller than a pixel
    gui::set_display_controls "Heat Maps/Placement Density" visible true
    save_image -area $area -resolution 0.6 $::env(FLOW_PICTURE)
    gui::set_display_controls "Heat Maps/Placement Density" visible false
} else {
    # signal and clock wires of the top over the slices' outlines
    save_image -area $area -resolution 0.6 $::env(FLOW_PICTURE)
}
# An error leaves the GUI open, so a picture too large for the repository exits by hand.
if {[file size $::env(FLOW_PICTURE)] >= 200000} {
    puts "$::env(FLOW_PICTURE) is [file size $::env(FLOW_PICTURE)] bytes"
    file delete $::env(FLOW_PICTURE)
    exit 1
}

if {$stage eq "place"} {
    gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
    save_image -area $area -resolution 0.6 $build_dir/reports/place_rudy.png
}
exit
