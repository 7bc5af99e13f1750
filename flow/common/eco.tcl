# Timing ECO steps on a routed database, shared by the slice's and the top's ECO stages. Each
# works on the loaded design with the timer set up on extracted parasitics, and the caller keeps
# the incremental global route open around them.

# Drive strength one step up from the given master among the allowed ones, or "" at the top of
# the steps. Scan flops are barred only from synthesis and may be sized here.
proc eco_stronger_master {master steps dont_use} {
    if {![regexp {^(.*)x(p?[0-9]+)(f?_ASAP7_75t_[A-Z]+)$} $master -> base drive suffix]} {
        return ""
    }
    set index [lsearch -exact $steps $drive]
    if {$index < 0} {
        return ""
    }
    foreach stronger [lrange $steps [expr {$index + 1}] end] {
        set name ${base}x$stronger$suffix
        if {[[ord::get_db] findMaster $name] eq "NULL"} continue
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

# Drivers of signal nets whose sinks see a slow edge at the slow corner go one drive strength up
# a pass, and the passes go on until no pin is over the limit or no driver over it can go up. A
# fixed count of three passes left release-3's top with a BUFx8 over a 230 um wire that a further
# pass would have taken up. The wires stay as extracted, so the timer's figures hold while only
# masters change. Returns the count of steps and the nets left over the limit, each with its
# driver's master, or "port" or the block's master where no cell of this level drives it.
proc eco_drive_up {slew_limit steps dont_use} {
    set db [ord::get_db]
    set_max_transition $slew_limit [current_design]
    set drive_steps 0
    set slew_left {}
    # each pass takes every driver over the limit one step up, so the steps bound the passes
    for {set pass 0} {$pass <= [llength $steps]} {incr pass} {
        set drivers {}
        set undriven {}
        foreach net [eco_slew_nets] {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            # a slice drives many nets, and each is listed
            if {$driver eq ""} {
                dict set undriven [$net getName] port
            } else {
                dict lappend drivers $driver [$net getName]
            }
        }
        set slew_left {}
        dict for {net master} $undriven {
            lappend slew_left "$net ($master)"
        }
        set changed 0
        dict for {inst nets} $drivers {
            set stronger [eco_stronger_master [[$inst getMaster] getName] $steps $dont_use]
            if {$stronger eq ""} {
                foreach net $nets {
                    lappend slew_left "$net ([[$inst getMaster] getName])"
                }
                continue
            }
            $inst swapMaster [$db findMaster $stronger]
            incr changed
        }
        incr drive_steps $changed
        sta::delays_invalid
        if {!$changed} break
    }
    return [list $drive_steps $slew_left]
}

# Signal nets with a pin over the design's slew limit at any corner.
proc eco_slew_nets {} {
    utl::redirectStringBegin
    report_check_types -max_slew -violators -digits 1
    set report [utl::redirectStringEnd]
    set nets {}
    foreach {line name} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$} $report] {
        # a cell's name keeps its brackets escaped, a block's bus pin does not
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
        if {[llength $pin] == 0} {
            set pin [get_pins -quiet $name]
        }
        if {[llength $pin] == 0} {
            set port [get_ports -quiet $name]
            if {[llength $port] == 0} {
                error "slew report names $name, which is neither pin nor port"
            }
            set net [[sta::sta_to_db_port $port] getNet]
        } else {
            set net [[sta::sta_to_db_pin $pin] getNet]
        }
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
        dict set nets $net 1
    }
    return [dict keys $nets]
}

