source flow/common/asap7.tcl
source flow/common/openroad.tcl
source flow/top/settings.tcl
set slice_views_dir $final_slice_views_dir
source flow/top/views.tcl
source flow/common/names.tcl
source flow/common/eco.tcl
source flow/top/eco_load.tcl

# The flow's constraints leave test_mode free and count tms and tdi from tck's own registers.
# Sign-off's tck modes (func, bist and tap) count them from the falling edge of the generated TAP
# clock at its register nearest the mean, about 290 ps before the TAP's rising-edge data
# registers at slow, and the first ECO'd top missed hold there by up to 66.7 ps on 9 endpoints.
# This session reads the top in func mode, whose TAP constraints bist and tap share, and writes
# the endpoints outside the core clock's group that lie under the ECO's hold margin, with the
# buffers each needs at its worst corner, for the ECO session to insert. It changes nothing.
#
# In capture mode the TAP's registers run on clk, and buffers at a register's D pin lie on paths of
# one core period. A second session (FLOW_ECO_TAP_MODE=capture) reads the list in capture mode,
# takes each count down to what its setup slack there holds at the slow buffer delay, and lists
# what it took off.
if {[info exists ::env(FLOW_ECO_TAP_MODE)] && $::env(FLOW_ECO_TAP_MODE) eq "capture"} {
    load_routed_top constraints/macsec_top_capture.sdc
    foreach corner {slow fast} {
        read_spef -corner $corner $build_dir/route.spef
    }
    set channel [open $build_dir/eco_tap.txt]
    set entries [split [string trim [read $channel]] \n]
    close $channel
    set kept {}
    set report [open $build_dir/reports/eco_tap.rpt a]
    puts $report "capture mode, setup at slow against $eco_hold_buffer_delay_slow ps a buffer:"
    foreach line $entries {
        if {$line eq ""} continue
        lassign $line name count
        set pin [eco_pin $name]
        if {$pin eq ""} {
            error "eco_tap.txt names $name, which is no pin"
        }
        set setup [get_property $pin slack_max]
        set room [expr {max(0, int(floor($setup / $eco_hold_buffer_delay_slow)))}]
        if {$room < $count} {
            puts $report [format "  %s: setup %.1f ps in capture mode, %d of %d buffers" $name $setup $room $count]
            set count $room
        }
        if {$count > 0} {
            lappend kept "$name $count"
        }
    }
    close $report
    set channel [open $build_dir/eco_tap.txt w]
    puts $channel [join $kept \n]
    close $channel
} else {
    load_routed_top constraints/macsec_top_func.sdc
    foreach corner {slow fast} {
        read_spef -corner $corner $build_dir/route.spef
    }

    set delays [dict create slow $eco_hold_buffer_delay_slow fast $eco_hold_buffer_delay]
    set needed {}
    foreach corner {slow fast} {
        utl::redirectStringBegin
        report_checks -corner $corner -path_delay min -slack_max $eco_hold_margin -group_path_count 1000 \
            -endpoint_path_count 1 -format end -digits 2
        set report [utl::redirectStringEnd]
        set group ""
        foreach line [split $report \n] {
            if {[regexp {^min_delay/hold group (\S+)} $line -> group]} continue
            if {$group eq "clk"} continue
            if {![regexp {^(\S+)(?: \(\S+\))?\s+\S+\s+\S+\s+(-?[0-9.]+) \((?:VIOLATED|MET)\)$} $line -> name slack]} continue
            set count [expr {int(ceil(($eco_hold_margin - $slack) / [dict get $delays $corner]))}]
            if {![dict exists $needed $name] || [dict get $needed $name] < $count} {
                dict set needed $name $count
            }
        }
    }

    # A path from tms or tdi gets its buffers in front of the port's one load, where they delay
    # only the port's paths, which the capture mode bounds by a TCK period. At a register's D pin
    # they would also sit on the capture mode's paths of one core period: in top-t4 the nine
    # that tdi's path into dr_shift[31] took there left tap_state[7] to dr_shift[31] 4.9 ps
    # short of setup at slow.
    set places {}
    dict for {name count} $needed {
        set pin [eco_pin $name]
        if {$pin eq ""} {
            dict set places $name [list $count "a port"]
            continue
        }
        utl::redirectStringBegin
        report_checks -path_delay min -to $pin -format short
        set path [utl::redirectStringEnd]
        if {[regexp {Startpoint: (\S+) \(input port} $path -> port]} {
            set loads [get_pins -quiet -of_objects [get_nets -quiet $port] -filter "direction == input"]
            if {[llength $loads] == 1} {
                set load [get_full_name $loads]
                if {![dict exists $places $load] || [lindex [dict get $places $load] 0] < $count} {
                    dict set places $load [list $count "$port's load"]
                }
                continue
            }
        }
        dict set places $name [list $count "endpoint"]
    }

    # Each place keeps its setup at slow with the buffers in place, or it is left and listed.
    set channel [open $build_dir/eco_tap.txt w]
    set report [open $build_dir/reports/eco_tap.rpt w]
    puts $report "endpoints outside clk under $eco_hold_margin ps of hold in func mode: [dict size $needed]"
    dict for {name count} $needed {
        puts $report "  $name: $count buffers"
    }
    puts $report "places of the buffers: [dict size $places]"
    dict for {name entry} $places {
        lassign $entry count kind
        set pin [eco_pin $name]
        if {$pin eq ""} {
            puts $report "  $name: $kind, left"
            continue
        }
        set setup [get_property $pin slack_max]
        if {$setup < $count * $eco_hold_buffer_delay_slow} {
            puts $report [format "  %s (%s): %d buffers, setup %.1f ps, left" $name $kind $count $setup]
            continue
        }
        puts $report [format "  %s (%s): %d buffers, setup %.1f ps" $name $kind $count $setup]
        puts $channel "$name $count"
    }
    close $channel
    close $report
}
