# scan chains ordered again against the built tree: the chain keeps its flops, and within each stretch of
# scan_order_bin flops along the stitched order the flops behind one clock gate stay together, and within them the
# flops of one clock net, the latest first at each level, so that a shift hop into another branch launches no
# earlier than it captures and few hops pass between the separate trees of two gates
set block [ord::get_db_block]
set clock_arrival [dict create]
foreach pin [all_registers -clock_pins] {
  dict set clock_arrival [get_full_name $pin] [get_property $pin arrival_min_rise]
}

proc plain_name {inst} { string map {\\ {}} [$inst getName] }

# the clock gate, or the tree's root, above a clock net: up through the tree's buffers
set clock_source_of [dict create]
proc clock_source {net} {
  global clock_source_of
  set name [$net getName]
  if {[dict exists $clock_source_of $name]} { return [dict get $clock_source_of $name] }
  set source $name
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set input [[$inst findITerm A] getNet]
      if {$input ne "NULL"} { set source [clock_source $input] }
    } else {
      set source [$inst getName]
    }
  }
  dict set clock_source_of $name $source
  return $source
}

# hops of a chain's order that pass between two clock gates and between two clock nets, and their length
proc hop_counts {order} {
  set gates 0
  set nets 0
  set length 0
  set last ""
  foreach inst $order {
    set net [[$inst findITerm CLK] getNet]
    lassign [$inst getLocation] x y
    if {$last ne ""} {
      lassign $last last_net last_x last_y
      if {[$net getName] ne [$last_net getName]} { incr nets }
      if {[clock_source $net] ne [clock_source $last_net]} { incr gates }
      incr length [expr {abs($x - $last_x) + abs($y - $last_y)}]
    }
    set last [list $net $x $y]
  }
  return [list $gates $nets $length]
}
set hops_before {0 0 0}
set hops_after {0 0 0}
proc add_hops {sum counts} { lmap a $sum b $counts { expr {$a + $b} } }

# the next flop of a chain behind a net, through buffers and inverters that repair put on the link, or the pin
# nearest the scan output that ends the chain, and whether the link inverts
proc scan_load {net index} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq "scan_out\[$index\]"} { return [list end $bterm 0 port] }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
      return [list flop $inst]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match INV* $master]} continue
    lassign [scan_load [[$inst findITerm Y] getNet] $index] kind object inverted at
    if {$inverted eq ""} { set inverted 0 }
    # whether the cells that the new link passes by invert: all of them up to the next flop, and up to the cell
    # that drives the port at the end of the chain, which stays
    set inverted [expr {$inverted ^ [string match INV* $master]}]
    if {$kind eq "flop"} { return [list flop $object $inverted] }
    # the chain ends at the input of the cell that drives the port: a buffer or inverter nearer the flop may drive
    # the flop's function as well, and the new last flop must not take that over
    if {$kind eq "end" && $at eq "port"} { return [list end $iterm 0 pin] }
    if {$kind eq "end"} { return [list end $object $inverted pin] }
  }
  return ""
}

# buffers and inverters of the old links that now drive nothing
proc remove_dangling {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} return
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
  }
  if {$loads > 0 || $driver eq ""} return
  set master [[$driver getMaster] getName]
  if {![string match BUF* $master] && ![string match INV* $master]} return
  set input [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  remove_dangling $input
}

# groups of flops, the latest mean clock arrival first
proc rank_by_arrival {groups} {
  global clock_arrival
  set ranked {}
  foreach members $groups {
    set sum 0.0
    foreach inst $members { set sum [expr {$sum + [dict get $clock_arrival [plain_name $inst]/CLK]}] }
    lappend ranked [list [expr {$sum / [llength $members]}] $members]
  }
  lmap group [lsort -real -decreasing -index 0 $ranked] { lindex $group 1 }
}

