source flow/common/asap7.tcl
source flow/common/openroad.tcl
source flow/slice/settings.tcl
source flow/slice/reports.tcl
source flow/common/names.tcl

read_db $build_dir/route.odb
rename_nets_apart_from_cells
set block [ord::get_db_block]

source $platform_dir/liberty_suppressions.tcl
define_corners slow fast
foreach corner {slow fast} {
    foreach lib [concat [cell_libs $corner $vts] [memory_libs]] {
        read_liberty -corner $corner $lib
    }
}
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_constraints constraints/macsec_slice_flow.sdc
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/route.spef
}
set_dont_use $dont_use
set_routing_layers -signal $place_signal_layers -clock $place_clock_layers
set_global_routing_layer_adjustment $place_signal_layers $route_layer_adjustment

set reports $build_dir/reports
write_report $reports/eco_before.rpt {
    report_corners {slow fast}
}

# cells as routed, to tell new and resized cells from the rest afterwards
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Repair on the routed slice is off (eco_repair 0). With the global routes rebuilt, the resizer
# stops on a net whose route reaches one pin of five (RSZ-0074), and without them swapMaster
# crashes in the global router's callback, so the stage passes the routed slice on unchanged.
if {$eco_repair} {
    global_route
    global_route -start_incremental
    repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
    for {set pass 0} {$pass < 3} {incr pass} {
        if {[worst_slack -min] >= $eco_hold_margin} break
        repair_timing -hold -hold_margin $eco_hold_margin
    }
}

# Only new and resized cells may move in legalization, so that the routing of the rest holds.
set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# the wires of every net on a changed cell are routed again
set nets {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] $net
        }
    }
}
foreach net [dict values $nets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_connect
if {[llength $changed]} {
    global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
}

set channel [open $reports/eco_changes.rpt w]
puts $channel "changed cells: [llength $changed]"
puts $channel "nets routed again: [dict size $nets]"
close $channel

# With no cell changed the routing stands as it is. The detailed router would otherwise take up
# the violations left by the route stage again, in stubborn-tile iterations of half an hour.
set channel [open $reports/eco_summary.rpt w]
if {[llength $changed]} {
    detailed_route -output_drc $reports/eco_drc.rpt -verbose 1 -droute_end_iter $eco_route_iterations
    set drc [open $reports/eco_drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $drc]]
    close $drc
    puts $channel "router violations: $violations"
} else {
    puts $channel "router violations: not rerouted, no cell changed"
}
close $channel

check_supplies 0
write_db $build_dir/eco.odb
