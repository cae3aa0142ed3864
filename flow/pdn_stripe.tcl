source flow/settings/$::env(FLOW_DESIGN).tcl
source flow/libraries.tcl
read_db $flow_dir/1_floorplan.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, followpins and straps; the M6 straps are the partition's supply pins
define_pdn_grid -name stripe -voltage_domains CORE -pins M6
add_pdn_stripe -grid stripe -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid stripe -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid stripe -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid stripe -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid stripe -layers {M1 M2}
add_pdn_connect -grid stripe -layers {M2 M5}
add_pdn_connect -grid stripe -layers {M5 M6}

# the SRAMs' M4 supply bars meet the M5 straps
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram7_64x256} \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $flow_dir/2_pdn.odb
write_def $flow_dir/2_pdn.def
