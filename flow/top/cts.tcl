source flow/common/asap7.tcl
source flow/common/openroad.tcl
source flow/top/settings.tcl
source flow/top/views.tcl
source flow/slice/reports.tcl

read_db $build_dir/scan.odb
set block [ord::get_db_block]

# slow and fast corners, both seen by repair
source $platform_dir/liberty_suppressions.tcl
define_corners slow fast
foreach corner {slow fast} {
    foreach lib [cell_libs $corner $vts] {
        read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $slice_views_dir/${slice_master}_$corner.lib
}
read_constraints constraints/macsec_top_flow.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $cts_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach pattern $dont_use {
    set_dont_use [get_lib_cells */$pattern]
}

set root [$block findNet clk]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# The builder puts the clock gates, the slices and the TAP's clock multiplexer on one tree and
# balances it against the registers' tree with delay buffers. The multiplexer's gate took every
# register to about 900 ps that way, so it is taken off clk while the tree is built. The slices'
# clock pins come off as well and get a tree of their own.
set slice_pins {}
set gate_pins {}
foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
        lappend slice_pins $iterm
    } elseif {![$master isSequential] && ![string match ICG* [$master getName]]} {
        lappend gate_pins $iterm
    }
}
if {[llength $slice_pins] != [llength [get_cells -filter "ref_name == $slice_master"]]} {
    error "[llength $slice_pins] slice clock pins are on the clock port's net"
}
foreach iterm [concat $slice_pins $gate_pins] {
    $iterm disconnect
}

# The TAP's clock multiplexer, the gates from clk and tck to the TAP's tree, stands at the middle
# of the TAP's registers, and its clk input is taken from the registers' tree nearby once that
# is built. The placer had put its clk gate at the port and its tck gate 200 um away, and the
# wire between them reached the TAP at 403 ps with 173 ps of slew (top-cts-6), where the long-wire
# repair after the tree had put three buffers on the tck port's net.
proc is_clock_gate {inst} {
    set master [$inst getMaster]
    return [expr {![$master isBlock] && ![$master isSequential] && ![regexp {^(BUF|ICG|DLL)} [$master getName]]}]
}
set tap_gates {}
set pending [lmap iterm $gate_pins {$iterm getInst}]
foreach iterm [[$block findNet tck] getITerms] {
    if {[$iterm isInputSignal] && [is_clock_gate [$iterm getInst]]} {
        lappend pending [$iterm getInst]
    }
}
while {[llength $pending]} {
    set pending [lassign $pending inst]
    if {[lsearch -exact $tap_gates $inst] >= 0} continue
    lappend tap_gates $inst
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach iterm [[$output getNet] getITerms] {
            if {[$iterm isInputSignal] && [is_clock_gate [$iterm getInst]]} {
                lappend pending [$iterm getInst]
            }
        }
    }
}
set tap_register_pins [all_registers -clock tck -clock_pins]
set xs {}
set ys {}
foreach pin $tap_register_pins {
    lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
    lappend xs $x
    lappend ys $y
}
if {![llength $tap_gates] || ![llength $xs]} {
    error "no TAP clock multiplexer found ([llength $tap_gates] gates, [llength $xs] registers on tck)"
}
set tap_x [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
set tap_y [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
# the builder would move the gate that drives the TAP's tree to the middle of its sinks, which
# lie along the spine (x = 204 um in top-cts-6), so the gates stay firm while the tree is built
foreach inst $tap_gates {
    $inst setLocation $tap_x $tap_y
    $inst setPlacementStatus FIRM
}
puts [format "TAP clock multiplexer: %d gates at %.1f %.1f um" [llength $tap_gates] \
    [ord::dbu_to_microns $tap_x] [ord::dbu_to_microns $tap_y]]

# The select inputs come from test_mode over the 170 um from the west edge, and an inverter
# there gave the multiplexer's AOI 532 ps of input slew and its clock output 103 ps. Each select
# input gets a buffer beside the gate.
set select_buffers 0
foreach inst $tap_gates {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[lsearch -exact $gate_pins $iterm] >= 0} continue
        set driver [driver_of [$iterm getNet]]
        if {$driver eq "NULL" || [lsearch -exact $tap_gates [$driver getInst]] >= 0} continue
        if {[$iterm getNet] eq [$block findNet tck]} continue
        insert_buffer -buffer_cell $cts_select_buffer -load_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]] \
            -location [list [ord::dbu_to_microns $tap_x] [ord::dbu_to_microns $tap_y]] \
            -buffer_name tap_select_$select_buffers -net_name tap_select_net_$select_buffers
        incr select_buffers
    }
}
puts "TAP clock multiplexer: $select_buffers select buffers"

