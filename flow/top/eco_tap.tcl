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

# Each endpoint keeps its setup at slow with the buffers in place, or it is left and listed.
set channel [open $build_dir/eco_tap.txt w]
set report [open $build_dir/reports/eco_tap.rpt w]
puts $report "endpoints outside clk under $eco_hold_margin ps of hold in func mode: [dict size $needed]"
dict for {name count} $needed {
    set pin [eco_pin $name]
    if {$pin eq ""} {
        puts $report "  $name: a port, left"
        continue
    }
    set setup [get_property $pin slack_max]
    if {$setup < $count * $eco_hold_buffer_delay_slow} {
        puts $report [format "  %s: %d buffers, setup %.1f ps, left" $name $count $setup]
        continue
    }
    puts $report [format "  %s: %d buffers, setup %.1f ps" $name $count $setup]
    puts $channel "$name $count"
}
close $channel
close $report
