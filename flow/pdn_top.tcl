source flow/settings/$::env(FLOW_DESIGN).tcl
source flow/libraries.tcl
read_db $flow_dir/1_floorplan.odb

source flow/grid_top.tcl

write_db $flow_dir/2_pdn.odb
write_def $flow_dir/2_pdn.def