# The lockup latch in front of each slice's scan_in moves onto the slices' tree, at the clock of
# the slice that it feeds. Its output then has half a period at the slice's pin arrival, where the
# top's registers, balanced to the slices' insertion, would leave it that much less.
set crossing_latches {}
foreach inst [$block getInsts] {
    if {![string match DLL* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Q] getNet]
    if {$output eq "NULL"} continue
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
            lappend crossing_latches [list [$inst findITerm CLK] [$iterm getInst]]
            [$inst findITerm CLK] disconnect
            break
        }
    }
}

# Leaf clusters smaller than the builder's own, because the spine's registers lie in a long strip
# and its clusters broke the clock slew limit. A gate's long output wire is buffered after.
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -repair_clock_nets -dont_use_dummy_load \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter
foreach inst $tap_gates {
    $inst setPlacementStatus PLACED
}
repair_clock_nets -max_wire_length $cts_max_wire_length

# The builder delays the TAP's falling-edge registers by some 20 buffers to meet the gated
# rising-edge ones, which left their half-cycle paths to the clock gates 450 ps short in capture
# mode. The chain is taken out again, since those paths need the falling edge early instead.
set bypassed 0
foreach inst [$block getInsts] {
    if {![string match delaybuf_*_tck [$inst getName]]} continue
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    foreach iterm [$output getITerms] {
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbNet_destroy $output
    incr bypassed
}
puts "delay buffers taken off the TAP's tree: $bypassed"


proc clock_buffer {name x y input {master ""}} {
    global block cts_root_buffer
    if {$master eq ""} {
        set master $cts_root_buffer
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    [$buffer findITerm Y] connect $output
    return $output
}

proc centre {shape} {
    set box [$shape getBBox]
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# The slices branch off the clock where the builder's tree first splits, so that slices and
# registers share the wire from the west pin as far as they can. That point is found from the
# port through the buffer with the most registers below it.
proc sequential_sinks {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[regexp {^(BUF|INV|ICG)} [$master getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    incr count [sequential_sinks [$output getNet]]
                }
            }
        } elseif {[$master isSequential] && ![$master isBlock]} {
            incr count
        }
    }
    return $count
}

proc buffer_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            lappend loads [$iterm getInst]
        }
    }
    return $loads
}

set branch $root
while {[llength [set loads [buffer_loads $branch]]] == 1} {
    set branch [[[lindex $loads 0] findITerm Y] getNet]
}
if {![llength $loads]} {
    error "the clock port's net drives no buffer of the tree"
}
set branch_point [centre [lindex [$root getBTerms] 0]]
foreach iterm [$branch getITerms] {
    if {[$iterm isOutputSignal]} {
        set branch_point [centre [$iterm getInst]]
    }
}
lassign $branch_point branch_x branch_y
puts [format "slice tree from %s at %.1f %.1f, %d registers below it" [$branch getName] $branch_x $branch_y [sequential_sinks $branch]]

# Nets of the registers' tree that a branch may be taken from: buffer outputs reached from the
# port through buffers only, apart from the slices' own tree.
proc tree_taps {net} {
    set taps {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]] || [regexp {^(slice|tap)_clock_} [$inst getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} continue
        lappend taps $output {*}[tree_taps $output]
    }
    return $taps
}

proc distance_to {inst x y} {
    lassign [$inst getLocation] ix iy
    return [ord::dbu_to_microns [expr {abs($ix - $x) + abs($iy - $y)}]]
}

# The multiplexer's clk input goes on the nearest net of the tree until the TAP is balanced at
# the end.
set nearest ""
foreach net [tree_taps $root] {
    set distance [distance_to [[driver_of $net] getInst] $tap_x $tap_y]
    if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $net
        set nearest_distance $distance
    }
}
if {$nearest eq ""} {
    error "the clock port's net drives no buffer of the tree"
}
foreach iterm $gate_pins {
    $iterm connect $nearest
}

