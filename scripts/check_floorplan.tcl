set level $::env(CHECK_LEVEL)
source flow/settings/$level.tcl
source flow/lef.tcl
if {[catch { read_def $::env(CHECK_DEF) } message]} {
  puts "FAIL read: $message"
  exit 1
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures 0
set checks 0

proc um {value} { expr {double($value) / $::dbu} }

proc judge {name ok detail} {
  incr ::checks
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

proc near {a b} { expr {abs($a - $b) < 0.06} }

set macros {}
set partitions {}
set cells {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    lappend cells $inst
  } else {
    lappend macros $inst
    if {[[$inst getMaster] getName] eq "lsd_stripe"} { lappend partitions $inst }
  }
}

# utilization: cells, taps and macros over the core
if {$level eq "lsd_stripe"} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set used [expr {$area / ([um [$core dx]] * [um [$core dy]])}]
  judge utilization [expr {$utilization == 0.62 && $used >= 0.60 && $used <= 0.68}] \
    [format "outline set at %.0f%%, %.1f%% at placement, allowed 60 to 68%%" [expr {100 * $utilization}] [expr {100 * $used}]]
} elseif {![llength $partitions]} {
  judge outline 0 "no partition is placed"
  puts "CHECK $level: [expr {$checks - $failures}] passed, $failures failed"
  exit 1
} else {
  set partition [[lindex $partitions 0] getMaster]
  set width [um [$partition getWidth]]
  set height [um [$partition getHeight]]
  set die_height [um [$die dy]]
  set least [expr {2 * $height + $spine + 2 * $edge}]
  set steps [expr {$die_height / $height_step}]
  judge outline [expr {[near [um [$die dx]] [expr {3 * $width + 2 * $channel + 2 * $edge}]] \
    && abs($steps - round($steps)) < 1e-6 && $die_height >= $least && $die_height < $least + $height_step}] \
    [format "die %.3f x %.3f um from a partition of %.3f x %.3f um" [um [$die dx]] $die_height $width $height]
  set spine_a [expr {$die_height - 2 * $height - 2 * $edge}]
  set spine_b [expr {$spine_a - $strip_share * $die_height}]
  judge spine [expr {$spine_a >= $spine && $spine_b >= $spine_after_strip}] \
    [format "%.2f um in revision A, %.2f um after the strip change" $spine_a $spine_b]
}

# keep-outs: no cell inside a macro's halo, and the planned channels
set intruders 0
set halo [expr {round($macro_halo * $dbu) - 1}]
set zones [lmap macro $macros {
  set box [$macro getBBox]
  list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}]
foreach inst $cells {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} continue
  set cell [$inst getBBox]
  set x0 [$cell xMin]
  set y0 [$cell yMin]
  set x1 [$cell xMax]
  set y1 [$cell yMax]
  foreach zone $zones {
    lassign $zone zx0 zy0 zx1 zy1
    if {$x1 > $zx0 && $x0 < $zx1 && $y1 > $zy0 && $y0 < $zy1} { incr intruders }
  }
}
judge keepout [expr {$intruders == 0}] "$intruders cells within $macro_halo um of a macro"