# A net whose driver's own edge is sharp but whose far loads are over sign-off's limit is slow in
# its wire, which no drive step mends: the loads over repair_limit move to a buffer of the master,
# fed from the net. The buffer stands at their centre, half way to a single far load, or at the
# driver's pin where a block drives the net and keeps the drive that its view gives. Nets over
# signoff_limit are split; returns the new cells and the nets cut and made, for the edit's
# legalization and routing.
proc eco_split_far_loads {signoff_limit repair_limit master} {
    set block [ord::get_db_block]
    set_max_transition $signoff_limit [current_design]
    set nets [eco_slew_nets]
    set_max_transition $repair_limit [current_design]
    set cells {}
    set touched {}
    foreach net $nets {
        set driver ""
        set far {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                continue
            }
            set pin [eco_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            if {[get_property $pin slew_max] > $repair_limit} {
                lappend far $iterm
            }
        }
        if {![llength $far]} continue
        set x 0
        set y 0
        foreach iterm $far {
            set box [[$iterm getInst] getBBox]
            incr x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set x [expr {$x / [llength $far]}]
        set y [expr {$y / [llength $far]}]
        if {$driver ne "" && [[[$driver getInst] getMaster] isBlock]} {
            set box [$driver getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        } elseif {$driver ne "" && [llength $far] == 1} {
            set box [[$driver getInst] getBBox]
            set x [expr {($x + ([$box xMin] + [$box xMax]) / 2) / 2}]
            set y [expr {($y + ([$box yMin] + [$box yMax]) / 2) / 2}]
        }
        # names stay apart from those of an earlier round
        set index [llength $cells]
        while {[$block findInst eco_fanout_$index] ne "NULL"} {
            incr index
        }
        set name eco_fanout_$index
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set new_net [odb::dbNet_create $block ${name}_net]
        foreach iterm $far {
            $iterm disconnect
            $iterm connect $new_net
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $new_net
        lappend cells $buffer
        lappend touched $net $new_net
    }
    sta::delays_invalid
    return [list $cells $touched]
}

# The stage stops where a pin is still over sign-off's slew limit once its repair is done, except
# on the nets given, which the repair has split and whose new wires are not yet routed.
proc eco_require_slew {signoff_limit repair_limit split_nets report_file} {
    set_max_transition $signoff_limit [current_design]
    set over {}
    foreach net [eco_slew_nets] {
        if {[lsearch -exact $split_nets $net] < 0} {
            lappend over [$net getName]
        }
    }
    set_max_transition $repair_limit [current_design]
    set channel [open $report_file w]
    puts $channel "nets over sign-off's slew limit of $signoff_limit ps after the repair: [llength $over]"
    foreach name $over {
        puts $channel "  $name"
    }
    close $channel
    if {[llength $over]} {
        error "[llength $over] nets over the slew limit of $signoff_limit ps after the ECO's repair: [lrange $over 0 9]"
    }
}

# Setup: the resizer sizes and swaps flavours. Its buffering stays off, since rebuffering stopped
# on a routed net (RSZ-0074, slice-eco-1) and buffer removal crashed in
# estimateSlewsAfterBufferRemoval, and cells whose slow and fast views differ in arcs are kept,
# since the timer crashes after such a swap.
proc eco_setup_sizing {keep_patterns margin dont_use} {
    set kept {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach pattern $keep_patterns {
            if {[string match $pattern [[$inst getMaster] getName]]} {
                lappend kept [string map {\\ {}} [$inst getName]]
                break
            }
        }
    }
    set_dont_use $dont_use
    set_dont_touch [get_cells $kept]
    repair_timing -setup -setup_margin $margin -skip_buffering -skip_buffer_removal -skip_gate_cloning \
        -skip_pin_swap
    unset_dont_touch [get_cells $kept]
}

# Instances whose master changed since the dictionary of masters was taken: the count, and
# those whose width changed.
proc eco_changed_masters {masters_before} {
    set db [ord::get_db]
    set swaps 0
    set resized {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $masters_before $inst]} continue
        set before [$db findMaster [dict get $masters_before $inst]]
        set after [$inst getMaster]
        if {$before eq $after} continue
        incr swaps
        if {[$before getWidth] != [$after getWidth]} {
            lappend resized $inst
        }
    }
    return [list $swaps $resized]
}

# Clock nets whose sinks see a slow edge, each with its worst slew.
proc eco_strayed_clock_nets {slew_limit} {
    set strayed {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set worst 0.0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set slew [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
            set worst [expr {max($worst, $slew)}]
        }
        if {$worst > $slew_limit} {
            lappend strayed [list $net $worst]
        }
    }
    return $strayed
}

# The timer's pin of an endpoint named in a report, or "" for a port. A register's name holds
# brackets of its own, while a macro's bus pin is found as named.
proc eco_pin {name} {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq ""} {
        set pin [get_pins -quiet $name]
    }
    return $pin
}

