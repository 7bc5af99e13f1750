source flow/common/asap7.tcl
source flow/common/openroad.tcl
source flow/slice/settings.tcl

read_db $build_dir/floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, straps on M5 and M6, pins for the top on M6
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $pdn_m5_width -spacing $pdn_m5_spacing -pitch $pdn_m5_pitch -offset $pdn_m5_offset
add_pdn_stripe -grid core -layer M6 -width $pdn_m6_width -spacing $pdn_m6_spacing -pitch $pdn_m6_pitch -offset $pdn_m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# memories' M4 supply bars meet M5 straps of their own, tied to the core's M6 straps
define_pdn_grid -name memories -voltage_domains CORE -macro -cells $memory_masters -halo $pdn_memory_halo
add_pdn_stripe -grid memories -layer M5 -width $pdn_memory_m5_width -spacing $pdn_memory_m5_spacing -pitch $pdn_memory_m5_pitch -offset $pdn_memory_m5_offset
add_pdn_stripe -grid memories -layer M5 -width $pdn_memory_m5_width -spacing $pdn_memory_m5_spacing -pitch $pdn_memory_band_pitch -offset $pdn_memory_band_offset -number_of_straps 2
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen

check_supplies 0
write_db $build_dir/pdn.odb
