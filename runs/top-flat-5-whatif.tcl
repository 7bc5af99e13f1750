# Probe of top-flat-5, not part of the flow: on a routed top with its extracted parasitics, the
# slices' offset from the top's registers at slow and fast, and again with each listed cell
# swapped to another master (and swapped back), e.g. SWAPS="slice_clock_head BUFx12_ASAP7_75t_R".
# A threshold flavour keeps the footprint and pins, so the parasitics stay those of the layout.
# Run from the project's root: FLOW_THREADS=1 SWAPS="..." openroad -exit -no_init -no_splash
#   -threads 1 runs/top-flat-5-whatif.tcl
source flow/common/asap7.tcl
source flow/common/openroad.tcl
source flow/top/settings.tcl
set slice_views_dir $final_slice_views_dir
source flow/top/views.tcl
read_db $build_dir/final.odb
source $platform_dir/liberty_suppressions.tcl
define_corners slow fast
foreach corner {slow fast} {
    foreach lib [cell_libs $corner $vts] {
        read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $slice_views_dir/${slice_master}_$corner.lib
}
set ::clock_tree_built 1
read_constraints constraints/macsec_top_flow.sdc
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/final_$corner.spef
}
set_propagated_clock [all_clocks]
proc offsets {} {
    set result {}
    foreach corner {slow fast} {
        set arrivals [slice_pin_arrivals $corner]
        lappend result [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals]) \
            + [slice_insertion $corner] - [register_latency clk $corner]}]
    }
    return $result
}
puts [format "BASE %.1f %.1f" {*}[offsets]]
set block [ord::get_db_block]
set db [ord::get_db]
foreach {name to} $::env(SWAPS) {
    set inst [$block findInst $name]
    set from [[$inst getMaster] getName]
    $inst swapMaster [$db findMaster $to]
    puts [format "SWAP %-28s %s -> %s: %.1f %.1f" $name $from $to {*}[offsets]]
    $inst swapMaster [$db findMaster $from]
}