# A chain of count buffers of the master in front of the instance pin iterm, at its cell's centre
# or, with at_macro_pin, at a macro's pin. Adds them to the dictionary of eco_hold_buffers.
proc eco_insert_chain {result iterm count master at_macro_pin} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set net [$iterm getNet]
    set inst [$iterm getInst]
    if {$at_macro_pin && [[$inst getMaster] isBlock]} {
        set box [$iterm getBBox]
    } else {
        set box [$inst getBBox]
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    $iterm disconnect
    set upstream $net
    set name_index [dict get $result buffers]
    for {set index 0} {$index < $count} {incr index} {
        # names stay apart from those of an earlier pass of hold repair
        while {[$block findInst eco_hold_$name_index] ne "NULL"} {
            incr name_index
        }
        set buffer_name eco_hold_$name_index
        incr name_index
        set buffer [odb::dbInst_create $block [$db findMaster $master] $buffer_name]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $upstream
        set upstream [odb::dbNet_create $block ${buffer_name}_net]
        [$buffer findITerm Y] connect $upstream
        dict lappend result cells $buffer
        dict lappend result nets $upstream
        dict incr result buffers
    }
    $iterm connect $upstream
    dict lappend result nets $net
    return $result
}

# Hold: delay buffers in front of each endpoint under the margin, as many as its miss calls for
# and its setup slack at the slow corner leaves room for. Registers on a clock net in
# skip_clock_nets are left, since a net that is routed again clocks them earlier once its
# edge is sharp, and buffers sized for today's late clock then cost setup (slice-eco-4).
# With at_macro_pin, buffers in front of a macro's pin stand at the pin rather than at its centre.
# window_buffer, {master fast_delay slow_delay}, serves an endpoint whose setup slack leaves no
# room for the buffers it needs: a faster flavour gives more delay at the fast corner for each
# picosecond it costs at the slow one.
# Returns a dictionary: buffers, cells, nets (new and cut), skipped (one line each).
proc eco_hold_buffers {margin buffer_master buffer_delay buffer_delay_slow skip_clock_nets {at_macro_pin 0} {window_buffer {}}} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set result [dict create buffers 0 cells {} nets {} skipped {}]
    utl::redirectStringBegin
    report_checks -path_delay min -slack_max $margin -group_path_count 5000 -endpoint_path_count 1 \
        -format end -digits 2
    set report [utl::redirectStringEnd]
    foreach {line name slack} [regexp -all -inline -line {^(\S+)(?: \(\S+\))?\s+\S+\s+\S+\s+(-?[0-9.]+) \((?:VIOLATED|MET)\)$} $report] {
        set pin [eco_pin $name]
        if {$pin eq ""} {
            dict lappend result skipped "$name (a port)"
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        set clock_pin [[$iterm getInst] findITerm CLK]
        if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL" && [dict exists $skip_clock_nets [[$clock_pin getNet] getName]]} {
            dict lappend result skipped [format "%s (hold %.1f ps, clock net routed again)" $name $slack]
            continue
        }
        set miss [expr {$margin - $slack}]
        set count [expr {int(ceil($miss / $buffer_delay))}]
        set setup [get_property $pin slack_max]
        # as many as the setup slack leaves room for, and the endpoint is listed if that is fewer
        set master $buffer_master
        if {$setup < $count * $buffer_delay_slow} {
            if {[llength $window_buffer]} {
                lassign $window_buffer master fast slow
                set count [expr {min(int(ceil($miss / $fast)), max(0, int(floor($setup / $slow))))}]
            } else {
                set count [expr {max(0, int(floor($setup / $buffer_delay_slow)))}]
            }
            dict lappend result skipped [format "%s (hold %.1f ps, setup %.1f ps, %d of %s)" $name $slack $setup $count $master]
            if {!$count} continue
        }
        set result [eco_insert_chain $result $iterm $count $master $at_macro_pin]
    }
    return $result
}

