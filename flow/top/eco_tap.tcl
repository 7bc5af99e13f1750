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
# In capture mode the TAP's registers run on clk, where a path of one core period can share its
# last gates with a tck-mode hold path (top-t4: nine buffers at dr_shift[31]'s D pin for tdi's
# hold left tap_state[7] to dr_shift[31] 4.9 ps short of setup). So this session lists, for each
# endpoint, the input pins along its worst hold path that keep their setup at slow in func mode
# with the buffers in place, and a second session (FLOW_ECO_TAP_MODE=capture) puts the buffers at
# the first of them, from the start of the path, that keeps its setup in capture mode too. A pin
# near the start serves every endpoint that the path fans out to, as tdi's and tms's loads do.
# Where no pin keeps capture setup at the slow buffer delay, which is a bound, the buffers go
# where that setup is largest and the report lists the endpoint for sign-off to judge.
proc tap_path_pins {pin} {
    utl::redirectStringBegin
    report_checks -path_delay min -to $pin -fields {input_pins} -digits 2
    set path [utl::redirectStringEnd]
    set pins {}
    set first 1
    foreach line [split $path \n] {
        if {[string match "*data arrival time*" $line]} break
        if {![regexp {[\^v] (\S+) \(([^)]+)\)\s*$} $line -> name cell]} continue
        if {$first} {
            set first 0
            continue
        }
        set found [eco_pin $name]
        if {$found ne "" && [get_property $found direction] eq "input"} {
            lappend pins $name
        }
    }
    return $pins
}

if {[info exists ::env(FLOW_ECO_TAP_MODE)] && $::env(FLOW_ECO_TAP_MODE) eq "capture"} {
    load_routed_top constraints/macsec_top_capture.sdc trim
    foreach corner {slow fast} {
        read_spef -corner $corner $build_dir/trim.spef
    }
    set channel [open $build_dir/eco_tap_paths.txt]
    set entries [split [string trim [read $channel]] \n]
    close $channel
    set places {}
    set report [open $build_dir/reports/eco_tap.rpt a]
    puts $report "places in capture mode, setup at slow against $eco_hold_buffer_delay_slow ps a buffer:"
    foreach line $entries {
        if {$line eq ""} continue
        set pins [lassign $line endpoint count]
        set place ""
        set best ""
        set best_setup ""
        foreach name $pins {
            set pin [eco_pin $name]
            if {$pin eq ""} {
                error "eco_tap_paths.txt names $name, which is no pin"
            }
            set setup [get_property $pin slack_max]
            if {$setup >= $count * $eco_hold_buffer_delay_slow} {
                set place $name
                break
            }
            if {$best eq "" || $setup > $best_setup} {
                set best $name
                set best_setup $setup
            }
        }
        if {$place eq ""} {
            if {$best eq ""} {
                puts $report "  $endpoint: no pin on its path keeps setup in func mode, left"
                continue
            }
            puts $report [format "  %s: %d buffers at %s, over its setup of %.1f ps at %d ps a buffer" \
                $endpoint $count $best $best_setup $eco_hold_buffer_delay_slow]
            set place $best
        } else {
            puts $report "  $endpoint: $count buffers at $place"
        }
        if {$count > 0 && (![dict exists $places $place] || [dict get $places $place] < $count)} {
            dict set places $place $count
        }
    }
    close $report
    set channel [open $build_dir/eco_tap.txt w]
    dict for {name count} $places {
        puts $channel "$name $count"
    }
    close $channel
} else {
    load_routed_top constraints/macsec_top_func.sdc trim
    foreach corner {slow fast} {
        read_spef -corner $corner $build_dir/trim.spef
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

    set channel [open $build_dir/eco_tap_paths.txt w]
    set report [open $build_dir/reports/eco_tap.rpt w]
    puts $report "endpoints outside clk under $eco_hold_margin ps of hold in func mode: [dict size $needed]"
    dict for {name count} $needed {
        set pin [eco_pin $name]
        if {$pin eq ""} {
            puts $report "  $name: a port, left"
            continue
        }
        set pins {}
        foreach candidate [tap_path_pins $pin] {
            if {[get_property [eco_pin $candidate] slack_max] >= $count * $eco_hold_buffer_delay_slow} {
                lappend pins $candidate
            }
        }
        puts $report [format "  %s: %d buffers, %d pins on its path keep setup" $name $count [llength $pins]]
        puts $channel [concat [list $name $count] $pins]
    }
    close $channel
    close $report
}
