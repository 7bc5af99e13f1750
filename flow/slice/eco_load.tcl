# The routed slice as the ECO's sessions time it: the database of the given stage with its nets
# renamed apart from their cells, the cells' and memories' views at the slow and fast corners, the
# extracted parasitics and the flow's constraints. The port budgets count from a register near
# the mean clock arrival, which the constraints choose when they are read, so the parasitics come
# first. The caller reads them again after, since a load set by the constraints is timed wrongly
# until they are.
proc load_routed_slice {{stage route}} {
    global build_dir vts platform_dir
    read_db $build_dir/$stage.odb
    rename_nets_apart_from_cells
    source $platform_dir/liberty_suppressions.tcl
    define_corners slow fast
    foreach corner {slow fast} {
        foreach lib [concat [cell_libs $corner $vts] [memory_libs]] {
            read_liberty -corner $corner $lib
        }
    }
    source $platform_dir/setRC.tcl
    foreach corner {slow fast} {
        read_spef -corner $corner $build_dir/$stage.spef
    }
    set ::clock_tree_built 1
    read_constraints constraints/macsec_slice_flow.sdc
}