# A new connection marks each strayed clock net for the incremental global route. The clock
# port's own net has no driving cell, so one of its loads is connected again.
proc eco_mark_for_reroute {nets} {
    foreach net $nets {
        set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
        if {$driver eq ""} {
            set driver [lindex [$net getITerms] 0]
        }
        $driver disconnect
        $driver connect $net
    }
}

# New and resized cells are legalized with every other cell held in place, and every net on a
# cell that moved or changed width, and every net named, loses its wires. The caller ends the
# incremental global route after this.
proc eco_legalise_and_unroute {movable resized nets} {
    set block [ord::get_db_block]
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

    set touched $nets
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
}

# The ECO's report of what it changed and what it left.
proc eco_write_changes {file slew_limit drive_steps slew_left swaps resized hold strayed} {
    set channel [open $file w]
    puts $channel "drive steps for slew over $slew_limit ps: $drive_steps"
    puts $channel "nets left over $slew_limit ps at the strongest drive: [llength $slew_left]"
    foreach line $slew_left {
        puts $channel "  $line"
    }
    puts $channel "cells sized or swapped: $swaps, [llength $resized] of them to another width"
    puts $channel "hold buffers: [dict get $hold buffers]"
    puts $channel "hold endpoints left, no setup room or a clock net routed again: [llength [dict get $hold skipped]]"
    foreach line [dict get $hold skipped] {
        puts $channel "  $line"
    }
    puts $channel "clock nets routed again: [llength $strayed]"
    foreach entry $strayed {
        puts $channel [format "  %s, %.1f ps of slew" [[lindex $entry 0] getName] [lindex $entry 1]]
    }
    close $channel
}

# Legalises and unroutes what the edits touched and ends the incremental global route, or
# leaves the routing as it is when nothing changed, and writes 1 or 0 to reroute_file for the
# detailed routing session.
proc eco_finish {hold resized strayed congestion_file reroute_file} {
    set movable [concat [dict get $hold cells] $resized]
    if {[llength $movable] || [llength $strayed]} {
        eco_legalise_and_unroute $movable $resized [concat [dict get $hold nets] [lmap entry $strayed {lindex $entry 0}]]
        global_connect
        global_route -end_incremental -congestion_report_file $congestion_file
        set reroute 1
    } else {
        set reroute 0
    }
    set channel [open $reroute_file w]
    puts $channel $reroute
    close $channel
}

# The extracted parasitics at both corners, the routing layers, and the incremental global
# route opened. Returns each instance's master before the edits.
proc eco_begin {spef signal_layers clock_layers adjustments} {
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
    set_routing_layers -signal $signal_layers -clock $clock_layers
    foreach {layer adjustment} $adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -start_incremental
    set masters_before {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters_before $inst [[$inst getMaster] getName]
    }
    return $masters_before
}