proc repeaters {prefix net x0 y0 x1 y1} {
    global cts_slice_trunk_step
    set steps [expr {int(ceil(hypot($x1 - $x0, $y1 - $y0) / $cts_slice_trunk_step))}]
    for {set step 1} {$step < $steps} {incr step} {
        set net [clock_buffer ${prefix}_$step [expr {$x0 + $step * ($x1 - $x0) / $steps}] \
            [expr {$y0 + $step * ($y1 - $y0) / $steps}] $net]
    }
    return $net
}

# Slice tree: repeaters along the spine's centre line to its middle, an arm of repeaters to a hub
# in each half, a buffer for each column of slices, and on wires of equal length from it a buffer
# at each of the column's north and south clock pins. Each slice pin loads its net with 17.2 fF.
# Hung straight on the column's net, two of them left it at 93 to 101 ps of slew once routed,
# against the 60 ps it was built to, and the slices' registers 15 ps later than the top's at slow
# in the flow's final timing (relayout-1).
set pins {}
foreach iterm $slice_pins {
    lappend pins [list $iterm {*}[centre $iterm]]
}
set pins [lsort -real -index 1 $pins]
set spine_x [mean [lmap pin $pins {lindex $pin 1}]]
set spine_y [mean [lmap pin $pins {lindex $pin 2}]]
set net [clock_buffer slice_clock_head $branch_x $branch_y $branch]
set net [repeaters slice_clock_trunk $net $branch_x $spine_y $spine_x $spine_y]
set middle [clock_buffer slice_clock_middle $spine_x $spine_y $net $cts_slice_middle_buffer]
set half [expr {[llength $pins] / 2}]
foreach group [list [lrange $pins 0 [expr {$half - 1}]] [lrange $pins $half end]] side {west east} {
    set columns {}
    foreach pin $group {
        dict lappend columns [format %.0f [lindex $pin 1]] $pin
    }
    set hub_x [mean [lmap pin $group {lindex $pin 1}]]
    set net [repeaters slice_clock_${side}_arm $middle $spine_x $spine_y $hub_x $spine_y]
    set hub [clock_buffer slice_clock_$side $hub_x $spine_y $net]
    dict for {column column_pins} $columns {
        set net [clock_buffer slice_clock_${side}_$column [mean [lmap pin $column_pins {lindex $pin 1}]] \
            [mean [lmap pin $column_pins {lindex $pin 2}]] $hub]
        foreach pin $column_pins {
            lassign $pin iterm x y
            $iterm connect [clock_buffer slice_clock_pin_[[$iterm getInst] getName] $x $y $net]
        }
    }
}

# The eight latches of a slice sit at its west corner, tens of um from the buffer at its clock
# pin, and hung on the column's net they took its slew to 110 ps. They get a buffer of their own
# on the pin's net, half way there. At a quarter of the way the latches, and at three quarters
# that buffer's input, saw 80 ps of slew at global route.
set latch_clocks {}
foreach latch $crossing_latches {
    lassign $latch clock slice
    dict lappend latch_clocks [$slice getName] $clock
}
dict for {name clocks} $latch_clocks {
    set slice_net [[[$block findInst $name] findITerm clk] getNet]
    lassign [centre [[driver_of $slice_net] getInst]] pin_x pin_y
    set x [expr {$pin_x + ([mean [lmap clock $clocks {lindex [centre $clock] 0}]] - $pin_x) / 2}]
    set y [expr {$pin_y + ([mean [lmap clock $clocks {lindex [centre $clock] 1}]] - $pin_y) / 2}]
    set net [clock_buffer slice_clock_latch_$name $x $y $slice_net]
    foreach clock $clocks {
        $clock connect $net
    }
}
puts "lockup latches on the slices' tree: [llength $crossing_latches]"

# Clock slew is held to the limit at the slow corner. A net over it is split in two along its
# longer side, each half behind a buffer of its own. A net with one sink, a gate's output and a
# clock port's net get one buffer at their driver instead. The slices' tree was built to the
# limit and is left as balanced, except for the lockup latches' buffers.
proc clock_nets_over {limit} {
    set found {}
    foreach net [sta::find_all_clk_nets] {
        set driver [driver_of $net]
        if {$driver ne "NULL" && [[[$driver getInst] getMaster] isBlock]} continue
        # a buffer whose own input is slow waits for the net before it
        if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]
            && [get_property [get_pins [[$driver getInst] getName]/A] slew_max] > $limit} continue
        if {$driver ne "NULL" && [string match slice_clock_* [[$driver getInst] getName]] && ![string match slice_clock_latch_* [[$driver getInst] getName]]} continue
        # the net where the slices' tree branches off keeps the slices' head as a load of its own,
        # or the balancing below would delay both sides at once
        if {[lsearch -exact [lmap iterm [$net getITerms] {[$iterm getInst] getName}] slice_clock_head] >= 0} continue
        set worst 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[[[$iterm getInst] getMaster] isBlock]} {
                set worst 0
                break
            }
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
        if {$worst > $limit} {
            lappend found $net
        }
    }
    return $found
}

