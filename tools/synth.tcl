# gatesyn tools/synth.tcl TOP OUT_DIR SDC FILES..
# LSD_BLACKBOX names a hardened module read through its slow Liberty view in LSD_BLACKBOX_LIB.
lassign $argv top out_dir sdc
set files [lrange $argv 3 end]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

set_thread_count $::env(FLOW_THREADS)

# slow corner, three thresholds, macros last
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_64x256.lib
if {[info exists ::env(LSD_BLACKBOX)] && $::env(LSD_BLACKBOX) ne ""} {
  read_liberty $::env(LSD_BLACKBOX_LIB)
}

read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(PLATFORM_DIR)/lef/fakeram_256x64.lef
read_lef $::env(PLATFORM_DIR)/lef/fakeram7_64x256.lef

# DFFHQx4 has no scan twin and the scan flops come in after the floorplan
set_dont_use {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# registers as written, for the scan swap and the checks against the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# the tracker's tables are register arrays by design
set_memory_limit 131072

# leakage price that keeps SLVT near a fifth of the cells
set_layout_estimate -figures {leak_price 0.3}

read_rtl -top $top -unit_per_file $files
if {[info exists ::env(LSD_BLACKBOX)] && $::env(LSD_BLACKBOX) ne ""} {
  read_rtl -blackbox $::env(LSD_BLACKBOX)
}
read_sdc -read_dir /opt/signoff $sdc

# the root clock gates stay as instantiated
set_dont_touch [get_cells -hierarchical *u_icg*]

# inner stages guide eqcheck and leave the netlist as it is
synthesize -stages $out_dir/stages
report_results
report_cell_usage > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
write_netlist $out_dir/synth.v