set ordered 0
foreach {clock first count} $scan_chains {
  for {set index $first} {$index < $first + $count} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set order {}
    set head ""
    while {1} {
      lassign [scan_load $net $index] kind object inverted
      # the new links join a flop's output to the next flop's scan input straight, so a link that inverts
      # would change what the chain shifts
      if {$inverted ne "" && $inverted} { error "scan chain $index: the link after [llength $order] flops inverts" }
      if {$kind eq "end"} {
        set tail $object
        # the chain's end moves to the new last flop: the pin must be the scan output or the input of a cell that
        # drives that port and nothing else
        if {![catch {$tail getInst} end_cell]} {
          set driven [[$end_cell findITerm Y] getNet]
          set others [expr {[llength [$driven getITerms]] - 1}]
          if {$others != 0 || [llength [$driven getBTerms]] != 1} {
            error "scan chain $index ends at [$end_cell getName], which drives more than the scan output"
          }
        }
        break
      }
      if {$kind ne "flop"} { error "scan chain $index breaks after [llength $order] flops" }
      if {$head eq ""} { set head [[$object findITerm SI] getNet] }
      lappend order $object
      set net [[$object findITerm QN] getNet]
    }

    # the port registers, clocked ahead of the rest, end the chain, where no later flop follows them
    set normal {}
    set ahead {}
    foreach inst $order {
      if {[string match port_clock* [[[$inst findITerm CLK] getNet] getName]]} { lappend ahead $inst } else { lappend normal $inst }
    }
    set new {}
    foreach part [list $normal $ahead] {
      for {set start 0} {$start < [llength $part]} {incr start $scan_order_bin} {
        set gates [dict create]
        foreach inst [lrange $part $start [expr {$start + $scan_order_bin - 1}]] {
          dict lappend gates [clock_source [[$inst findITerm CLK] getNet]] $inst
        }
        foreach gate_group [rank_by_arrival [dict values $gates]] {
          set nets [dict create]
          foreach inst $gate_group { dict lappend nets [[[$inst findITerm CLK] getNet] getName] $inst }
          foreach net_group [rank_by_arrival [dict values $nets]] { lappend new {*}$net_group }
        }
      }
    }

    # a synchronizer's first stage keeps its own second stage behind it and never ends a chain
    foreach {first_stage second_stage} $synchronizer_stages {
      foreach inst $new {
        set name [plain_name $inst]
        if {[string first $first_stage $name] < 0} continue
        set partner {}
        foreach candidate $new {
          if {[plain_name $candidate] eq [string map [list $first_stage $second_stage] $name]} { set partner $candidate }
        }
        if {$partner eq {}} continue
        set rest [lsearch -all -inline -not -exact $new $partner]
        set new [linsert $rest [expr {[lsearch -exact $rest $inst] + 1}] $partner]
      }
      if {[string first $first_stage [plain_name [lindex $new end]]] >= 0} {
        set new [linsert [lrange $new 0 end-2] end [lindex $new end] [lindex $new end-1]]
      }
    }
    set hops_before [add_hops $hops_before [hop_counts $order]]
    set hops_after [add_hops $hops_after [hop_counts $new]]
    if {[llength $new] != [llength $order]} { error "scan chain $index: [llength $order] flops before, [llength $new] after" }

    set old_nets {}
    foreach inst $order {
      set scan_input [$inst findITerm SI]
      lappend old_nets [[$scan_input getNet] getName]
      $scan_input disconnect
    }
    lappend old_nets [[$tail getNet] getName]
    $tail disconnect

    set source $head
    set position 0
    foreach inst $new {
      [$inst findITerm SI] connect $source
      set output [$inst findITerm QN]
      set source [$output getNet]
      if {$source eq "NULL"} {
        set source [odb::dbNet_create $block scan_order_${index}_$position]
        $output connect $source
      }
      incr position
    }
    $tail connect $source
    foreach name [lsort -unique $old_nets] {
      set net [$block findNet $name]
      if {$net ne "NULL"} { remove_dangling $net }
    }
    incr ordered
  }
}
puts "scan chains ordered by clock arrival: $ordered"
set dbu [$block getDbUnitsPerMicron]
foreach label {before after} counts [list $hops_before $hops_after] {
  lassign $counts gates nets length
  puts [format "scan hops %s ordering: %d between clock gates, %d between clock nets, %.0f um long" $label $gates $nets \
    [expr {double($length) / $dbu}]]
}
