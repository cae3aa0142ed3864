source flow/settings/$::env(FLOW_DESIGN).tcl
source flow/libraries.tcl
read_db $flow_dir/4_1_global.odb
read_sdc $sdc_func

set db [ord::get_db]
set block [ord::get_db_block]
set link_buffer [$db findMaster BUFx2_ASAP7_75t_R]

# the net on a pin, made if the pin is open
proc pin_net {block inst pin label} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $label]
    $iterm connect $net
  }
  return $net
}

# the RTL ties each scan output low, through a tie cell or a buffer behind one; the whole cone goes, or its net
# keeps the port's name and becomes a second driver of the port in the written netlist
proc remove_constant_driver {block net} {
  if {[llength [$net getBTerms]] > 0} return
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      return
    }
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_constant_driver $block $input
    }
  }
}

foreach {clock first count} $scan_chains {
  set flops {}
  foreach cell [all_registers -clock $clock -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
  set total [llength $flops]
  # too few chains for the flops is left to the floorplan check, so that placement still goes on
  if {$total > $count * $max_chain_length} {
    puts "scan stitch: $total flops on $clock need more than $count chains of $max_chain_length"
  }

  # slices by x with equal counts; each chain runs up the west half of its slice and down the east half
  set flops [lsort -integer -index 1 $flops]
  for {set chain 0} {$chain < $count} {incr chain} {
    set slice [lrange $flops [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
    set half [expr {[llength $slice] / 2}]
    set up [lsort -integer -index 2 [lrange $slice 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $slice $half end]]
    set order [lmap entry [concat $up $down] { lindex $entry 0 }]

    # a synchronizer's first stage is followed by its own second stage where both are in this chain, and never
    # ends a chain; the database escapes the brackets of bus bits in register names, and a glob pattern would
    # take them as a character set, so names are compared as plain text without the escapes
    foreach {first_stage second_stage} $synchronizer_stages {
      foreach inst $order {
        set name [string map {\\ {}} [$inst getName]]
        if {[string first $first_stage $name] < 0} continue
        set partner {}
        foreach candidate $order {
          if {[string map {\\ {}} [$candidate getName]] eq [string map [list $first_stage $second_stage] $name]} {
            set partner $candidate
          }
        }
        if {$partner eq {}} continue
        set rest [lsearch -all -inline -not -exact $order $partner]
        set at [lsearch -exact $rest $inst]
        set order [linsert $rest [expr {$at + 1}] $partner]
      }
      set last [lindex $order end]
      if {[string first $first_stage [string map {\\ {}} [$last getName]]] >= 0} {
        set order [linsert [lrange $order 0 end-2] end $last [lindex $order end-1]]
      }
    }

    # scan_in to the first SI, each QN to the next SI, the last QN through a buffer to scan_out
    set index [expr {$first + $chain}]
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set source [$scan_in getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block [$scan_in getName]]
      $scan_in connect $source
    }
    set position 0
    foreach inst $order {
      [$inst findITerm SI] connect $source
      set source [pin_net $block $inst QN scan_link_${index}_$position]
      incr position
    }
    set port [$block findBTerm "scan_out\[$index\]"]
    set old [$port getNet]
    $port disconnect
    remove_constant_driver $block $old
    set net [$block findNet [$port getName]]
    if {$net ne "NULL"} {
      set net [odb::dbNet_create $block scan_out_net_$index]
    } else {
      set net [odb::dbNet_create $block [$port getName]]
    }
    $port connect $net
    set buffer [odb::dbInst_create $block $link_buffer scan_out_buffer_$index]
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    $buffer setLocation [[$port getBBox] xMin] [[$port getBBox] yMin]
    $buffer setPlacementStatus PLACED
    puts "scan chain $index on $clock: [llength $order] flops"
  }
}

global_connect
write_db $flow_dir/4_2_stitch.odb
write_def $flow_dir/4_2_stitch.def
