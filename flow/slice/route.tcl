source flow/common/asap7.tcl
source flow/common/openroad.tcl
source flow/slice/settings.tcl
source flow/slice/reports.tcl

read_db $build_dir/cts.odb

source $platform_dir/liberty_suppressions.tcl
define_corners slow fast
foreach corner {slow fast} {
    foreach lib [concat [cell_libs $corner $vts] [memory_libs]] {
        read_liberty -corner $corner $lib
    }
}
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $cts_wire_layer
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints constraints/macsec_slice_flow.sdc
set_dont_use $dont_use
set_routing_layers -signal $place_signal_layers -clock $place_clock_layers
# Crowded M2 and M3 slow detailed routing most, so they keep more of their tracks free
# (slice-route-2 took 29 minutes and left 19,203 violations after the first iteration at 0.25).
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Global routing stops the stage on any overflow that it cannot remove, and its
# congestion report then shows where.
set reports $build_dir/reports
global_route -congestion_report_file $reports/route_congestion.rpt -verbose

estimate_parasitics -global_routing
write_report $reports/route_global.rpt {
    report_corners {slow fast}
}

# Repair on global-route parasitics, with margins for what the slice lost between global
# route and extraction in the first pass (slice-route-2: 43 ps of setup, 54 ps of hold).
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100 -setup_margin $route_setup_margin

# A hold pass can stop with violations left (RSZ-0064) that a further pass repairs.
for {set pass 0} {$pass < 3} {incr pass} {
    if {[sta::time_sta_ui [sta::worst_slack_cmd min]] >= $route_hold_margin} break
    repair_timing -hold -hold_margin $route_hold_margin
}
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $reports/route_congestion_repair.rpt

# ASAP7's technology LEF has no antenna rules and the kit has no diode cell, so there is
# nothing to repair. The check stays, and a finding stops the stage.
if {[check_antennas -report_file $reports/route_antennas_global.rpt]} {
    error "antenna violations after global routing, see $reports/route_antennas_global.rpt"
}

# a violation report after every iteration, so that a slow run's hot spots can be read while it runs
detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 1 -verbose 1
set channel [open $reports/route_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
set channel [open $reports/route_summary.rpt w]
puts $channel "router violations: $violations"
close $channel
if {[check_antennas -report_file $reports/route_antennas.rpt]} {
    error "antenna violations after detailed routing, see $reports/route_antennas.rpt"
}

check_supplies 0
write_db $build_dir/route.odb
