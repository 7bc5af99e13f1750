source flow/common/asap7.tcl
source flow/common/openroad.tcl
source flow/top/settings.tcl

read_db $build_dir/route.odb

# every gap in the rows filled
filler_placement $route_fill_cells
check_placement -verbose
global_connect
check_supplies 0

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# routed length of signal and clock nets
set length 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    incr length [[$net getWire] getLength]
}
set channel [open $build_dir/reports/final_wires.rpt w]
puts $channel [format "routed wire length: %.0f um" [ord::dbu_to_microns $length]]
close $channel

# Extraction comes after the database is written, because it drops the router's patches. The
# kit's extraction rules hold one process corner, so every corner's file carries the same
# parasitics under its own name.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach corner {slow typical fast} {
    file copy -force $build_dir/final.spef $build_dir/final_$corner.spef
}
