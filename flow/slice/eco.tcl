source flow/common/asap7.tcl
source flow/common/openroad.tcl
source flow/slice/settings.tcl
source flow/slice/reports.tcl
source flow/common/names.tcl

read_db $build_dir/route.odb
rename_nets_apart_from_cells
set db [ord::get_db]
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

set reports $build_dir/reports
write_report $reports/eco_before.rpt {
    report_corners {slow fast}
}

# The resizer can't work on the routed slice (RSZ-0074 with global routes, a crash in
# swapMaster without them), so the ECO edits the database itself. A flavour swap keeps
# the footprint and the pins, so it needs no new wiring.
proc flavour_step {master} {
    global eco_setup_flavours eco_setup_keep
    foreach pattern $eco_setup_keep {
        if {[string match $pattern $master]} {
            return ""
        }
    }
    if {![regexp {^(.*_ASAP7_75t_)([A-Z]+)$} $master -> base flavour]} {
        return ""
    }
    set index [lsearch -exact $eco_setup_flavours $flavour]
    if {$index < 0 || $index + 1 >= [llength $eco_setup_flavours]} {
        return ""
    }
    set faster $base[lindex $eco_setup_flavours [expr {$index + 1}]]
    if {[[ord::get_db] findMaster $faster] eq "NULL"} {
        return ""
    }
    return $faster
}

# setup: every cell on a failing data path, launching register included, one flavour faster a pass
set instances {}
foreach inst [$block getInsts] {
    dict set instances [string map {\\ {}} [$inst getName]] $inst
}
set swaps 0
for {set pass 0} {$pass < $eco_setup_passes} {incr pass} {
    # cells on each failing path, read from the report, since the timer's own path objects
    # crash once masters have been swapped
    utl::redirectStringBegin
    report_checks -path_delay max -slack_max $eco_setup_margin -group_path_count 2000 \
        -endpoint_path_count 1 -corner slow -format full -digits 1
    set report [utl::redirectStringEnd]
    set chosen {}
    foreach {line name} [regexp -all -inline -line {^\s+\S+\s+\S+ [\^v] (\S+)/\S+ \(\S+\)$} $report] {
        if {![dict exists $instances $name]} continue
        set inst [dict get $instances $name]
        if {[[$inst getMaster] isBlock]} continue
        dict set chosen $name $inst
    }
    set changed 0
    foreach inst [dict values $chosen] {
        set faster [flavour_step [[$inst getMaster] getName]]
        if {$faster eq ""} continue
        $inst swapMaster [$db findMaster $faster]
        incr changed
    }
    incr swaps $changed
    # the timer keeps stale paths across swaps unless it is brought up to date in full
    sta::delays_invalid
    if {!$changed} break
}

set_routing_layers -signal $place_signal_layers -clock $place_clock_layers
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Hold: delay buffers in front of each failing endpoint, as many as its miss calls for,
# where the endpoint's setup slack at the slow corner leaves room for them.
set hold_buffers 0
set hold_skipped {}
set new_cells {}
set new_nets {}
utl::redirectStringBegin
report_checks -path_delay min -slack_max $eco_hold_margin -group_path_count 5000 -endpoint_path_count 1 \
    -format end -digits 2
set report [utl::redirectStringEnd]
foreach {line name slack} [regexp -all -inline -line {^(\S+)(?: \(\S+\))?\s+\S+\s+\S+\s+(-?[0-9.]+) \((?:VIOLATED|MET)\)$} $report] {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq ""} {
        lappend hold_skipped "$name (a port)"
        continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set miss [expr {$eco_hold_margin - $slack}]
    set count [expr {int(ceil($miss / $eco_hold_buffer_delay))}]
    set setup [get_property $pin slack_max]
    if {$setup < $count * $eco_hold_buffer_delay_slow} {
        lappend hold_skipped [format "%s (hold %.1f ps, setup %.1f ps)" $name $slack $setup]
        continue
    }
    set net [$iterm getNet]
    set inst [$iterm getInst]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    $iterm disconnect
    set upstream $net
    for {set index 0} {$index < $count} {incr index} {
        set buffer_name eco_hold_${hold_buffers}
        set buffer [odb::dbInst_create $block [$db findMaster $eco_hold_buffer] $buffer_name]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $upstream
        set upstream [odb::dbNet_create $block ${buffer_name}_net]
        [$buffer findITerm Y] connect $upstream
        lappend new_cells $buffer
        lappend new_nets $upstream
        incr hold_buffers
    }
    $iterm connect $upstream
    lappend new_nets $net
}

# Clock nets whose sinks see a slow edge are routed again. In the first pass the router took
# one trunk 128 um round on M2 and M3, which left 206 ps of slew at its buffers and clocked
# their registers 90 ps late (slice-eco-2).
set strayed {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set slew [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
        set worst [expr {max($worst, $slew)}]
    }
    if {$worst > $eco_clock_slew_limit} {
        lappend strayed [list $net $worst]
        # a new connection marks the net for the incremental global route
        set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
        $driver disconnect
        $driver connect $net
    }
}

set channel [open $reports/eco_changes.rpt w]
puts $channel "flavour swaps for setup: $swaps"
puts $channel "hold buffers: $hold_buffers"
puts $channel "hold endpoints left, no setup room: [llength $hold_skipped]"
foreach line $hold_skipped {
    puts $channel "  $line"
}
puts $channel "clock trunks routed again: [llength $strayed]"
foreach entry $strayed {
    puts $channel [format "  %s, %.1f ps of slew" [[lindex $entry 0] getName] [lindex $entry 1]]
}
close $channel

# new cells are legalized with every other cell held in place
if {[llength $new_cells] || [llength $strayed]} {
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_cells $inst] < 0} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    foreach net [concat $new_nets [lmap entry $strayed {lindex $entry 0}]] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_connect
    global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
    set reroute 1
} else {
    set reroute 0
}
set channel [open $build_dir/eco_reroute.txt w]
puts $channel $reroute
close $channel

check_supplies 0
write_db $build_dir/eco_edit.odb
