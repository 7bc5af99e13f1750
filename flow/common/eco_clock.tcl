source flow/common/asap7.tcl
source flow/common/openroad.tcl
# the level (slice or top) names its settings, which set build_dir
set level $::env(FLOW_LEVEL)
source flow/$level/settings.tcl
source flow/slice/reports.tcl
source flow/common/names.tcl
source flow/common/eco.tcl
source flow/$level/eco_load.tcl

# One round of the clock's slew repair on the database of the given stage (eco, or the top's trim)
# with its extraction: each clock net whose sinks see an edge slower than the ECO's clock slew limit
# at either corner gets a stronger driver, or is routed again where its driver is no buffer or
# inverter that can go up, each net once. Writes the count of nets edited to eco_clock_edited.txt,
# with the edits in eco_edit.odb and 1 in eco_reroute.txt where they need routing. Once the rounds
# are spent, the nets left are listed and nothing is edited.
# It runs before the clock is measured and before hold repair, so that no later step changes a
# clock net for its slew (relayout-4: four clock nets routed again after the trim and after hold
# repair moved the top's registers 9.2 ps later at slow).
set stage $::env(FLOW_CLOCK_STAGE)
set round $::env(FLOW_CLOCK_ROUND)
set label $::env(FLOW_CLOCK_LABEL)
if {$level eq "top"} {
    set slice_views_dir $final_slice_views_dir
    load_routed_top constraints/macsec_top_flow.sdc $stage
    set layers [list $min_routing_layer-$max_routing_layer $route_clock_layers]
} else {
    load_routed_slice $stage
    set layers [list $place_signal_layers $place_clock_layers]
}
eco_begin $build_dir/$stage.spef {*}$layers $route_layer_adjustments

proc edited {count} {
    global build_dir
    set channel [open $build_dir/eco_clock_edited.txt w]
    puts $channel $count
    close $channel
}

set reports $build_dir/reports
set channel [open $reports/eco_clock.rpt a]
if {$round > $eco_clock_rounds} {
    set left [eco_strayed_clock_nets $eco_clock_slew_limit]
    puts $channel "$label, round $round: rounds spent, clock nets left over $eco_clock_slew_limit ps: [llength $left]"
    foreach entry $left {
        puts $channel [format "  %s, %.1f ps" [[lindex $entry 0] getName] [lindex $entry 1]]
    }
    close $channel
    edited 0
    exit
}

# the nets routed again in the stage's earlier rounds, each once
set rerouted {}
if {[file exists $build_dir/eco_clock_rerouted.txt]} {
    set channel_in [open $build_dir/eco_clock_rerouted.txt]
    set rerouted [split [string trim [read $channel_in]] \n]
    close $channel_in
}
lassign [eco_clock_slew_edit $eco_clock_slew_limit $eco_drive_steps $dont_use $rerouted] found resized reroute
puts $channel "$label, round $round: clock nets over $eco_clock_slew_limit ps: [llength $found]"
foreach entry $found {
    puts $channel [format "  %s, %.1f ps: %s" [[lindex $entry 0] getName] [lindex $entry 1] [lindex $entry 2]]
}
close $channel
# a net found and left is no edit
set edits 0
foreach entry $found {
    if {![string match left* [lindex $entry 2]]} {
        incr edits
    }
}
set channel [open $build_dir/eco_clock_rerouted.txt a]
foreach entry $reroute {
    puts $channel [[lindex $entry 0] getName]
}
close $channel
edited $edits
if {$edits} {
    eco_finish [dict create buffers 0 cells {} nets {} skipped {}] $resized $reroute $reports/eco_clock_congestion.rpt \
        $build_dir/eco_reroute.txt
    check_supplies 0
    write_db $build_dir/eco_edit.odb
}
