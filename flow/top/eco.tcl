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

# The ECO's first session, setup repair on the routed top (eco.odb, a copy of route.odb, with
# its extraction). The clock trim and hold repair come after it, in flow/common/eco.sh's order.
load_routed_top constraints/macsec_top_flow.sdc eco
set block [ord::get_db_block]
set masters_before [eco_begin $build_dir/eco.spef $min_routing_layer-$max_routing_layer $route_clock_layers $route_layer_adjustments]

set reports $build_dir/reports
write_report $reports/eco_before.rpt {
    report_corners {slow fast}
    report_checks -path_delay min -corner fast -group_path_count 20 -format end
    report_checks -path_delay max -corner slow -group_path_count 20 -format end
}

# The tree's buffers and inverters keep their masters in setup repair, as in the route stage's
# repair; only the clock's own slew repair (flow/common/eco_clock.tcl), ahead of the trim,
# changes them.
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

set hold [dict create buffers 0 cells $split_cells nets $split_nets skipped {}]
eco_write_changes $reports/eco_changes.rpt $eco_slew_limit $drive_steps $slew_left $swaps $resized $hold {}
set channel [open $reports/eco_changes.rpt a]
puts $channel "long nets split at the strongest drive: [llength $split_cells]"
close $channel
eco_finish $hold $resized {} $reports/eco_congestion.rpt $build_dir/eco_reroute.txt

check_supplies 0
write_db $build_dir/eco_edit.odb