# A split inside the tree delays a whole branch by one stage, so a buffer that drives further
# buffers or gates is first swapped to the next size up.
proc larger_buffer {inst} {
    global cts_slew_sizes
    if {![regexp {^BUFx(\d+)f?_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size flavour]} {
        return NULL
    }
    foreach candidate $cts_slew_sizes {
        regexp {^BUFx(\d+)} $candidate -> candidate_size
        if {$candidate_size > $size} {
            return [[ord::get_db] findMaster [regsub {_ASAP7_75t_\w+$} $candidate _ASAP7_75t_$flavour]]
        }
    }
    return NULL
}

proc split_clock_nets {limit parasitics} {
    global splits upsized cts_split_distance
    for {set pass 0} {$pass < 6} {incr pass} {
        set nets [clock_nets_over $limit]
        if {![llength $nets]} break
        if {$parasitics eq "global_routing"} {
            global_route -start_incremental
        }
        foreach net $nets {
            set loads {}
            set inner 0
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend loads [list $iterm {*}[centre $iterm]]
                    if {[regexp {^(BUF|INV|ICG)} [[[$iterm getInst] getMaster] getName]]} {
                        set inner 1
                    }
                }
            }
            set driver [driver_of $net]
            if {$inner && $driver ne "NULL" && [set larger [larger_buffer [$driver getInst]]] ne "NULL"} {
                [$driver getInst] swapMaster $larger
                incr upsized
                continue
            }
            if {$driver eq "NULL"} {
                set source [centre [lindex [$net getBTerms] 0]]
            } else {
                set source [centre [$driver getInst]]
            }
            # A buffer or port that drives one load over a long wire gets its buffer half way.
            # Over a short wire the slow slew comes from the driver's input, and a buffer there
            # only lengthens the branch (top-cts-6 had 14 split buffers in a row behind the TAP's
            # clock multiplexer, and then 4 at one spot in front of one of its flops).
            set buffered [expr {$driver eq "NULL" || [string match BUF* [[[$driver getInst] getMaster] getName]]}]
            if {[llength $loads] == 1 && $buffered} {
                lassign [lindex $loads 0] load load_x load_y
                lassign $source source_x source_y
                if {hypot($load_x - $source_x, $load_y - $source_y) < $cts_split_distance} continue
                set source [list [expr {($source_x + $load_x) / 2}] [expr {($source_y + $load_y) / 2}]]
            } elseif {[llength $loads] == 1 && [string match clock_split_* [[[lindex $loads 0 0] getInst] getName]]} {
                continue
            }
            if {[llength $loads] == 1 || $driver eq "NULL" || ![regexp {^(BUF|ICG)} [[[$driver getInst] getMaster] getName]]} {
                set split [clock_buffer clock_split_$splits {*}$source $net]
                foreach load $loads {
                    [lindex $load 0] disconnect
                    [lindex $load 0] connect $split
                }
                incr splits
                continue
            }
            set xs [lmap load $loads {lindex $load 1}]
            set ys [lmap load $loads {lindex $load 2}]
            set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
            set loads [lsort -real -index $axis $loads]
            set half [expr {[llength $loads] / 2}]
            foreach group [list [lrange $loads 0 [expr {$half - 1}]] [lrange $loads $half end]] {
                set split [clock_buffer clock_split_$splits [mean [lmap load $group {lindex $load 1}]] \
                    [mean [lmap load $group {lindex $load 2}]] $net]
                foreach load $group {
                    [lindex $load 0] disconnect
                    [lindex $load 0] connect $split
                }
                incr splits
            }
        }
        if {$parasitics eq "global_routing"} {
            global_route -end_incremental
        }
        estimate_parasitics -$parasitics
    }
}

estimate_parasitics -placement
set_propagated_clock [all_clocks]
set splits 0
set upsized 0
split_clock_nets $cts_clock_slew_limit placement

