source flow/common/asap7.tcl
source flow/common/openroad.tcl
source flow/top/settings.tcl
set slice_views_dir $final_slice_views_dir
source flow/top/views.tcl
source flow/slice/reports.tcl

read_db $build_dir/final.odb

# The parasitics are read again after the constraints, since a load set after them is timed
# wrongly until they are.
source $platform_dir/liberty_suppressions.tcl
set corners {slow typical fast}
define_corners {*}$corners
foreach corner $corners {
    foreach lib [cell_libs $corner $vts] {
        read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $slice_views_dir/${slice_master}_$corner.lib
}
foreach corner $corners {
    read_spef -corner $corner $build_dir/final_$corner.spef
}
set ::clock_tree_built 1
read_constraints constraints/macsec_top_flow.sdc
foreach corner $corners {
    read_spef -corner $corner $build_dir/final_$corner.spef
}

set reports $build_dir/reports
write_report $reports/final_timing.rpt {
    puts "slice views: $slice_views_dir"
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
report_slice_clock $reports/final_clock.rpt $corners

# The clock-pin slew limit holds at the typical corner, which the worst of all corners above does not show.
set_max_transition $cts_clock_slew_limit -clock_path [all_clocks]
write_report $reports/final_clock_slew.rpt {
    report_check_types -max_slew -scenes typical -max_count 5
}

write_report $reports/final_power.rpt {
    foreach corner $corners {
        report_power -scene $corner
    }
}

# The flow's constraints leave test_mode free, so the TAP's registers and latches see both clocks
# through their multiplexer. Only they may be multiply clocked.
set tap_pins [lmap pin [all_registers -clock tck -clock_pins] {regsub -all {\W} [get_full_name $pin] {\\&}}]
check_constrained $reports/final_setup.rpt \
    [concat {{Warning: There are [0-9]+ register/latch pins with multiple clocks\.}} $tap_pins] \
    "behind the TAP's clock multiplexer while test_mode is free"
