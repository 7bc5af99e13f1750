source flow/common/asap7.tcl
source flow/common/openroad.tcl
source flow/top/settings.tcl

# Detailed routing of the top from the global route and repair of route_global.tcl, whose
# database carries the routing guides.
read_db $build_dir/route_global.odb
set reports $build_dir/reports
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $route_clock_layers

# The router's last count of violations, and a log without one stops the stage.
utl::teeStringBegin
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
set log [utl::teeStringEnd]
set counts [regexp -all -inline -line {Number of violations = (\d+)} $log]
if {![llength $counts]} {
    error "no count of violations in the detailed router's output"
}
set violations [lindex $counts end]
set channel [open $reports/route_summary.rpt w]
puts $channel "router violations: $violations"
close $channel
if {[check_antennas -report_file $reports/route_antennas.rpt]} {
    error "antenna violations after detailed routing, see $reports/route_antennas.rpt"
}

check_supplies 0
write_db $build_dir/route.odb
