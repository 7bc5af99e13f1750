source flow/common/asap7.tcl
source flow/common/openroad.tcl
source flow/common/liberty.tcl
source flow/top/settings.tcl

# FLOW_SLICE_STAGE=final: the routed slice for the top's final timing
if {[info exists ::env(FLOW_SLICE_STAGE)] && $::env(FLOW_SLICE_STAGE) eq "final"} {
    set slice_source $final_slice_source
    set slice_spef $final_slice_spef
    set slice_views_dir $final_slice_views_dir
}

# one corner a session, since with several loaded every view gets the slow clock-to-output
set corner $::env(FLOW_CORNER)
read_db $slice_source
read_libraries $corner $vts

# A timing model counts the input ports' driving cell into every arc (25 ps), which hides hold
# at the top. The views are written from a copy of the constraints without set_driving_cell.
set sdc_folder $slice_views_dir/sdc_$corner
file mkdir $sdc_folder
read_constraints [copy_without_driver $slice_constraints $sdc_folder]

# routed slice: its own extracted parasitics; earlier stages: placement estimates
source $platform_dir/setRC.tcl
if {$slice_spef ne "" && [file exists $slice_spef]} {
    read_spef $slice_spef
} elseif {$slice_spef ne ""} {
    error "$slice_spef is missing"
} else {
    estimate_parasitics -placement
}

# Before the tree is built, registers hang straight on the clock port's net, whose delay would
# enter the model as clock tree latency (over a nanosecond). The model of an unbuilt clock keeps
# its setup, hold and clock-to-output arcs and drops those latency arcs, so that the slice is timed
# with an ideal clock like the top's own registers.
set ideal_clock 0
set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isSequential]} {
        set ideal_clock 1
        break
    }
}

proc shift_values {block delta} {
    set result ""
    set position 0
    foreach range [regexp -all -inline -indices {(?:cell_rise|cell_fall|rise_constraint|fall_constraint)\([^)]*\)\s*\{[^\}]*\}} $block] {
        lassign $range first last
        append result [string range $block $position [expr {$first - 1}]]
        set table [string range $block $first $last]
        set shifted ""
        set at 0
        set values [lindex [regexp -inline -indices {values\([^)]*\)} $table] 0]
        foreach number [regexp -all -inline -indices -start [lindex $values 0] -- {-?[0-9]+(?:\.[0-9]*)?(?:[eE][-+]?[0-9]+)?} \
            [string range $table 0 [lindex $values 1]]] {
            lassign $number from to
            append shifted [string range $table $at [expr {$from - 1}]]
            append shifted [format %.5f [expr {[string range $table $from $to] + $delta}]]
            set at [expr {$to + 1}]
        }
        append result $shifted [string range $table $at end]
        set position [expr {$last + 1}]
    }
    append result [string range $block $position end]
    return $result
}

# Later internal clock by the given time: clock-to-output and hold arcs and the clock tree paths
# grow by it, and setup arcs shrink. Returns the count of arcs moved.
proc shift_clock_arcs {file delta} {
    set signs {rising_edge 1 falling_edge 1 hold_rising 1 hold_falling 1 removal_rising 1 removal_falling 1
        min_clock_tree_path 1 max_clock_tree_path 1 setup_rising -1 setup_falling -1 recovery_rising -1 recovery_falling -1}
    set text [read_unescaped $file]
    set result ""
    set position 0
    set moved 0
    while {[regexp -indices -start $position {timing\(\)\s*\{} $text match]} {
        set start [lindex $match 0]
        set end [group_end $text [lindex $match 1]]
        set block [string range $text $start $end]
        append result [string range $text $position [expr {$start - 1}]]
        if {[regexp {timing_type : (\w+);} $block -> type] && [dict exists $signs $type]
            && ([string match *_clock_tree_path $type] || [regexp {related_pin : "clk";} $block])} {
            set block [shift_values $block [expr {[dict get $signs $type] * $delta}]]
            incr moved
        }
        append result $block
        set position [expr {$end + 1}]
    }
    append result [string range $text $position end]
    write_text $file $result
    return $moved
}

file mkdir $slice_views_dir

# The stages before the top's tree (floorplan to scan) time the slice with an ideal clock, like
# the top's own registers, so their view leaves its insertion delay out of the arcs.
set ideal_view $slice_views_dir/${slice_master}_${corner}_ideal.lib
write_timing_model -library_name ${slice_master}_${corner}_ideal -cell_name $slice_master $ideal_view
group_buses $ideal_view
if {$ideal_clock} {
    set text [read_unescaped $ideal_view]
    regsub -all {\n\s*timing\(\) \{\s*timing_sense : positive_unate;\s*timing_type : (min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{[^\}]*\}\s*cell_fall\(scalar\) \{[^\}]*\}\s*\}} $text "" text
    write_text $ideal_view $text
    puts "clock tree not built: clock tree latency left out of the model"
}

# From the top's tree on, the arcs count from the clock pin through the slice's own tree, which
# the routed slice lengthens by slice_tree_growth.
set view $slice_views_dir/${slice_master}_$corner.lib
if {$ideal_clock} {
    set text [read_unescaped $ideal_view]
    write_text $view [string map [list ${slice_master}_${corner}_ideal ${slice_master}_$corner] $text]
} else {
    set_propagated_clock [all_clocks]
    write_timing_model -library_name ${slice_master}_$corner -cell_name $slice_master $view
    group_buses $view
    if {$slice_spef eq ""} {
        set growth [dict get $slice_tree_growth $corner]
        puts [format "clock arcs moved by %.1f ps: %d" $growth [shift_clock_arcs $view $growth]]
    } else {
        state_reference $view clk

        # The mean arrival of clk at the routed slice's registers after its clock pin, which the
        # top's clock trim (flow/top/clock_trim.tcl) adds to each slice pin's arrival. The view's
        # insertion delay, the middle of its shortest and longest tree path, lay 8 ps (slow) and
        # 2.5 ps (fast) off that mean in relayout-2, which the clock tree check reads.
        set times {}
        dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
            lappend times [expr {[lindex [dict values $corners] 0] * 1e12}]
        }
        if {![llength $times]} {
            error "no register of the routed slice is clocked by clk"
        }
        write_text $slice_views_dir/${slice_master}_$corner.latency [format "%.3f %d\n" \
            [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [llength $times]]
    }
}
if {$corner eq "slow"} {
    set lef $slice_views_dir/$slice_master.lef
    write_abstract_lef -bloat_occupied_layers $lef

    # The south row is placed mirrored (MX) to face the spine. write_abstract_lef declares no
    # symmetry, so it is added here, after SIZE as LEF orders them.
    set text [read_unescaped $lef]
    set count [regsub {\n(\s*)(SIZE [^;\n]*;)\n} $text "\n\\1\\2\n\\1SYMMETRY X Y ;\n" text]
    if {$count != 1} {
        error "$lef: no SIZE line to add the symmetry after"
    }
    write_text $lef $text
}
