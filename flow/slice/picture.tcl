source flow/slice/settings.tcl

read_db $build_dir/final.odb
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

# Signal and clock wires over the memories and cells. The supply grid and the fill would cover them.
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
save_image -area $area -resolution 0.4 $::env(FLOW_PICTURE)
# An error leaves the GUI open, so a picture too large for the repository exits by hand.
if {[file size $::env(FLOW_PICTURE)] >= 200000} {
    puts "$::env(FLOW_PICTURE) is [file size $::env(FLOW_PICTURE)] bytes"
    file delete $::env(FLOW_PICTURE)
    exit 1
}
exit
