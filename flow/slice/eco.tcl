source flow/common/asap7.tcl
source flow/common/openroad.tcl
source flow/slice/settings.tcl
source flow/slice/reports.tcl
source flow/common/names.tcl
source flow/common/eco.tcl

source flow/slice/eco_load.tcl

# The ECO's first session, setup repair on the routed slice (eco.odb, a copy of route.odb, with
# its extraction). The clock's slew repair and hold repair come after it, in flow/common/eco.sh's
# order.
load_routed_slice eco
set block [ord::get_db_block]
set masters_before [eco_begin $build_dir/eco.spef $place_signal_layers $place_clock_layers $route_layer_adjustments]

set reports $build_dir/reports
write_report $reports/eco_before.rpt {
    report_corners {slow fast}
}

lassign [eco_drive_up $eco_slew_limit $eco_drive_steps $dont_use] drive_steps slew_left
lassign [eco_split_far_loads $eco_signoff_slew_limit $eco_slew_limit $eco_fanout_buffer] split_cells split_nets
eco_require_slew $eco_signoff_slew_limit $eco_slew_limit $split_nets $reports/eco_slew.rpt
eco_setup_sizing $eco_setup_keep $eco_setup_margin $dont_use
lassign [eco_changed_masters $masters_before] swaps resized

set hold [dict create buffers 0 cells $split_cells nets $split_nets skipped {}]
eco_write_changes $reports/eco_changes.rpt $eco_slew_limit $drive_steps $slew_left $swaps $resized $hold {}
set channel [open $reports/eco_changes.rpt a]
puts $channel "nets split at their far loads: [expr {[llength $split_nets] / 2}]"
close $channel
eco_finish $hold $resized {} $reports/eco_congestion.rpt $build_dir/eco_reroute.txt

check_supplies 0
write_db $build_dir/eco_edit.odb