# Global routing made long clock nets slower than their placement estimate, by up to 25 ps of
# slew at the slow corner, so the nets are checked again on a trial global route with the
# route stage's layers.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $cts_clock_layers
foreach {layer adjustment} $cts_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
# This route only estimates the clock nets, so local overflow is left to the route stage,
# which stops on it (the third pass's placement overflowed here, top-cts-5).
global_route -allow_congestion -congestion_report_file $build_dir/reports/cts_congestion.rpt
estimate_parasitics -global_routing
split_clock_nets $cts_clock_slew_limit global_routing
estimate_parasitics -placement
puts "clock buffers added for slew: $splits, upsized: $upsized"

# The builder balances the gated branches only coarsely, and the slew repair puts one more
# stage under some leaves, which left the top's flops 188 ps apart at the slow corner. Delay
# buffers go at the highest node of the tree whose flops all lie before the skew window that
# ends at the latest flop, as many as keep its own latest flop inside. The TAP's flops hang
# behind its multiplexer and the lockup latches pass data on the other phase, so neither counts.
proc subtree_arrivals {net} {
    global subtree
    set times {}
    if {$net eq "NULL"} {
        return $times
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|ICG)} $master]} {
            set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
            set below [subtree_arrivals [$output getNet]]
            if {[llength $below]} {
                dict set subtree [$inst getName] $below
                lappend times {*}$below
            }
        } elseif {[regexp {^(DFF|SDF)} $master]} {
            set time [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
            lappend times $time $time
        }
    }
    if {![llength $times]} {
        return $times
    }
    return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

proc insert_delays {master pins count location} {
    global balance_buffers
    for {} {$count > 0} {incr count -1} {
        insert_buffer -buffer_cell $master -load_pins $pins -location $location \
            -buffer_name clock_balance_$balance_buffers -net_name clock_balance_net_$balance_buffers
        incr balance_buffers
    }
}

proc delay_count {earliest last latest} {
    global cts_skew_target cts_balance_buffer_delay
    if {$latest - $cts_skew_target - $earliest <= 0} {
        return 0
    }
    set need [expr {int(ceil(($latest - $cts_skew_target - $earliest) / $cts_balance_buffer_delay))}]
    return [expr {max(0, min($need, int(($latest - $last) / $cts_balance_buffer_delay)))}]
}

