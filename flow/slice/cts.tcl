source flow/common/asap7.tcl
source flow/common/openroad.tcl
source flow/slice/settings.tcl
source flow/slice/reports.tcl

read_db $build_dir/scan.odb
set block [ord::get_db_block]

# slow and fast corners, both seen by repair
source $platform_dir/liberty_suppressions.tcl
define_corners slow fast
foreach corner {slow fast} {
    foreach lib [concat [cell_libs $corner $vts] [memory_libs]] {
        read_liberty -corner $corner $lib
    }
}
read_constraints constraints/macsec_slice_flow.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $cts_wire_layer
set_dont_use $dont_use
set_routing_layers -signal $place_signal_layers -clock $place_clock_layers

# The builder would give the memories a macro tree of their own, clocked well apart from
# the registers that talk to them. Their clock pins are taken off the net here and hung
# on the register tree once it stands.
set root [$block findNet clk]
set memory_pins {}
foreach iterm [$root getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend memory_pins $iterm
    }
}
set root_registers {}
foreach iterm [$root getITerms] {
    set inst [$iterm getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend root_registers $inst
    }
}
foreach iterm $memory_pins {
    $iterm disconnect
}

# No non-default rule: the builder gave the root of every gated branch double spacing, 258 nets
# across the reorder buffer's register array, where most of the router's violations lay. Without
# them the first iteration of detailed routing left 13,673 violations in 54 CPU minutes, against
# 21,888 in 230 (slice-route-5).
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -repair_clock_nets -dont_use_dummy_load -apply_ndr none

# Each memory gets a buffer of the leaf's size, hung the set number of buffers above its
# nearest ungated register. Its own pins load that buffer more than a leaf's registers do,
# so from one level higher the memory is clocked a little before its registers.
proc clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

