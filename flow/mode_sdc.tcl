source flow/settings/$::env(FLOW_DESIGN).tcl
source flow/libraries.tcl
set_thread_count $::env(FLOW_THREADS)
set stage_dir [expr {[info exists ::env(FLOW_STAGE_DIR)] ? $::env(FLOW_STAGE_DIR) : $flow_dir}]
set mode $::env(FLOW_MODE)
read_db $stage_dir/final.odb

# the slow view's wires first, since the port budgets take their reference register from the built tree's arrivals
set ::clock_tree_built 1
read_spef $stage_dir/abstract/views_SS.spef
read_sdc [set sdc_$mode]
set_propagated_clock [all_clocks]

# the mode's constraints written out whole, each budget with its reference register named, so that they read
# without the procedures that placed the budgets
write_sdc $stage_dir/abstract/$design.$mode.sdc