# The early flops that a net drives directly are delayed as one group, behind a buffer of the
# leaf's size at their centre, because the same net may drive flops or a branch that hold the
# latest arrival.
proc place_delays {net latest} {
    global subtree cts_skew_target cts_balance_leaf_buffer cts_balance_buffer
    set flops {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[regexp {^(DFF|SDF)} $master]} {
            lappend flops [get_pins $name/[[$iterm getMTerm] getName]]
            continue
        }
        if {![dict exists $subtree $name]} continue
        lassign [dict get $subtree $name] earliest last
        if {$latest - $cts_skew_target - $earliest <= 0} continue
        set count [delay_count $earliest $last $latest]
        if {$count} {
            insert_delays $cts_balance_buffer [get_pins $name/[[$iterm getMTerm] getName]] $count [centre $inst]
        } else {
            place_delays [[$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet] $latest
        }
    }
    set early {}
    set times {}
    foreach pin $flops {
        set time [get_property $pin arrival_max_rise]
        if {$time < $latest - $cts_skew_target} {
            lappend early $pin
            lappend times $time
        }
    }
    if {![llength $early]} return
    set count [delay_count [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $latest]
    if {!$count} return
    set xs {}
    set ys {}
    foreach pin $early {
        lassign [centre [sta::sta_to_db_pin $pin]] x y
        lappend xs $x
        lappend ys $y
    }
    insert_delays $cts_balance_leaf_buffer $early $count [list [mean $xs] [mean $ys]]
}

set balance_buffers 0
for {set pass 0} {$pass < 6} {incr pass} {
    set subtree {}
    lassign [subtree_arrivals $root] earliest latest
    puts [format "core flops from %.1f to %.1f ps" $earliest $latest]
    if {$latest - $earliest <= $cts_skew_target} break
    set before $balance_buffers
    place_delays $root $latest
    if {$balance_buffers == $before} break
    estimate_parasitics -placement
}
puts "clock balance: $balance_buffers delay buffers"

# The slices' registers must meet the mean latency of the top's own at the slow and at the fast
# corner alike. It comes after the slew buffers, which move both sides.
# register_latency brings the timing up to date, so it comes before the slices' arrivals
proc slice_offset {corner} {
    set latency [register_latency clk $corner]
    return [expr {[mean [slice_pin_arrivals $corner]] + [slice_insertion $corner] - $latency}]
}
proc slice_offsets {} {
    estimate_parasitics -placement
    return [list [slice_offset slow] [slice_offset fast]]
}
proc worst_of {offsets} {
    lassign $offsets slow fast
    return [expr {max(abs($slow), abs($fast))}]
}

# delay elements: a buffer at the head of the slices' tree, an LVT or SLVT buffer between the
# branch and the registers' tree, or a wire pair there
proc slice_delay {name} {
    global block branch_x branch_y
    set head [[$block findInst slice_clock_head] findITerm A]
    set input [$head getNet]
    $head disconnect
    $head connect [clock_buffer $name $branch_x $branch_y $input]
}
proc register_delay {name kind} {
    global block branch branch_x branch_y spine_x cts_root_buffer cts_slice_slvt_buffer cts_slice_wire_buffer cts_slice_trunk_step
    set head [[$block findInst slice_clock_head] findITerm A]
    set moved {}
    foreach iterm [$branch getITerms] {
        if {[$iterm isInputSignal] && $iterm ne $head} {
            lappend moved $iterm
        }
    }
    foreach iterm $moved {
        $iterm disconnect
    }
    if {$kind eq "wire"} {
        set far_x [expr {$spine_x >= $branch_x ? $branch_x + $cts_slice_trunk_step : $branch_x - $cts_slice_trunk_step}]
        set far [clock_buffer ${name}_out $far_x $branch_y $branch $cts_slice_wire_buffer]
        set net [clock_buffer ${name}_back $branch_x $branch_y $far $cts_slice_wire_buffer]
    } else {
        set net [clock_buffer $name $branch_x $branch_y $branch [expr {$kind eq "register" ? $cts_root_buffer : $cts_slice_slvt_buffer}]]
    }
    foreach iterm $moved {
        $iterm connect $net
    }
    set branch $net
}
proc add_delay {name kind} {
    if {$kind eq "slice"} {
        slice_delay $name
    } else {
        register_delay $name $kind
    }
}
proc remove_buffer {name} {
    global block branch
    set inst [$block findInst $name]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {$output eq $branch} {
        set branch $input
    }
    odb::dbInst_destroy $inst
    foreach iterm [$output getITerms] {
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbNet_destroy $output
}
proc remove_delay {name kind} {
    if {$kind eq "wire"} {
        remove_buffer ${name}_back
        remove_buffer ${name}_out
    } else {
        remove_buffer $name
    }
}

# Delay buffers on the register side keep about 0.6 of their slow delay at the fast corner,
# against 0.65 on the slices' side of trunk wire and the slice's own tree, and left the slices
# 22.4 ps later at fast than at slow (top-eco-1). A wire pair (two SLVT buffers a trunk step
# apart, out along the spine and back) keeps about 0.8 and an SLVT buffer about 0.7, so mixed
# counts can meet both corners.
# The first register-side element also takes the registers' loads off the branch, which speeds
# the slices' head. A second register buffer is measured, so that this step is counted once.
proc shift {offsets trial} {
    return [lmap offset $offsets moved $trial {expr {$moved - $offset}}]
}
proc plus {first second {times 1}} {
    return [lmap a $first b $second {expr {$a + $times * $b}}]
}
set kinds {wire 2 register 1 register_slvt 1 slice 1}
lassign [set offsets [slice_offsets]] slow fast
puts [format "slices %.1f ps (slow) and %.1f ps (fast) off the top's registers before balancing" $slow $fast]
set effects {}
set first_step {0 0}
if {[worst_of $offsets] > $cts_slice_tolerance} {
    add_delay slice_clock_trial register
    set one [shift $offsets [slice_offsets]]
    add_delay slice_clock_trial_second register
    dict set effects register [shift $offsets [plus [slice_offsets] $one -1]]
    remove_delay slice_clock_trial_second register
    remove_delay slice_clock_trial register
    set first_step [plus $one [dict get $effects register] -1]
    foreach kind {wire register_slvt slice} {
        add_delay slice_clock_trial $kind
        set effect [shift $offsets [slice_offsets]]
        remove_delay slice_clock_trial $kind
        if {$kind ne "slice"} {
            set effect [plus $effect $first_step -1]
        }
        dict set effects $kind $effect
    }
    dict for {kind effect} $effects {
        puts [format "%s delay: %+.1f ps (slow) and %+.1f ps (fast) on the slices' offset" $kind {*}$effect]
    }
    puts [format "first register-side step: %+.1f ps (slow) and %+.1f ps (fast) more" {*}$first_step]
}

# every set of counts within the buffers left
proc count_sets {kinds room} {
    if {![dict size $kinds]} {
        return [list {}]
    }
    set rest [lassign $kinds kind size]
    set sets {}
    for {set count 0} {$count * $size <= $room} {incr count} {
        foreach tail [count_sets $rest [expr {$room - $count * $size}]] {
            lappend sets [list $kind $count {*}$tail]
        }
    }
    return $sets
}

# Among the counts that bring both corners within the tolerance, each buffer must gain 2 ps at the
# worse corner, about what the 5% derate takes on its own delay. Failing those, the smallest
# offset wins. The counts are chosen again from what is left after each round, and elements are
# only added.
set delays 0
set register_side 0
for {set round 0} {$round < 3 && [worst_of $offsets] > $cts_slice_tolerance} {incr round} {
    set best_score ""
    foreach counts [count_sets $kinds [expr {$cts_slice_delay_limit - $delays}]] {
        set predicted $offsets
        set buffers 0
        dict for {kind count} $counts {
            set predicted [plus $predicted [dict get $effects $kind] $count]
            incr buffers [expr {$count * [dict get $kinds $kind]}]
        }
        if {!$register_side && $buffers > [dict get $counts slice]} {
            set predicted [plus $predicted $first_step]
        }
        set worst [worst_of $predicted]
        set within [expr {$worst <= $cts_slice_tolerance}]
        set score [expr {$within ? $worst + 2 * $buffers : $worst}]
        if {$best_score eq "" || $within > $best_within || ($within == $best_within && $score < $best_score)} {
            set best $counts
            set best_within $within
            set best_score $score
            set best_worst $worst
            set best_buffers $buffers
        }
    }
    if {!$best_buffers} break
    set added {}
    dict for {kind count} $best {
        if {$count} {
            lappend added "$count $kind"
        }
        for {} {$count > 0} {incr count -1} {
            add_delay slice_clock_delay_$delays $kind
            incr delays [dict get $kinds $kind]
        }
    }
    set register_side [expr {$register_side || $best_buffers > [dict get $best slice]}]
    lassign [set offsets [slice_offsets]] slow fast
    puts [format "slices %.1f ps (slow) and %.1f ps (fast) off the top's registers after %s (%.1f ps predicted)" \
        $slow $fast [join $added ", "] $best_worst]
}
if {[worst_of $offsets] > $cts_slice_tolerance} {
    error [format "the slices' registers are still %.1f ps (slow) and %.1f ps (fast) off the top's after %d delay buffers" \
        $slow $fast $delays]
}
puts [format "slices %.1f ps (slow) and %.1f ps (fast) off the top's registers, %d delay buffers" $slow $fast $delays]

# The TAP's registers on clk (its rising-edge ones) must meet the mean of the top's own, since
# capture mode clocks them at speed with the core. The multiplexer's clk input moves to the net
# of the registers' tree, within reach of the multiplexer, whose arrival gives that mean; delay
# buffers in front of the input make up what is left when the TAP is still early. The TAP's
# falling-edge registers follow half a period later.
proc clk_arrival {pin corner} {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $times clk $corner]} {
        return ""
    }
    return [expr {[dict get $times clk $corner] * 1e12}]
}
# the top's own registers: those on clk that tck does not reach through the multiplexer
proc core_register_times {corner} {
    global tap_register_pins
    set tap [lmap pin $tap_register_pins {get_full_name $pin}]
    set times {}
    foreach pin [all_registers -clock clk -clock_pins] {
        if {![regexp {^(DFF|SDF)} [get_property [$pin instance] ref_name]]} continue
        if {[lsearch -exact $tap [get_full_name $pin]] >= 0} continue
        if {[set time [clk_arrival $pin $corner]] ne ""} {
            lappend times $time
        }
    }
    return $times
}
proc tap_register_mean {corner} {
    global tap_register_pins
    set times {}
    foreach pin $tap_register_pins {
        if {![string match DLL* [get_property [$pin instance] ref_name]] && [set time [clk_arrival $pin $corner]] ne ""} {
            lappend times $time
        }
    }
    if {![llength $times]} {
        error "no TAP register sees a rising clk edge"
    }
    return [mean $times]
}
proc tap_offset {} {
    sta::worst_slack_cmd max
    return [expr {[tap_register_mean slow] - [mean [core_register_times slow]]}]
}
set tap_pin [lindex $gate_pins 0]
set tap_mux_pin [get_pins [[$tap_pin getInst] getName]/[[$tap_pin getMTerm] getName]]
set tap_head ""
for {set pass 0} {$pass < 4} {incr pass} {
    set offset [tap_offset]
    puts [format "TAP registers %.1f ps off the top's at slow, multiplexer behind %s" $offset \
        [expr {$tap_head eq "" ? [[$tap_pin getNet] getName] : [[[$tap_head findITerm A] getNet] getName]}]]
    if {abs($offset) <= $cts_tap_tolerance} break
    # the arrival wanted at the branch point, less what the head buffer and its wire add
    set target [expr {[clk_arrival $tap_mux_pin slow] - $offset}]
    set current [$tap_pin getNet]
    if {$tap_head ne ""} {
        set current [[$tap_head findITerm A] getNet]
        set target [expr {$target - ([clk_arrival $tap_mux_pin slow] - [clk_arrival [get_pins tap_clock_head/A] slow])}]
    }
    set best ""
    foreach net [tree_taps $root] {
        set driver [driver_of $net]
        if {[distance_to [$driver getInst] $tap_x $tap_y] > $cts_tap_reach} continue
        set output [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
        if {[set time [clk_arrival $output slow]] eq ""} continue
        set error [expr {abs($time - $target)}]
        if {$best eq "" || $error < $best_error} {
            set best $net
            set best_error $error
        }
    }
    if {$best eq "" || $best eq $current} break
    # A head buffer at the branch point carries the clock to the multiplexer, so that the tree's
    # net only gets a short stub.
    lassign [centre [[driver_of $best] getInst]] head_x head_y
    if {$tap_head eq ""} {
        set head_net [clock_buffer tap_clock_head $head_x $head_y $best]
        set tap_head [$block findInst tap_clock_head]
        foreach iterm $gate_pins {
            $iterm disconnect
            $iterm connect $head_net
        }
    } else {
        [$tap_head findITerm A] disconnect
        [$tap_head findITerm A] connect $best
        $tap_head setLocation [ord::microns_to_dbu $head_x] [ord::microns_to_dbu $head_y]
    }
    estimate_parasitics -placement
}
set tap_delays 0
if {[set offset [tap_offset]] < -$cts_tap_tolerance} {
    set tap_delays [expr {int(round(-$offset / $cts_balance_buffer_delay))}]
    insert_delays $cts_balance_buffer $tap_mux_pin $tap_delays [centre [$tap_pin getInst]]
    estimate_parasitics -placement
}
split_clock_nets $cts_clock_slew_limit placement
puts [format "TAP registers %.1f ps off the top's at slow after %d delay buffers" [tap_offset] $tap_delays]

global_connect
detailed_placement

# Port budgets count from the mean arrival of the built tree, so the constraints are read
# again once the wires are estimated.
estimate_parasitics -placement
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints constraints/macsec_top_flow.sdc

set reports $build_dir/reports
write_report $reports/cts_before_repair.rpt {
    report_corners {slow fast}
}

repair_timing -setup -repair_tns 100 -skip_gate_cloning

# A hold pass can stop with violations left (RSZ-0064) that a further pass repairs.
for {set pass 0} {$pass < 3} {incr pass} {
    if {[sta::time_sta_ui [sta::worst_slack_cmd min]] >= $cts_hold_margin} break
    repair_timing -hold -hold_margin $cts_hold_margin
}
detailed_placement
optimize_mirroring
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

report_slice_clock $reports/cts_clock.rpt {slow fast}

# The flow's constraints leave test_mode free, so the TAP's registers and latches see both clocks
# through their multiplexer. Only they may be multiply clocked.
set tap_pins [lmap pin [all_registers -clock tck -clock_pins] {regsub -all {\W} [get_full_name $pin] {\\&}}]
check_constrained $reports/cts_setup.rpt \
    [concat {{Warning: There are [0-9]+ register/latch pins with multiple clocks\.}} $tap_pins] \
    "behind the TAP's clock multiplexer while test_mode is free"
check_memories
check_supplies
write_db $build_dir/cts.odb
