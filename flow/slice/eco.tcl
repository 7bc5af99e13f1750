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

set_routing_layers -signal $place_signal_layers -clock $place_clock_layers
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

set masters_before {}
foreach inst [$block getInsts] {
    dict set masters_before $inst [[$inst getMaster] getName]
}

# Drivers of nets whose sinks see a slow edge go one drive strength up a pass. The wires
# stay as extracted, so the timer's figures hold while only masters change.
proc stronger_master {master} {
    global eco_drive_steps dont_use
    if {![regexp {^(.*)x(p?[0-9]+)(f?_ASAP7_75t_[A-Z]+)$} $master -> base drive suffix]} {
        return ""
    }
    set index [lsearch -exact $eco_drive_steps $drive]
    if {$index < 0} {
        return ""
    }
    foreach stronger [lrange $eco_drive_steps [expr {$index + 1}] end] {
        set name ${base}x$stronger$suffix
        if {[[ord::get_db] findMaster $name] eq "NULL"} continue
        # scan flops are barred only from synthesis and may be sized here
        set barred 0
        foreach pattern $dont_use {
            if {$pattern ne "SDF*" && [string match $pattern $name]} {
                set barred 1
            }
        }
        if {!$barred} {
            return $name
        }
    }
    return ""
}

set_max_transition $eco_slew_limit [current_design]
set drive_steps 0
set slew_left {}
for {set pass 0} {$pass < $eco_drive_passes} {incr pass} {
    utl::redirectStringBegin
    report_check_types -max_slew -violators -corner slow -digits 1
    set report [utl::redirectStringEnd]
    set drivers {}
    foreach {line name} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$} $report] {
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
        if {$pin eq ""} continue
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                dict set drivers [$iterm getInst] [$net getName]
            }
        }
    }
    set slew_left {}
    set changed 0
    dict for {inst net} $drivers {
        set stronger [stronger_master [[$inst getMaster] getName]]
        if {$stronger eq ""} {
            lappend slew_left "$net ([[$inst getMaster] getName])"
            continue
        }
        $inst swapMaster [$db findMaster $stronger]
        incr changed
    }
    incr drive_steps $changed
    sta::delays_invalid
    if {!$changed} break
}

# Setup: the resizer sizes and swaps flavours once the incremental global route is open.
# Its buffering stays off, since rebuffering stopped on a routed net (RSZ-0074, slice-eco-1)
# and buffer removal crashed in estimateSlewsAfterBufferRemoval,
# and cells whose slow and fast views differ in arcs are kept, since the timer crashes after
# such a swap.
set kept {}
foreach inst [$block getInsts] {
    foreach pattern $eco_setup_keep {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            lappend kept [string map {\\ {}} [$inst getName]]
            break
        }
    }
}
set_dont_use $dont_use
set_dont_touch [get_cells $kept]
repair_timing -setup -setup_margin $eco_setup_margin -skip_buffering -skip_buffer_removal -skip_gate_cloning \
    -skip_pin_swap
unset_dont_touch [get_cells $kept]

set swaps 0
set resized {}
foreach inst [$block getInsts] {
    if {![dict exists $masters_before $inst]} continue
    set before [$db findMaster [dict get $masters_before $inst]]
    set after [$inst getMaster]
    if {$before eq $after} continue
    incr swaps
    if {[$before getWidth] != [$after getWidth]} {
        lappend resized $inst
    }
}

# Clock nets whose sinks see a slow edge are routed again. In the first pass the router took
# one trunk 128 um round on M2 and M3, which left 206 ps of slew at its buffers and clocked
# their registers 90 ps late (slice-eco-2).
set strayed {}
set strayed_names {}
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
        dict set strayed_names [$net getName] 1
    }
}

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
    # A register on a clock net that is routed again is clocked earlier once its edge is
    # sharp, and buffers sized for today's late clock then cost setup (slice-eco-4).
    set clock_pin [[$iterm getInst] findITerm CLK]
    if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL" && [dict exists $strayed_names [[$clock_pin getNet] getName]]} {
        lappend hold_skipped [format "%s (hold %.1f ps, clock net routed again)" $name $slack]
        continue
    }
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

# a new connection marks each strayed clock net for the incremental global route
foreach entry $strayed {
    set net [lindex $entry 0]
    set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    # the clock port's own net has no driving cell, so one of its loads is connected again
    if {$driver eq ""} {
        set driver [lindex [$net getITerms] 0]
    }
    $driver disconnect
    $driver connect $net
}

set channel [open $reports/eco_changes.rpt w]
puts $channel "drive steps for slew over $eco_slew_limit ps: $drive_steps"
puts $channel "nets left over $eco_slew_limit ps at the strongest drive: [llength $slew_left]"
foreach line $slew_left {
    puts $channel "  $line"
}
puts $channel "cells sized or swapped: $swaps, [llength $resized] of them to another width"
puts $channel "hold buffers: $hold_buffers"
puts $channel "hold endpoints left, no setup room or a clock net routed again: [llength $hold_skipped]"
foreach line $hold_skipped {
    puts $channel "  $line"
}
puts $channel "clock trunks routed again: [llength $strayed]"
foreach entry $strayed {
    puts $channel [format "  %s, %.1f ps of slew" [[lindex $entry 0] getName] [lindex $entry 1]]
}
close $channel

# new and resized cells are legalized with every other cell held in place, and every net on
# a cell that moved or changed width loses its wires
set movable [concat $new_cells $resized]
if {[llength $movable] || [llength $strayed]} {
    set free {}
    foreach inst $movable {
        dict set free $inst 1
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free $inst]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    set touched [concat $new_nets [lmap entry $strayed {lindex $entry 0}]]
    foreach inst $resized {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend touched $net
            }
        }
    }
    foreach net [lsort -unique $touched] {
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
