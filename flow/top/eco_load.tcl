# The routed top as the ECO's sessions time it: the database of the given stage with its nets
# renamed apart from their cells, the cells' and the routed slice's views at the slow and fast corners, the
# extracted parasitics and the constraints of the given file.
# The port budgets count from the register nearest the mean clock arrival, which the
# constraints choose when they are read, so the parasitics come first. Read before them, the
# tree had no wires and the choice fell on a lockup latch 33 ps before the mean at the fast
# corner, which read the slices' input links 20 to 27 ps short of hold (top-eco-1). The caller
# reads them again after, since a load set by the constraints is timed wrongly until they are.
proc load_routed_top {sdc {stage route}} {
    global build_dir vts slice_views_dir slice_master platform_dir
    read_db $build_dir/$stage.odb
    rename_nets_apart_from_cells
    source $platform_dir/liberty_suppressions.tcl
    define_corners slow fast
    foreach corner {slow fast} {
        foreach lib [cell_libs $corner $vts] {
            read_liberty -corner $corner $lib
        }
        read_liberty -corner $corner $slice_views_dir/${slice_master}_$corner.lib
    }
    source $platform_dir/setRC.tcl
    foreach corner {slow fast} {
        read_spef -corner $corner $build_dir/$stage.spef
    }
    set ::clock_tree_built 1
    read_constraints $sdc
}
