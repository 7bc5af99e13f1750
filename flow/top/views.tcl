# FLOW_SLICE_VIEWS names a stand-in abstract of the same outline while the slice is not placed
if {[info exists ::env(FLOW_SLICE_VIEWS)]} {
    set slice_views_dir $::env(FLOW_SLICE_VIEWS)
}
set slice_lef $slice_views_dir/$slice_master.lef

# the slice with an ideal clock, for the stages before the top's tree
proc read_views {corner} {
    global vts slice_views_dir slice_master
    foreach lib [cell_libs $corner $vts] {
        read_liberty $lib
    }
    read_liberty $slice_views_dir/${slice_master}_${corner}_ideal.lib
}

# The slices' registers are clocked at their pin's arrival plus the insertion delay of their view,
# the mean of its shortest and longest clock tree path.
proc slice_insertion {corner} {
    global slice_views_dir slice_master
    set channel [open $slice_views_dir/${slice_master}_$corner.lib]
    set text [read $channel]
    close $channel
    set times {}
    foreach kind {min max} {
        if {![regexp "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(scalar\\) \\x7b\\s*values\\(\"(\[0-9.\]+)\"\\)" $text -> time]} {
            error "${slice_master}_$corner.lib has no ${kind}_clock_tree_path arc, so its tree is not built"
        }
        lappend times $time
    }
    return [expr {([lindex $times 0] + [lindex $times 1]) / 2}]
}

# The routed slice's mean register latency after its clock pin, where its views were written
# with it (flow/top/abstract.tcl, routed slice only), or "" where they were not.
proc slice_latency {corner} {
    global slice_views_dir slice_master
    set file $slice_views_dir/${slice_master}_$corner.latency
    if {![file exists $file]} {
        return ""
    }
    set channel [open $file]
    set words [string trim [read $channel]]
    close $channel
    if {[llength $words] != 2 || ![string is double -strict [lindex $words 0]]} {
        error "$file: unread line '$words'"
    }
    return [lindex $words 0]
}

proc register_latency {clock corner} {
    set times {}
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
        lappend times [expr {[dict get $corners $corner] * 1e12}]
    }
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# arrival of clk at each slice's clock pin, in ps
proc slice_pin_arrivals {corner} {
    global slice_master
    sta::worst_slack_cmd max
    set slices [get_cells -filter "ref_name == $slice_master"]
    set arrivals {}
    foreach inst $slices {
        set pin [get_pins [get_full_name $inst]/clk]
        dict for {clock corner_times} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
            if {$clock eq "clk"} {
                lappend arrivals [expr {[dict get $corner_times $corner] * 1e12}]
            }
        }
    }
    if {[llength $arrivals] != [llength $slices]} {
        error "[llength $arrivals] of [llength $slices] slice clock pins have an arrival of clk at the $corner corner"
    }
    return $arrivals
}

# mean arrival at the slices' registers against that at the top's own
proc report_slice_clock {file corners} {
    set channel [open $file a]
    puts $channel "slices  corner   pin min   pin max   insertion   registers mean   top registers mean   offset (ps)"
    set kind "the view's insertion delay (middle of its shortest and longest tree path)"
    foreach corner $corners {
        set arrivals [slice_pin_arrivals $corner]
        set insertion [slice_latency $corner]
        if {$insertion eq ""} {
            set insertion [slice_insertion $corner]
        } else {
            set kind "the routed slice's mean register latency"
        }
        set slice_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] + $insertion}]
        set top_mean [register_latency clk $corner]
        puts $channel [format "        %-8s %7.1f %9.1f %11.1f %16.1f %20.1f %9.1f" $corner [tcl::mathfunc::min {*}$arrivals] \
            [tcl::mathfunc::max {*}$arrivals] $insertion $slice_mean $top_mean [expr {$slice_mean - $top_mean}]]
    }
    puts $channel "insertion: $kind"
    close $channel
}
