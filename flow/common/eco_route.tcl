source flow/common/asap7.tcl
source flow/common/openroad.tcl
# the level (slice or top) names its settings, which set build_dir
source flow/$::env(FLOW_LEVEL)/settings.tcl
source flow/common/unroute.tcl

read_db $build_dir/eco_edit.odb
set block [ord::get_db_block]
set reports $build_dir/reports

# The router can still stop on a pin without an access point, on a net that the edits never
# touched (DRT-1231). The make rule then lists that pin's cell, and this session starts again
# with the wires around every listed cell removed.
set listed {}
if {[file exists $build_dir/eco_access.txt]} {
    set channel [open $build_dir/eco_access.txt]
    set listed [split [string trim [read $channel]] \n]
    close $channel
}
if {[llength $listed]} {
    index_guides
    set instances {}
    foreach inst [$block getInsts] {
        dict set instances [string map {\\ {}} [$inst getName]] $inst
    }
    foreach name $listed {
        set inst [dict get $instances [string map {\\ {}} $name]]
        puts "nets unrouted around $name: [unroute_around $inst]"
    }
}

set channel [open $build_dir/eco_reroute.txt]
set reroute [string trim [read $channel]]
close $channel
set channel [open $reports/eco_summary.rpt w]
if {$reroute} {
    detailed_route -output_drc $reports/eco_drc.rpt -verbose 1 -droute_end_iter $eco_route_iterations
    set drc [open $reports/eco_drc.rpt]
    puts $channel "router violations: [regexp -all -line {^\s*violation type} [read $drc]]"
    close $drc
} else {
    puts $channel "router violations: not rerouted, nothing changed"
}
close $channel

check_supplies 0
write_db $build_dir/eco.odb