# macro places and orientations
set orient_faults {}
if {$level eq "lsd_stripe"} {
  set right [um [$core xMax]]
  set top [um [$core yMax]]
  set bank_x {}
  set buffer_x {}
  foreach macro $macros {
    set box [$macro getBBox]
    set name [[$macro getMaster] getName]
    if {$name eq "fakeram7_64x256"} {
      lappend bank_x [um [$box xMin]]
      if {[near [um [$box xMax]] $right]} {
        if {[$macro getOrient] ne "R0"} { lappend orient_faults "[$macro getName] [$macro getOrient]" }
      } elseif {[$macro getOrient] ne "MY"} {
        lappend orient_faults "[$macro getName] [$macro getOrient]"
      }
      if {[um [$box yMin]] < $top - 2 * [um [$box getDY]] - $bank_gap - 0.06} { lappend orient_faults "[$macro getName] below the group" }
    } else {
      lappend buffer_x [um [$box xMin]]
      if {[$macro getOrient] ne "MY"} { lappend orient_faults "[$macro getName] [$macro getOrient]" }
    }
  }
  set bank_x [lsort -real -unique $bank_x]
  set buffer_x [lsort -real -unique $buffer_x]
  set bank_width [um [[[ord::get_db] findMaster fakeram7_64x256] getWidth]]
  set buffer_width [um [[[ord::get_db] findMaster fakeram_256x64] getWidth]]
  judge channels [expr {[llength $bank_x] == 2 && [near [expr {[lindex $bank_x 1] - [lindex $bank_x 0] - $bank_width}] $bank_channel] \
    && [llength $buffer_x] == 2 && [near [lindex $buffer_x 0] 0] \
    && [near [expr {[lindex $buffer_x 1] - $buffer_width}] $buffer_channel]}] \
    "bank columns at $bank_x, row-buffer columns at $buffer_x"
} else {
  foreach macro $partitions {
    regexp {(\d+)} [$macro getName] -> index
    set box [$macro getBBox]
    set north [expr {[$box yMin] > [$die dy] / 2}]
    set wanted [expr {$index < 3 ? "R0" : "MX"}]
    set x [expr {$edge + ($index % 3) * ([um [$box getDX]] + $channel)}]
    if {$north != ($index < 3) || [$macro getOrient] ne $wanted || abs([um [$box xMin]] - $x) > 0.06} {
      lappend orient_faults "[$macro getName] [$macro getOrient] at [um [$box xMin]]"
    }
  }
  set partition_height [um [[[lindex $partitions 0] getMaster] getHeight]]
  set kept_top [expr {$edge + $partition_height + $spine_b}]
  foreach macro $macros {
    if {$macro in $partitions} continue
    set box [$macro getBBox]
    if {[$macro getOrient] ne "R0" || [um [$box yMin]] < $edge + $partition_height || [um [$box yMax]] > $kept_top} {
      lappend orient_faults "[$macro getName] [$macro getOrient] outside the kept spine"
    }
  }
}
judge orientation [expr {[llength $orient_faults] == 0}] \
  [expr {[llength $orient_faults] ? [join $orient_faults {, }] : "[llength $macros] macros as planned"}]

# pin sides
proc pin_box {name} {
  set term [$::block findBTerm $name]
  return [[lindex [$term getBPins] 0] getBBox]
}
set side_faults {}
if {$level eq "lsd_stripe"} {
  set width [um [$die dx]]
  foreach {patterns from to} $pin_groups {
    foreach pattern $patterns {
      foreach term [$block getBTerms] {
        if {[$term getSigType] in {POWER GROUND} || ![string match $pattern [$term getName]]} continue
        set box [pin_box [$term getName]]
        set x [um [$box xMin]]
        if {[$box yMin] != 0 || $x < $from * $width - 0.1 || $x > $to * $width + 0.1} {
          lappend side_faults [$term getName]
        }
      }
    }
  }
} else {
  set partition_height [um [[[lindex $partitions 0] getMaster] getHeight]]
  set partition_width [um [[[lindex $partitions 0] getMaster] getWidth]]
  set band_low [expr {$edge + $partition_height}]
  set band_high [expr {$band_low + $spine_after_strip}]
  set channels [list [expr {$edge + $partition_width}] [expr {$edge + 2 * $partition_width + $channel}]]
  foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set name [$term getName]
    set box [pin_box $name]
    set x [um [$box xMin]]
    set y [um [$box yMin]]
    set in_channel 0
    foreach start $channels {
      if {$x >= $start && $x <= $start + $channel} { set in_channel 1 }
    }
    switch -glob $name {
      pix_* { set ok [expr {[$box xMin] == [$die xMin] && $y >= $band_low && $y <= $band_high}] }
      seg_* { set ok [expr {[$box xMax] == [$die xMax] && $y >= $band_low && $y <= $band_high}] }
      vc_* { set ok [expr {[$box yMax] == [$die yMax] && $in_channel}] }
      default { set ok [expr {[$box yMin] == [$die yMin] && $in_channel}] }
    }
    if {!$ok} { lappend side_faults $name }
  }
}
judge pins [expr {[llength $side_faults] == 0}] \
  [expr {[llength $side_faults] ? "misplaced: [lrange $side_faults 0 9]" : "every signal pin on its planned edge and span"}]

# routing layers: the settings and every pin within the locked top layer
set limits [open signoff/$level.limits.toml]
regexp {top_layer = "(M\d)"} [read $limits] -> locked_layer
close $limits
set highest [lindex [split $signal_layers -] 1]
set above {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [[[ord::get_db_tech] findLayer $locked_layer] getRoutingLevel]} {
        lappend above [$term getName]
      }
    }
  }
}
judge layers [expr {$highest eq $locked_layer && [llength $above] == 0}] \
  "signals routed on $signal_layers against a locked top layer of $locked_layer, [llength $above] pins above it"

