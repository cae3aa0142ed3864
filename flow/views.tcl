source flow/settings/$::env(FLOW_DESIGN).tcl
source flow/libraries.tcl
source flow/report.tcl
set_thread_count $::env(FLOW_THREADS)
set stage_dir [expr {[info exists ::env(FLOW_STAGE_DIR)] ? $::env(FLOW_STAGE_DIR) : $flow_dir}]
set views_dir $stage_dir/abstract
read_db $stage_dir/final.odb
file mkdir $views_dir

# constraints without the driving cells, which the model would count into every arc
set kept {}
set sdc [open $sdc_func]
foreach line [split [read $sdc] \n] {
  if {![string match set_driving_cell* $line]} { lappend kept $line }
}
close $sdc
set views_sdc $views_dir/views_$corner.sdc
set out [open $views_sdc w]
puts $out [join $kept \n]
close $out

# timing of the built tree on extracted wires
set ::clock_tree_built 1
read_sdc $views_sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
read_extraction $platform/rcx_patterns.rules $views_dir/views_$corner.spef

# one corner a session, so that each view keeps its own clock-to-output
write_timing_model -library_name ${design}_$corner $views_dir/${design}_$corner.lib

# mean clock arrival and register count of each clock from its port, which the level above adds to the arrival at
# the copy's clock pin where it estimates the whole block's mean
set out [open $views_dir/${design}_$corner.clock w]
foreach clock [all_clocks] {
  set registers [llength [all_registers -clock $clock -clock_pins]]
  puts $out [format "%s %.3f %d" [get_name $clock] [mean_clock_arrival $clock] $registers]
}
close $out

# layout, netlist, parasitics and constraints once, with the slow view
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/${design}_cover.lef

  # the cover obstruction hid the signal pins and reached past the edge, so the router of the level above found
  # no legal way into any pin; each pin gets a corridor through it from the edge, as wide as the spacing to wide
  # metal on either side and that spacing plus a wire deeper than the pin, since the cover counts as wide metal
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set corridors [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set side [$layer getSpacing [$die dx] 0]
        set depth [expr {$side + [$layer getWidth]}]
        set x0 [$box xMin]
        set y0 [$box yMin]
        set x1 [$box xMax]
        set y1 [$box yMax]
        set far [expr {[$die dx] + [$die dy]}]
        if {$y0 <= [$die yMin]} {
          set corridor [list [expr {$x0 - $side}] -$far [expr {$x1 + $side}] [expr {$y1 + $depth}]]
        } elseif {$y1 >= [$die yMax]} {
          set corridor [list [expr {$x0 - $side}] [expr {$y0 - $depth}] [expr {$x1 + $side}] $far]
        } elseif {$x0 <= [$die xMin]} {
          set corridor [list -$far [expr {$y0 - $side}] [expr {$x1 + $depth}] [expr {$y1 + $side}]]
        } else {
          set corridor [list [expr {$x0 - $depth}] [expr {$y0 - $side}] $far [expr {$y1 + $side}]]
        }
        dict lappend corridors [$layer getName] $corridor
      }
    }
  }

  # each cover rectangle less the corridors, in bands between the corridors' edges
  proc carve {rect corridors dbu} {
    lassign [lmap value $rect { expr {round($value * $dbu)} }] x0 y0 x1 y1
    set edges [list $y0 $y1]
    foreach corridor $corridors {
      foreach y [list [lindex $corridor 1] [lindex $corridor 3]] { if {$y > $y0 && $y < $y1} { lappend edges $y } }
    }
    set edges [lsort -integer -unique $edges]
    set rects {}
    foreach bottom [lrange $edges 0 end-1] top [lrange $edges 1 end] {
      set gaps {}
      foreach corridor $corridors {
        lassign $corridor cx0 cy0 cx1 cy1
        if {$cy0 <= $bottom && $cy1 >= $top && $cx1 > $x0 && $cx0 < $x1} { lappend gaps [list $cx0 $cx1] }
      }
      set x $x0
      foreach gap [lsort -integer -index 0 $gaps] {
        lassign $gap gx0 gx1
        if {$gx0 > $x} { lappend rects [list $x $bottom $gx0 $top] }
        set x [expr {max($x, $gx1)}]
      }
      if {$x < $x1} { lappend rects [list $x $bottom $x1 $top] }
    }
    return $rects
  }

  set in [open $views_dir/${design}_cover.lef]
  set lines [split [read $in] \n]
  close $in
  set out [open $views_dir/$design.lef w]
  set obstruction 0
  set layer ""
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} { set obstruction 1 }
    if {$obstruction} { regexp {^\s*LAYER\s+(\S+)} $line -> layer }
    if {$obstruction && [dict exists $corridors $layer] && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
      foreach rect [carve [list $x0 $y0 $x1 $y1] [dict get $corridors $layer] $dbu] {
        puts $out "     RECT  [join [lmap value $rect { format %.3f [expr {double($value) / $dbu}] }]] ;"
      }
      continue
    }
    puts $out $line
  }
  close $out
  puts "abstract: [dict size $corridors] pin layers given corridors, [llength [concat {*}[dict values $corridors]]] pins"

  write_verilog $views_dir/$design.v
  write_spef $views_dir/$design.spef
  write_sdc $views_dir/$design.sdc
}
