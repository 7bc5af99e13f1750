source flow/common/asap7.tcl
source flow/common/openroad.tcl
source flow/slice/settings.tcl

read_db $build_dir/pdn.odb
read_libraries slow $vts
read_constraints constraints/macsec_slice_flow.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $place_signal_layers -clock $place_clock_layers
set_global_routing_layer_adjustment $place_signal_layers $place_layer_adjustment

# pins follow the cells that they serve
global_placement -skip_io -density $place_density
constrain_pins $floorplan_pins
place_pins -hor_layers M4 -ver_layers M5

global_placement -timing_driven -routability_driven -density $place_density
# every input meets a buffer at its pin first (the clock and unloaded test ports excepted)
buffer_ports -inputs -buffer_cell $place_port_buffer
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
set reports $build_dir/reports
write_report $reports/place_timing.rpt {
    report_tns
    report_wns
    report_worst_slack -max
    report_worst_slack -min
    report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout input_pins} -digits 1
    report_checks -path_delay min -group_path_count 5 -digits 1
}
write_report $reports/place_area.rpt {
    report_design_area
    report_cell_usage -verbose
}
write_report $reports/place_electrical.rpt {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}

check_constrained $reports/place_setup.rpt
check_memories
check_supplies
write_db $build_dir/place.odb
write_def $build_dir/place.def

# congestion from a global route, which is not kept
global_route -allow_congestion -verbose -congestion_report_file $reports/place_congestion.rpt
