source flow/common/asap7.tcl
source flow/common/openroad.tcl
# the level (slice or top) names its settings, which set build_dir
source flow/$::env(FLOW_LEVEL)/settings.tcl
source flow/common/names.tcl

# Extraction drops the router's patches from the database, so it runs in a session of its
# own that saves nothing but the parasitics.
set stage $::env(FLOW_EXTRACT_STAGE)
read_db $build_dir/$stage.odb
rename_nets_apart_from_cells
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$stage.spef
