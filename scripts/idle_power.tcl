source flow/settings/$::env(FLOW_DESIGN).tcl
set corners $::env(FLOW_CORNER)
source flow/libraries.tcl
set_thread_count 4

# routed level on extracted wires
read_db $flow_dir/final.odb
read_sdc $sdc_func
set_propagated_clock [all_clocks]
read_spef $flow_dir/final.spef

# one report a run and scope
set jobs [open $::env(POWER_JOBS)]
set listing [split [string trim [read $jobs]] \n]
close $jobs
foreach job $listing {
  lassign $job name saif
  read_saif -scope $design $saif
  report_activity_annotation
  report_power -digits 6 -format json > $::env(POWER_DIR)/$name.power.json
}