# scan chains: follow each from scan_in through SI and QN to scan_out
proc sinks_through_buffers {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach term [$net getBTerms] { lappend found [list port [$term getName]] }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match {BUF*} $master] || [string match {INV*} $master] || [string match {HB*} $master]} {
        lappend queue [[$inst findITerm Y] getNet]
      } else {
        lappend found [list $inst [[$iterm getMTerm] getName]]
      }
    }
  }
  return $found
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# the port at the root of a register's clock, through buffers, inverters and clock gates
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  set walked {}
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set name [$net getName]
    if {[dict exists $::clock_roots $name]} {
      set root [dict get $::clock_roots $name]
      break
    }
    lappend walked $name
    set root ""
    foreach term [$net getBTerms] { set root [$term getName] }
    if {$root ne ""} break
    set driver [net_driver $net]
    if {$driver eq ""} break
    set pin [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set net [[$driver findITerm $pin] getNet]
  }
  foreach name $walked { dict set ::clock_roots $name $root }
  return $root
}
set clock_roots [dict create]

set chained [dict create]
set chain_faults {}
set chain_lengths {}
foreach {clock first count} $scan_chains {
  set flops 0
  foreach inst $cells {
    if {[string match SDFH* [[$inst getMaster] getName]] && [clock_source $inst] eq $clock} { incr flops }
  }
  if {$count < ceil($flops / double($max_chain_length))} {
    lappend chain_faults "$clock has $flops flops for $count chains"
  }
  for {set chain $first} {$chain < $first + $count} {incr chain} {
    set term [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$term eq "NULL" ? "NULL" : [$term getNet]}]
    set length 0
    set last ""
    while {$net ne "NULL"} {
      set next ""
      set ended 0
      foreach sink [sinks_through_buffers $net] {
        lassign $sink inst pin
        if {$inst eq "port" && $pin eq "scan_out\[$chain\]"} { set ended 1 }
        if {$inst ne "port" && $pin eq "SI"} { set next $inst }
      }
      if {$next eq ""} break
      if {[dict exists $chained [$next getName]]} {
        lappend chain_faults "chain $chain meets [$next getName] twice"
        break
      }
      dict set chained [$next getName] $chain
      if {[clock_source $next] ne $clock} { lappend chain_faults "chain $chain holds [$next getName] of another clock" }
      set last $next
      incr length
      set net [[$next findITerm QN] getNet]
    }
    if {!$ended} { lappend chain_faults "chain $chain does not reach scan_out\[$chain\]" }
    if {$length > $max_chain_length} { lappend chain_faults "chain $chain has $length flops" }
    foreach {first_stage second_stage} $synchronizer_stages {
      if {$last ne "" && [string match *$first_stage* [$last getName]]} {
        lappend chain_faults "chain $chain ends on the synchronizer stage [$last getName]"
      }
    }
    lappend chain_lengths $length
  }
}
set loose 0
foreach inst $cells {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $chained [$inst getName]]} { incr loose }
}
if {$loose} { lappend chain_faults "$loose scan flops on no chain" }

# at the top, the partitions' chains pass from the top's ports straight to the partitions' pins, as many
# a partition as its abstract has scan inputs
if {$level eq "lsd_top"} {
  set partition_chains [llength [lmap term [[[lindex $partitions 0] getMaster] getMTerms] {
    expr {[string match {scan_in\[*\]} [$term getName]] ? 1 : [continue]}
  }]]
  foreach macro $partitions {
    regexp {(\d+)} [$macro getName] -> index
    for {set chain 0} {$chain < $partition_chains} {incr chain} {
      set port [expr {$partition_chains * $index + $chain}]
      set found 0
      foreach sink [sinks_through_buffers [[$block findBTerm "scan_in\[$port\]"] getNet]] {
        if {[lindex $sink 0] eq $macro && [lindex $sink 1] eq "scan_in\[$chain\]"} { set found 1 }
      }
      foreach sink [sinks_through_buffers [[$macro findITerm "scan_out\[$chain\]"] getNet]] {
        if {[lindex $sink 0] eq "port" && [lindex $sink 1] eq "scan_out\[$port\]"} { incr found }
      }
      if {$found != 2} { lappend chain_faults "scan port $port does not pass through [$macro getName]" }
    }
  }
}
judge chains [expr {[llength $chain_faults] == 0}] \
  [expr {[llength $chain_faults] ? [join [lrange $chain_faults 0 5] {; }] : "[dict size $chained] flops in chains of $chain_lengths"}]

puts "CHECK $level: [expr {$checks - $failures}] passed, $failures failed"
exit [expr {$failures > 0}]