# Clock nets whose sinks see an edge slower than slew_limit are mended before anything is measured
# on the clock: the driver goes one drive step up where it is a buffer or an inverter that can,
# and the net is routed again otherwise (a port's net, a clock gate's output), once: a net named
# in rerouted, routed again in an earlier round, is left. Returns the nets found, each with its
# worst slew and the mend, the cells resized to another width, for eco_finish, and the nets to
# route again, which are marked here.
proc eco_clock_slew_edit {slew_limit steps dont_use rerouted} {
    set db [ord::get_db]
    set found {}
    set resized {}
    set reroute {}
    foreach entry [eco_strayed_clock_nets $slew_limit] {
        lassign $entry net slew
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        set stronger ""
        if {$driver ne "" && [regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
            set stronger [eco_stronger_master [[$driver getMaster] getName] $steps $dont_use]
        }
        if {$stronger ne ""} {
            set before [$driver getMaster]
            $driver swapMaster [$db findMaster $stronger]
            if {[$before getWidth] != [[$driver getMaster] getWidth]} {
                lappend resized $driver
            }
            lappend found [list $net $slew "[$before getName] to $stronger"]
        } elseif {[$net getName] in $rerouted} {
            lappend found [list $net $slew "left, routed again in an earlier round"]
        } else {
            lappend reroute [list $net $slew]
            lappend found [list $net $slew reroute]
        }
    }
    eco_mark_for_reroute [lmap entry $reroute {lindex $entry 0}]
    sta::delays_invalid
    return [list $found $resized $reroute]
}

# The clock as the database holds it, one line per clock net (typed CLOCK, or reaching a pin that
# the cell's view marks as a clock pin): its name, its pins with their cells' masters and places,
# and a checksum of its routed wire. Two databases whose lines agree have the same clock nets,
# drivers, loads and wires.
proc eco_clock_signature {} {
    set lines {}
    foreach net [[ord::get_db_block] getNets] {
        set clock [expr {[$net getSigType] eq "CLOCK"}]
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
                set clock 1
            }
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
        }
        if {!$clock} continue
        foreach bterm [$net getBTerms] {
            lappend pins "port [$bterm getName]"
        }
        set wire [$net getWire]
        set shape "no wire"
        if {$wire ne "NULL"} {
            set data {}
            set count [$wire length]
            for {set index 0} {$index < $count} {incr index} {
                lappend data [$wire getOpcode $index] [$wire getData $index]
            }
            set shape "wire $count [zlib crc32 $data]"
        }
        set pins [lsort $pins]
        lappend lines "[$net getName] pins [llength $pins] [zlib crc32 [join $pins \n]] $shape"
    }
    return [lsort $lines]
}

proc eco_write_clock_signature {file} {
    set channel [open $file w]
    puts $channel [join [eco_clock_signature] \n]
    close $channel
}

# The clock nets whose line differs between a written signature and the loaded database, or that
# only one of them holds.
proc eco_clock_changes {file} {
    set channel [open $file]
    set before [split [string trim [read $channel]] \n]
    close $channel
    set now [eco_clock_signature]
    set names {}
    foreach line $before {
        dict set names [lindex $line 0] [list $line ""]
    }
    foreach line $now {
        set name [lindex $line 0]
        if {[dict exists $names $name]} {
            dict set names $name [list [lindex [dict get $names $name] 0] $line]
        } else {
            dict set names $name [list "" $line]
        }
    }
    set changed {}
    dict for {name pair} $names {
        if {[lindex $pair 0] ne [lindex $pair 1]} {
            lappend changed $name
        }
    }
    return [list [llength $before] [llength $now] $changed]
}

# Hold repair's report: its buffers, the endpoints it left or served apart, and the clock nets over
# the clock slew limit that the clock's slew repair left.
proc eco_write_hold {file pass hold left slew_limit} {
    set channel [open $file w]
    puts $channel "pass $pass: hold buffers: [dict get $hold buffers]"
    puts $channel "hold endpoints left or served apart: [llength [dict get $hold skipped]]"
    foreach line [dict get $hold skipped] {
        puts $channel "  $line"
    }
    puts $channel "clock nets over $slew_limit ps, left by the clock's slew repair: [llength $left]"
    foreach entry $left {
        puts $channel [format "  %s, %.1f ps" [[lindex $entry 0] getName] [lindex $entry 1]]
    }
    close $channel
}
