# Scan insertion names some nets exactly as the cells that drive them, which a Verilog module and
# SPEF can't tell apart, so those nets take a suffix before any view or parasitics are written.
proc rename_nets_apart_from_cells {} {
    set block [ord::get_db_block]
    set renamed 0
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$block findInst $name] eq "NULL"} continue
        if {[$block findNet ${name}_net] ne "NULL"} {
            error "net ${name}_net exists already"
        }
        $net rename ${name}_net
        incr renamed
    }
    puts "nets renamed apart from their cells: $renamed"
}
