source flow/common/asap7.tcl
source flow/common/openroad.tcl
source flow/slice/settings.tcl
source flow/slice/reports.tcl
source flow/common/names.tcl
source flow/common/eco.tcl

source flow/slice/eco_load.tcl

load_routed_slice
set block [ord::get_db_block]
set masters_before [eco_begin $build_dir/route.spef $place_signal_layers $place_clock_layers $route_layer_adjustments]

set reports $build_dir/reports
write_report $reports/eco_before.rpt {
    report_corners {slow fast}
}

lassign [eco_drive_up $eco_slew_limit $eco_drive_steps $dont_use] drive_steps slew_left
lassign [eco_split_far_loads $eco_signoff_slew_limit $eco_slew_limit $eco_fanout_buffer] split_cells split_nets
eco_require_slew $eco_signoff_slew_limit $eco_slew_limit $split_nets $reports/eco_slew.rpt
eco_setup_sizing $eco_setup_keep $eco_setup_margin $dont_use
lassign [eco_changed_masters $masters_before] swaps resized

# Clock nets whose sinks see a slow edge are routed again. In the first pass the router took
# one trunk 128 um round on M2 and M3, which left 206 ps of slew at its buffers and clocked
# their registers 90 ps late (slice-eco-2).
set strayed [eco_strayed_clock_nets $eco_clock_slew_limit]
set strayed_names {}
foreach entry $strayed {
    dict set strayed_names [[lindex $entry 0] getName] 1
}

set hold [eco_hold_buffers $eco_hold_margin $eco_hold_buffer $eco_hold_buffer_delay $eco_hold_buffer_delay_slow $strayed_names]
dict set hold cells [concat [dict get $hold cells] $split_cells]
dict set hold nets [concat [dict get $hold nets] $split_nets]
eco_mark_for_reroute [lmap entry $strayed {lindex $entry 0}]

eco_write_changes $reports/eco_changes.rpt $eco_slew_limit $drive_steps $slew_left $swaps $resized $hold $strayed
set channel [open $reports/eco_changes.rpt a]
puts $channel "nets split at their far loads: [expr {[llength $split_nets] / 2}]"
close $channel
eco_finish $hold $resized $strayed $reports/eco_congestion.rpt $build_dir/eco_reroute.txt

check_supplies 0
write_db $build_dir/eco_edit.odb
