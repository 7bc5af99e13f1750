# The top's worst register-to-register setup slack in one mode at the slow corner, on the routed
# top with the slices' final views and the top's extracted parasitics. Paths from or to a port
# or a lockup latch are left out, since the latches' borrowing gives those 0.0 ps by design.
# A slice counts as a register, since its view times its pins from its own registers.
# Environment: FLOW_MODE, FLOW_CORNER (slow unless given), TOP_BUILD (build/macsec_top).
source flow/common/asap7.tcl
source flow/common/openroad.tcl
source flow/top/settings.tcl
set slice_views_dir $final_slice_views_dir
source flow/top/views.tcl
set mode $::env(FLOW_MODE)
set corner [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "slow"}]
set top_build [expr {[info exists ::env(TOP_BUILD)] ? $::env(TOP_BUILD) : "build/macsec_top"}]
foreach file [list $top_build/final.odb $top_build/final_$corner.spef $slice_views_dir/${slice_master}_$corner.lib \
                  constraints/macsec_top_$mode.sdc] {
    if {![file exists $file]} {
        error "report_reg2reg: $file is missing"
    }
}
read_db $top_build/final.odb
source $platform_dir/liberty_suppressions.tcl
foreach lib [cell_libs $corner $vts] {
    read_liberty $lib
}
read_liberty $slice_views_dir/${slice_master}_$corner.lib
set ::clock_tree_built 1
read_constraints constraints/macsec_top_$mode.sdc
read_spef $top_build/final_$corner.spef

proc kind {pin} {
    if {[get_property $pin is_port]} {
        return port
    }
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match DLL* $cell] || [string match DHL* $cell]} {
        return latch
    }
    if {$cell eq $::slice_master} {
        return slice
    }
    return register
}

set rows {}
foreach path [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set start [kind [get_property $path startpoint]]
    set end [kind [get_property $path endpoint]]
    if {$start in {port latch} || $end in {port latch}} continue
    lappend rows [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
                      [get_full_name [get_property $path endpoint]] $start $end]
}
if {![llength $rows]} {
    error "report_reg2reg: no register-to-register path in $mode at $corner"
}
# the worst path of every group, latches and ports included, as sign-off's slack counts it
set worst ""
foreach path [find_timing_paths -path_delay max] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
        set worst $path
    }
}
puts [format "REG2REG %-8s %-5s worst %7.1f ps of %d endpoints; every path %7.1f ps at %s" $mode $corner \
          [lindex [lsort -real -index 0 $rows] 0 0] [llength $rows] [get_property $worst slack] \
          [get_full_name [get_property $worst endpoint]]]
foreach row [lrange [lsort -real -index 0 $rows] 0 2] {
    lassign $row slack from to start end
    puts [format "REG2REG   %7.1f  %s -> %s (%s to %s)" $slack $from $to $start $end]
}
