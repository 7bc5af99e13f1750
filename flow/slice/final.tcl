source flow/common/asap7.tcl
source flow/common/openroad.tcl
source flow/slice/settings.tcl
source flow/slice/reports.tcl
source flow/common/names.tcl

read_db $build_dir/eco.odb

# every gap in the rows filled
filler_placement $final_fill_cells
check_placement -verbose
global_connect
check_supplies 0

rename_nets_apart_from_cells

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# Timing from extracted parasitics comes after the views are written, because extraction
# drops the router's patches from the database. The parasitics are read again after the
# constraints, since a load set after them is timed wrongly until they are.
source $platform_dir/liberty_suppressions.tcl
set corners {slow typical fast}
define_corners {*}$corners
foreach corner $corners {
    foreach lib [concat [cell_libs $corner $vts] [memory_libs]] {
        read_liberty -corner $corner $lib
    }
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach corner $corners {
    read_spef -corner $corner $build_dir/final.spef
}
set ::clock_tree_built 1
read_constraints constraints/macsec_slice_flow.sdc
foreach corner $corners {
    read_spef -corner $corner $build_dir/final.spef
}

set reports $build_dir/reports
write_report $reports/final_timing.rpt {
    report_corners $corners
    report_clock_skew -setup
    report_clock_skew -hold
    report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
    report_checks -path_delay min -group_path_count 5 -digits 1
}
write_report $reports/final_area.rpt {
    report_design_area
    report_cell_usage -verbose
}
write_report $reports/final_electrical.rpt {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
report_clock_tree $reports/final_clock.rpt clk $cts_clock_slew_limit

# The clock-pin slew limit holds at the typical corner, which the worst of all corners above does not show.
set_max_transition $cts_clock_slew_limit -clock_path [all_clocks]
write_report $reports/final_clock_slew.rpt {
    report_check_types -max_slew -scenes typical -max_count 5
}

check_constrained $reports/final_setup.rpt
