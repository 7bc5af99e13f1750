source flow/common/asap7.tcl
source flow/common/openroad.tcl
source flow/top/settings.tcl
# the routed slice's own views, as the top's final timing and sign-off read it
set slice_views_dir $final_slice_views_dir
source flow/top/views.tcl
source flow/slice/reports.tcl
source flow/common/names.tcl
source flow/common/eco.tcl
source flow/top/eco_load.tcl

# the routed top after the clock trim (flow/top/clock_trim.tcl)
load_routed_top constraints/macsec_top_flow.sdc trim
set block [ord::get_db_block]
set masters_before [eco_begin $build_dir/trim.spef $min_routing_layer-$max_routing_layer $route_clock_layers $route_layer_adjustments]

set reports $build_dir/reports
write_report $reports/eco_before.rpt {
    report_corners {slow fast}
    report_checks -path_delay min -corner fast -group_path_count 20 -format end
    report_checks -path_delay max -corner slow -group_path_count 20 -format end
}

# The tree's buffers and inverters keep their masters, as in the route stage's repair, since
# the slices' balance against the top's registers rests on them.
set clock_cells {}
foreach net [sta::find_all_clk_nets] {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
            lappend clock_cells [string map {\\ {}} [[$iterm getInst] getName]]
        }
    }
}
lassign [eco_drive_up $eco_slew_limit $eco_drive_steps $dont_use] drive_steps slew_left

# A net still over the slew limit at the strongest drive is a long wire to one load, and a
# buffer half way along it halves the wire behind each driver. The first ECO'd top left 348 ps
# at pnrsp_pn[2]'s D pin behind a BUFx16f over 35.7 fF (sign-off's limit is 320 ps). A slice's
# output pin keeps the drive that its view gives, so a net that a slice drives gets its buffer
# at the slice's pin, where the slice's driver sees only the stub to it: in top-t4 slice 5's
# cfgup_data[167] reached a cell 75 um away at 322.1 ps.
set split_cells {}
set split_nets {}
foreach entry $slew_left {
    # the entry is "name (master)", and a name keeps its escaped brackets as the database spells it
    if {![regexp {^(\S+) \(} $entry -> name]} {
        error "unread entry of the drive-up: $entry"
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "the drive-up names $name, which is no net"
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            lappend loads $iterm
        }
    }
    if {$driver eq "" || [llength $loads] != 1} continue
    set from [$driver getBBox]
    set to [[lindex $loads 0] getBBox]
    if {[[[$driver getInst] getMaster] isBlock]} {
        set x [expr {([$from xMin] + [$from xMax]) / 2}]
        set y [expr {([$from yMin] + [$from yMax]) / 2}]
    } else {
        set x [expr {([$from xMin] + [$from xMax] + [$to xMin] + [$to xMax]) / 4}]
        set y [expr {([$from yMin] + [$from yMax] + [$to yMin] + [$to yMax]) / 4}]
    }
    set name eco_split_[llength $split_cells]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $eco_split_buffer] $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set load [lindex $loads 0]
    $load disconnect
    [$buffer findITerm A] connect $net
    set new_net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm Y] connect $new_net
    $load connect $new_net
    lappend split_cells $buffer
    lappend split_nets $net $new_net
}
sta::delays_invalid
set split_from {}
foreach {net new_net} $split_nets {
    lappend split_from $net
}
eco_require_slew $eco_signoff_slew_limit $eco_slew_limit $split_from $reports/eco_slew.rpt
set_dont_touch [get_cells $clock_cells]
eco_setup_sizing $eco_setup_keep $eco_setup_margin $dont_use
unset_dont_touch [get_cells $clock_cells]
lassign [eco_changed_masters $masters_before] swaps resized

# Clock nets whose sinks see a slow edge are routed again, and their registers get no hold
# buffers in this round.
set strayed [eco_strayed_clock_nets $eco_clock_slew_limit]
set strayed_names {}
foreach entry $strayed {
    dict set strayed_names [[lindex $entry 0] getName] 1
}

# Buffers in front of a slice's pin stand at the pin, on the slice's edge.
set hold [eco_hold_buffers $eco_hold_margin $eco_hold_buffer $eco_hold_buffer_delay $eco_hold_buffer_delay_slow \
    $strayed_names 1 $eco_hold_window_buffer]
# the TAP's endpoints that sign-off's tck modes time apart, listed by eco_tap.tcl
set channel [open $build_dir/eco_tap.txt]
foreach line [split [string trim [read $channel]] \n] {
    if {$line eq ""} continue
    lassign $line name count
    set pin [eco_pin $name]
    if {$pin eq ""} {
        error "eco_tap.txt names $name, which is no pin"
    }
    set hold [eco_insert_chain $hold [sta::sta_to_db_pin $pin] $count $eco_hold_buffer 1]
    dict lappend hold skipped "$name ($count buffers for sign-off's tck modes)"
}
close $channel
eco_mark_for_reroute [lmap entry $strayed {lindex $entry 0}]

dict set hold cells [concat [dict get $hold cells] $split_cells]
dict set hold nets [concat [dict get $hold nets] $split_nets]
eco_write_changes $reports/eco_changes.rpt $eco_slew_limit $drive_steps $slew_left $swaps $resized $hold $strayed
set channel [open $reports/eco_changes.rpt a]
puts $channel "long nets split at the strongest drive: [llength $split_cells]"
close $channel
eco_finish $hold $resized $strayed $reports/eco_congestion.rpt $build_dir/eco_reroute.txt

check_supplies 0
write_db $build_dir/eco_edit.odb
