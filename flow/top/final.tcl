source flow/common/asap7.tcl
source flow/common/openroad.tcl
source flow/top/settings.tcl
source flow/common/names.tcl

read_db $build_dir/eco.odb

# Every gap in the rows is filled with the fill of every flavour, because the placer fills beside
# each cell with its own implant. The list stays here, since any change to the settings file
# would rewrite the slice views that the whole top depends on.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect
check_supplies 0
rename_nets_apart_from_cells

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# Extraction comes after the database is written, because it drops the router's patches. The
# kit's extraction rules hold one process corner, so every corner's file carries the same
# parasitics under its own name.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach corner {slow typical fast} {
    file copy -force $build_dir/final.spef $build_dir/final_$corner.spef
}
