source flow/settings/lsd_top.tcl
set corners TT
source flow/libraries.tcl
set_thread_count 4

# routed top on extracted wires, with the workload's activity
read_db $flow_dir/final.odb
read_sdc $sdc_func
set_propagated_clock [all_clocks]
read_spef $flow_dir/final.spef
read_saif -scope $design $::env(IR_SAIF)
report_activity_annotation

# the partitions' views carry no power, so each copy draws what the partition's own run measured
set partition_watts [expr {$::env(IR_PARTITION_MW) / 1000.0}]
set copies 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "lsd_stripe"} continue
  set_pdnsim_inst_power -inst [$inst getName] -power $partition_watts
  incr copies
}
puts "partitions $copies"

# the platform gives M8 and M9 no resistance, so they take the upper layers' extracted figures
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1

# each net is fed along its M9 pins, a source every 10.8 um
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set volts [expr {[info exists ::env(IR_VOLTS)] ? $::env(IR_VOLTS) : 0.7}]
foreach net {VDD VSS} {
  set supply [expr {$net eq "VDD" ? $volts : 0.0}]
  set sources $::env(IR_OUT)/$net.sources.csv
  set out [open $sources w]
  set count 0
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getName] ne $net} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M9"} continue
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set width [expr {double([$box xMax] - [$box xMin]) / $dbu}]
        for {set y [expr {[$box yMin] / double($dbu) + 5.4}]} {$y < [$box yMax] / double($dbu)} {set y [expr {$y + 10.8}]} {
          puts $out [format "%.3f, %.3f, %.3f, %.3f" $x $y $width $supply]
          incr count
        }
      }
    }
  }
  close $out
  puts "sources $net $count"
  analyze_power_grid -net $net -vsrc $sources -voltage_file $::env(IR_OUT)/$net.voltage.csv
}
