# scan chains ordered again against the built tree: the chain keeps its flops, and within each stretch of
# scan_order_bin flops along the stitched order the flops of one clock net stay together, the latest net first,
# so that a shift hop into another branch launches no earlier than it captures
set block [ord::get_db_block]
set clock_arrival [dict create]
foreach pin [all_registers -clock_pins] {
  dict set clock_arrival [get_full_name $pin] [get_property $pin arrival_min_rise]
}

proc plain_name {inst} { string map {\\ {}} [$inst getName] }

# the next flop of a chain behind a net, through buffers, or the pin that ends the chain
proc scan_load {net index} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq "scan_out\[$index\]"} { return [list end $bterm] }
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
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    lassign [scan_load [[$inst findITerm Y] getNet] $index] kind object
    if {$kind eq "flop"} { return [list flop $object] }
    if {$kind eq "end"} { return [list end $iterm] }
  }
  return ""
}

# buffers of the old links that now drive nothing
proc remove_dangling {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} return
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
  }
  if {$loads > 0 || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} return
  set input [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  remove_dangling $input
}

set ordered 0
foreach {clock first count} $scan_chains {
  for {set index $first} {$index < $first + $count} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set order {}
    set head ""
    while {1} {
      lassign [scan_load $net $index] kind object
      if {$kind eq "end"} {
        set tail $object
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
        set groups [dict create]
        foreach inst [lrange $part $start [expr {$start + $scan_order_bin - 1}]] {
          dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
        }
        set ranked {}
        dict for {clock_net members} $groups {
          set sum 0.0
          foreach inst $members { set sum [expr {$sum + [dict get $clock_arrival [plain_name $inst]/CLK]}] }
          lappend ranked [list [expr {$sum / [llength $members]}] $members]
        }
        foreach group [lsort -real -decreasing -index 0 $ranked] { lappend new {*}[lindex $group 1] }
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
