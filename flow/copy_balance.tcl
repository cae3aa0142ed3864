# partition copies whose registers the tree clocks ahead of the top's own, at the slow corner: each copy's registers
# stand at the arrival on its clock pin plus the mean that its view folder gives, and a copy more than copy_balance_aim
# ahead of the top's mean gets a clock buffer in front of its pin, one a round
source flow/port_budgets.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slow_corner [lindex $timing_corners 0]
set in [open $partition_dir/abstract/lsd_stripe_$slow_corner.clock]
set figures [read $in]
close $in
if {![regexp -line {^clk_core (\S+) (\d+)$} $figures -> inside registers]} {
  error "copy balance: no clk_core figures in $partition_dir/abstract/lsd_stripe_$slow_corner.clock"
}

set added 0
for {set round 0} {$round < $copy_balance_rounds} {incr round} {
  set mean [mean_clock_arrival clk_core $slow_corner]
  set early {}
  foreach copy [get_cells -filter "ref_name == lsd_stripe" *] {
    set name [get_full_name $copy]
    set at [expr {[reference_mid_arrival [get_pins $name/clk_core] clk_core $slow_corner] + $inside}]
    puts [format "copy balance round %d: %s registers at %.1f ps, the top's mean %.1f ps" $round $name $at $mean]
    if {$at < $mean - $copy_balance_aim} { lappend early $name }
  }
  if {![llength $early]} break

  foreach name $early {
    set pin [[$block findInst $name] findITerm clk_core]
    lassign [$pin getAvgXY] found x y
    insert_buffer -buffer_cell $clock_root_buffer -load_pins [get_pins $name/clk_core] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name ${name}_balance_$round -net_name ${name}_balance_$round
    incr added
  }
  estimate_parasitics -placement
}
puts "copy balance: $added buffers"