set memory_buffers 0
foreach inst [lsort -unique [lmap iterm $memory_pins {$iterm getInst}]] {
    set pins [lmap iterm $memory_pins {expr {[$iterm getInst] eq $inst ? $iterm : [continue]}}]
    set pin_box [[lindex $pins 0] getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set nearest ""
    foreach register $root_registers {
        lassign [$register getLocation] rx ry
        set distance [expr {abs($rx - $x) + abs($ry - $y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $register
            set best $distance
        }
    }
    set feed [[$nearest findITerm CLK] getNet]
    for {set level 0} {$level < $cts_memory_levels} {incr level} {
        set driver [clock_driver $feed]
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            error "[$nearest getName] has no clock buffer $cts_memory_levels levels up"
        }
        if {$level == 0} {
            set leaf $driver
        }
        set feed [[$driver findITerm A] getNet]
    }
    set buffer [odb::dbInst_create $block [$leaf getMaster] memory_clock_buffer_$memory_buffers]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $feed
    set net [odb::dbNet_create $block memory_clock_$memory_buffers]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach iterm $pins {
        $iterm connect $net
    }
    incr memory_buffers
}
global_connect

detailed_placement

# Port budgets count from the mean arrival of the built tree, so the constraints are read
# again once the wires are estimated, or the reference register is picked from bare pins.
estimate_parasitics -placement
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints constraints/macsec_slice_flow.sdc

# The builder balances the gated branches only coarsely: behind some gates every register led
# the latest by up to 24 ps, for 64 ps of skew among the flops at the slow corner. Each such
# gate gets delay buffers at its clock input until its registers are within the skew target.
proc gate_sinks {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            lappend pins {*}[gate_sinks [[$inst findITerm Y] getNet]]
        } else {
            lappend pins [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
    return $pins
}

set dbu [$block getDbUnitsPerMicron]
set balance_buffers 0
for {set pass 0} {$pass < 3} {incr pass} {
    set arrivals {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            dict set arrivals [$inst getName]/CLK [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
        }
    }
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    set delayed 0
    foreach gate [$block getInsts] {
        if {![string match ICG* [[$gate getMaster] getName]]} continue
        set times {}
        foreach pin [gate_sinks [[$gate findITerm GCLK] getNet]] {
            if {[dict exists $arrivals $pin]} {
                lappend times [dict get $arrivals $pin]
            }
        }
        if {![llength $times]} continue
        set lead [expr {$latest - $cts_skew_target - [tcl::mathfunc::min {*}$times]}]
        if {$lead <= 0} continue
        lassign [$gate getLocation] x y
        set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        for {set count [expr {max(1, round($lead / $cts_balance_buffer_delay))}]} {$count > 0} {incr count -1} {
            insert_buffer -buffer_cell $cts_balance_buffer -load_pins [get_pins [$gate getName]/CLK] -location $location \
                -buffer_name clock_balance_$balance_buffers -net_name clock_balance_net_$balance_buffers
            incr balance_buffers
        }
        incr delayed
    }
    if {!$delayed} break
    detailed_placement
    estimate_parasitics -placement
}
puts "clock balance: $balance_buffers buffers ahead of the gates"

set reports $build_dir/reports
write_report $reports/cts_before_repair.rpt {
    report_corners {slow fast}
}

repair_timing -setup -repair_tns 100

# dout_credit meets one register, and its path is a window between setup at slow and hold at fast
# (flat timing of relayout-2: +0.2 ps and -1.7 ps). Hold repair pads it with RVT buffers, whose
# delay at fast is 0.53 of that at slow in Liberty (BUFx2), and five of them took 140 ps at slow
# for 64 at fast there. Its hold is padded here first with SLVT buffers (0.61), to the hold margin
# and cts_credit_pad_extra more for routing, so that the pad costs less at slow.
proc credit_hold_slack {} {
    set paths [find_timing_paths -from [get_ports dout_credit] -path_delay min -corner fast]
    if {![llength $paths]} {
        error "no hold path from dout_credit at the fast corner"
    }
    set path [lindex $paths 0]
    return [list [get_property $path slack] [get_property $path endpoint]]
}
lassign [credit_hold_slack] slack endpoint
set credit_pads 0
set credit_register [get_full_name [get_cells -of_objects $endpoint]]
lassign [[$block findInst $credit_register] getLocation] x y
set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
puts [format "dout_credit hold at fast %.1f ps into %s" $slack [get_full_name $endpoint]]
while {$slack < $cts_hold_margin + $cts_credit_pad_extra} {
    if {$credit_pads >= $cts_credit_pad_limit} {
        error [format "dout_credit hold still %.1f ps at fast after %d pad buffers" $slack $credit_pads]
    }
    insert_buffer -buffer_cell $cts_credit_pad_buffer -load_pins $endpoint -location $location \
        -buffer_name credit_pad_$credit_pads -net_name credit_pad_net_$credit_pads
    incr credit_pads
    estimate_parasitics -placement
    lassign [credit_hold_slack] slack endpoint
}
puts [format "dout_credit hold at fast %.1f ps after %d %s" $slack $credit_pads $cts_credit_pad_buffer]
if {$credit_pads} {
    detailed_placement
    estimate_parasitics -placement
}

# A hold pass can stop with violations left (RSZ-0064) that a further pass repairs.
for {set pass 0} {$pass < 3} {incr pass} {
    if {[sta::time_sta_ui [sta::worst_slack_cmd min]] >= $cts_hold_margin} break
    repair_timing -hold -hold_margin $cts_hold_margin
}
# A row that stops at a memory's halo ends up to a strap pitch from the nearest strap, and a clock
# buffer there draws its current along the 18 nm rails alone. Two BUFx12 of the register tree at
# such an end gave the slice's worst static drop, 0.434% on VSS (relayout-1). Clock drivers within
# a strap pitch of such an end move that far into the row and are held there while the other
# cells are legalized around them, since the legalizer alone put most of them back.
proc clock_drivers {} {
    set drivers {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers [$iterm getInst]
            }
        }
    }
    return [lsort -unique $drivers]
}
proc clock_drivers_at_row_ends {distance} {
    set block [ord::get_db_block]
    set rows [$block getRows]
    set left [tcl::mathfunc::min {*}[lmap row $rows {[$row getBBox] xMin}]]
    set right [tcl::mathfunc::max {*}[lmap row $rows {[$row getBBox] xMax}]]
    set ends {}
    foreach row $rows {
        set box [$row getBBox]
        dict lappend ends [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set moves {}
    foreach inst [clock_drivers] {
        set box [$inst getBBox]
        if {![dict exists $ends [$box yMin]]} continue
        foreach segment [dict get $ends [$box yMin]] {
            lassign $segment start end
            if {[$box xMin] < $start || [$box xMax] > $end} continue
            if {$start > $left && [$box xMin] - $start < $distance} {
                lappend moves [list $inst [$box yMin] $start 1]
            } elseif {$end < $right && $end - [$box xMax] < $distance} {
                lappend moves [list $inst [$box yMin] $end -1]
            }
        }
    }
    return $moves
}
set distance [expr {round($pdn_m5_pitch * [$block getDbUnitsPerMicron])}]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set moved [clock_drivers_at_row_ends $distance]
# drivers at the same end stand side by side, clear of the row's fixed cells
set fixed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
        set box [$inst getBBox]
        dict lappend fixed [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
foreach move $moved {
    lassign $move inst y end direction
    set width [[$inst getMaster] getWidth]
    set sites [expr {$direction > 0 ? ($distance + $site_width - 1) / $site_width : ($distance + $width + $site_width - 1) / $site_width}]
    set x [expr {$end + $direction * $sites * $site_width}]
    set clear 0
    while {!$clear} {
        set clear 1
        foreach span [expr {[dict exists $fixed $y] ? [dict get $fixed $y] : {}}] {
            lassign $span low high
            if {$x < $high && $x + $width > $low} {
                set x [expr {$direction > 0 ? $high : $low - $width}]
                set clear 0
            }
        }
    }
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict lappend fixed $y [list $x [expr {$x + $width}]]
}
detailed_placement
foreach move $moved {
    [lindex $move 0] setPlacementStatus PLACED
}
optimize_mirroring
puts "clock drivers moved from row ends at a memory: [llength $moved], left there: [llength [clock_drivers_at_row_ends $distance]]"
check_placement -verbose
global_connect

estimate_parasitics -placement
write_report $reports/cts_timing.rpt {
    report_tns
    report_wns
    report_worst_slack -max
    report_worst_slack -min
    report_corners {slow fast}
    report_clock_skew -setup
    report_clock_skew -hold
    report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
    report_checks -path_delay min -group_path_count 5 -digits 1
}
write_report $reports/cts_area.rpt {
    report_design_area
    report_cell_usage -verbose
}
write_report $reports/cts_electrical.rpt {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
report_clock_tree $reports/cts_clock.rpt clk $cts_clock_slew_limit

check_constrained $reports/cts_setup.rpt
check_memories
check_supplies
write_db $build_dir/cts.odb
