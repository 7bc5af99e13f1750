source flow/common/asap7.tcl
source flow/common/openroad.tcl
source flow/top/settings.tcl
source flow/top/views.tcl
source flow/slice/reports.tcl

read_db $build_dir/cts.odb

# The tree is built with the builder's non-default rule (double spacing) on its upper nets, and
# routed without it. On the tree of top-cts-7 the router's first iteration then left 10,657
# violations in 14 minutes at 8 threads, against 7,549 at 80% of that iteration after 32 minutes
# at 4 threads with the rule (top-cts-8). The slice's tree carries no rule either (slice-route-5).
set cleared 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr cleared
    }
}
puts "non-default rules taken off $cleared clock nets"

source $platform_dir/liberty_suppressions.tcl
define_corners slow fast
foreach corner {slow fast} {
    foreach lib [cell_libs $corner $vts] {
        read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $slice_views_dir/${slice_master}_$corner.lib
}
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $cts_wire_layer
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints constraints/macsec_top_flow.sdc
foreach pattern $dont_use {
    set_dont_use [get_lib_cells */$pattern]
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $route_clock_layers
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# The router's closing table gives the overflow, and a missing table stops the stage.
proc overflow_of {log} {
    set rows [regexp -all -inline -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $log]
    if {![llength $rows]} {
        error "no overflow table in the global router's output"
    }
    return [lindex $rows end]
}

# Global routing stops the stage on any overflow that it cannot remove, and its
# congestion report then shows where.
set reports $build_dir/reports
utl::teeStringBegin
global_route -congestion_report_file $reports/route_congestion.rpt -verbose
set overflow [overflow_of [utl::teeStringEnd]]

estimate_parasitics -global_routing
write_report $reports/route_global.rpt {
    report_corners {slow fast}
}

# Port budgets count from a register's clock pin, so the tree up to that pin lies on every
# input's path. Setup repair swapped those buffers to faster cells, which left the slices 54 ps
# behind the top's registers. The tree's buffers and inverters are kept as built while repair
# runs. Clock gates stay free, because repair stops on a net whose load it may not touch.
set clock_cells {}
foreach net [sta::find_all_clk_nets] {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
            lappend clock_cells [$iterm getInst]
        }
    }
}
foreach inst $clock_cells {
    $inst setDoNotTouch 1
}

# Repair on global-route parasitics. The margins cover what the slice lost between global route
# and extraction (about 45 ps of setup) and the 4 to 6 ps by which flat timing reads hold worse
# than this one. The first pass left 41 pins over the slew limit after extraction (up to 405 ps),
# so the slew and load limits are tightened here. Clock gates are not cloned after the tree.
# Setup repair removes no buffer, so that the tree stage's hold buffers stay in front of the
# slices' din_valid and dout_credit pins, whose setup slack (10 to 40 ps) lies within its margin.
# Legalising the repair's buffers and the incremental route after it cost the main build's
# top 21.8 ps of setup at slow after a repair that had ended at its margin (top-cts-8). The repair
# is taken round again on the legalised, rerouted top while any setup or hold endpoint misses or
# any pin is over the slew limit.
# Design repair runs in every round with the floorplan's longest wire (Floorplan, Top, Long wires):
# release-3 repaired it in the first round only, and its top reached detailed routing with the
# 230 um net to pnrsp_pn[42]'s D pin at 319 ps on these parasitics behind a BUFx8, which setup
# repair had sized after that round; extraction read 336 ps there against sign-off's 320 ps.
proc slew_violators {} {
    utl::redirectStringBegin
    report_check_types -max_slew -violators -digits 1
    return [llength [regexp -all -inline -line {\(VIOLATED\)$} [utl::redirectStringEnd]]]
}
for {set round 1} {$round <= 3} {incr round} {
    global_route -start_incremental
    repair_design -slew_margin $route_slew_margin -cap_margin $route_slew_margin -max_wire_length $route_max_wire_length
    repair_timing -setup -repair_tns 100 -setup_margin $route_setup_margin -skip_gate_cloning -skip_buffer_removal

    # A hold pass can stop with violations left (RSZ-0064) that a further pass repairs.
    for {set pass 0} {$pass < 3} {incr pass} {
        if {[sta::time_sta_ui [sta::worst_slack_cmd min]] >= $route_hold_margin} break
        repair_timing -hold -hold_margin $route_hold_margin
    }
    detailed_placement
    check_placement -verbose
    global_connect
    utl::teeStringBegin
    global_route -end_incremental -congestion_report_file $reports/route_congestion_repair.rpt -verbose
    set repair_overflow [overflow_of [utl::teeStringEnd]]
    estimate_parasitics -global_routing
    set setup_worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold_worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set slew_over [slew_violators]
    puts [format "repair round %d: setup worst %.1f ps, hold worst %.1f ps, pins over the slew limit %d, overflow %d" \
        $round $setup_worst $hold_worst $slew_over $repair_overflow]
    if {$setup_worst >= 0 && $hold_worst >= 0 && !$slew_over} break
}
foreach inst $clock_cells {
    $inst setDoNotTouch 0
}

estimate_parasitics -global_routing
write_report $reports/route_repaired.rpt {
    report_corners {slow fast}
    report_design_area
}

# ASAP7's technology LEF has no antenna rules and the kit has no diode cell, so there is
# nothing to repair. The check stays, and a finding stops the stage.
if {[check_antennas -report_file $reports/route_antennas_global.rpt]} {
    error "antenna violations after global routing, see $reports/route_antennas_global.rpt"
}

# the worst endpoints at both corners, for reading before detailed routing
write_report $reports/route_global_paths.rpt {
    foreach corner {slow fast} {
        puts "corner $corner, setup"
        report_checks -corner $corner -path_delay max -group_path_count 30 -format end
        puts "corner $corner, hold"
        report_checks -corner $corner -path_delay min -group_path_count 30 -format end
    }
    report_checks -corner slow -path_delay max -fields {slew cap fanout} -digits 1
    report_checks -corner fast -path_delay min -fields {slew cap fanout} -digits 1
    report_check_types -max_slew -max_capacitance -violators
}
set channel [open $reports/route_global_summary.rpt w]
puts $channel "global route overflow: $overflow, after repair: $repair_overflow"
close $channel
check_supplies 0
write_db $build_dir/route_global.odb
