source flow/common/asap7.tcl
source flow/common/openroad.tcl
source flow/slice/settings.tcl

read_lef $tech_lef
foreach lef [concat [cell_lefs $vts] [memory_lefs]] {
    read_lef $lef
}
read_libraries slow $vts
read_verilog $build_dir/synth.v
link_design $design
read_constraints constraints/macsec_slice_flow.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use

# outline
set side $floorplan_core_side
set margin $floorplan_core_margin
set die [expr {$side + 2 * $margin}]
initialize_floorplan -site $site -die_area [list 0 0 $die $die] \
    -core_area [list $margin $margin [expr {$margin + $side}] [expr {$margin + $side}]]
source $platform_dir/openRoad/make_tracks.tcl

# synthesis buffers and shared ties
# A buffer between two ports must stay, or both ports end on one net. The slice's own LVS
# accepts that, and the top's reads it as a short between two of its nets (dout_data[116] to
# dout_data[101] and two more pairs in top-signoff-1).
set port_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set ported 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [llength [$net getBTerms]]} {
            incr ported
        }
    }
    if {$ported == 2} {
        lappend port_buffers [get_cells [$inst getName]]
    }
}
set_dont_touch $port_buffers
remove_buffers
unset_dont_touch $port_buffers
repair_tie_fanout -separation 5 [lindex $synth_tie_low 0]/[lindex $synth_tie_low 1]
repair_tie_fanout -separation 5 [lindex $synth_tie_high 0]/[lindex $synth_tie_high 1]

# Memories stand on the core edges with their pins, all on the left side of the LEF view,
# facing the logic. Each stands back from the north and south edges by the port band, which
# holds the port registers, and its y is a multiple of the M4 pitch so that its pins meet tracks.
# A north or south memory's middle is then moved to the nearest M7 pair of the top.
set core_box [[ord::get_db_block] getCoreArea]
set x0 [ord::dbu_to_microns [$core_box xMin]]
set y0 [ord::dbu_to_microns [$core_box yMin]]
set y1 [ord::dbu_to_microns [$core_box yMax]]
set m4_pitch 0.048
foreach {master edge orient along pitch} $floorplan_memories {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend names [$inst getName]
        }
    }
    if {![llength $names]} {
        error "no instance of $master"
    }
    set height [ord::dbu_to_microns [[[ord::get_db] findMaster $master] getHeight]]
    set width [ord::dbu_to_microns [[[ord::get_db] findMaster $master] getWidth]]
    set index 0
    foreach name [lsort $names] {
        set offset [expr {$along + $index * $pitch}]
        switch $edge {
            west {
                set x $x0
                set y [expr {$y0 + $offset}]
            }
            north {
                set x [expr {$x0 + $offset}]
                set y [expr {$y1 - $floorplan_port_band - $height}]
            }
            south {
                set x [expr {$x0 + $offset}]
                set y [expr {$y0 + $floorplan_port_band}]
            }
        }
        if {$edge in {north south}} {
            set middle [expr {$x + $width / 2 - $die / 2}]
            set middle [expr {round($middle / $floorplan_memory_feed_pitch) * $floorplan_memory_feed_pitch}]
            set x [expr {round(($die / 2 + $middle - $width / 2) * 1000) / 1000.0}]
        }
        set y [expr {($edge eq "south" ? ceil($y / $m4_pitch - 1e-6) : floor($y / $m4_pitch + 1e-6)) * $m4_pitch}]
        place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
        incr index
    }
}

# taps, with rows cut around the memories to keep cells out of their halo
tapcell -distance $floorplan_tap_distance -halo_width_x $floorplan_halo -halo_width_y $floorplan_halo \
    -tapcell_master TAPCELL_ASAP7_75t_[lindex $vts 0] -endcap_master TAPCELL_ASAP7_75t_[lindex $vts 0]

# pins by interface, clk at the middle of the spine edge
set clock_x [expr {$die / 2}]
place_pin -pin_name clk -layer M5 -location [list $clock_x 0] -pin_size {0.024 0.4} -force_to_die_boundary
constrain_pins $floorplan_pins
place_pins -hor_layers M4 -ver_layers M5

check_memories
write_db $build_dir/floorplan.odb
