# Port budgets at each corner's own mean clock arrival.
#
# The SDC counts every port budget from one reference register, the one whose clock arrival lies nearest the mean
# (at_mean_arrival). With the slow and the fast corner loaded together, as in the flow's repair stages, that is the
# register nearest the mean at both corners at once; sign-off times one corner a run and takes the register nearest
# that corner's mean. On run 10's routed top the shared register stood 10.8 ps ahead of the mean at SS and 8.0 ps at
# FF, so the flow read setup on the West inputs 11 ps better than sign-off did (+15.9 ps against +4.0 ps) and added
# hold delay that sign-off does not ask for.
#
# port_budgets_at_corner_means re-issues each port delay of the SDC that counts from a reference register, with the
# late (-max) value moved by the slow corner's difference and the early (-min) value by the fast corner's, so that
# at those corners the flow times each port as sign-off does. The SDC itself is unchanged and stays what sign-off
# reads. A port delay line that it cannot read stops the stage.
#
# With hold_reference flat, an input's early (-min) value counts from the earlier of the top's mean and the whole
# block's mean at the fast corner. Flat timing of the whole chip counts the port
# budgets from the whole block's mean, which the partition copies' registers hold down, and the top's repair must
# meet that reading too; the late values and the outputs, for which the earlier reference is the easier one, stay.
proc port_budgets_at_corner_means {sdc_file slow fast {hold_reference top}} {
  set in [open $sdc_file]
  set lines [split [read $in] \n]
  close $in
  set offsets [dict create]
  set hold_offsets [dict create]
  set moved 0
  foreach line $lines {
    set line [string trim $line]
    if {![regexp {^set_(input|output)_delay\M} $line]} continue
    if {![regexp {^set_(input|output)_delay \{\*\}\$(\w+) -(max|min) (\S+)( -add_delay)? (.+)$} $line -> kind var side value add ports]} {
      error "port_budgets_at_corner_means: cannot read '$line' in $sdc_file"
    }
    set options [set ::$var]
    set at [lsearch -exact $options -reference_pin]
    if {$at < 0} continue
    set clock [lindex $options [expr {[lsearch -exact $options -clock] + 1}]]
    set reference [get_pins [lindex $options [expr {$at + 1}]]]
    set corner [expr {$side eq "max" ? $slow : $fast}]
    if {![dict exists $offsets $clock $corner]} {
      dict set offsets $clock $corner [expr {[mean_clock_arrival $clock $corner] - [reference_mid_arrival $reference $clock $corner]}]
    }
    set offset [dict get $offsets $clock $corner]
    if {$hold_reference eq "flat" && $kind eq "input" && $side eq "min"} {
      if {![dict exists $hold_offsets $clock]} {
        set mean [tcl::mathfunc::min [mean_clock_arrival $clock $fast] [flat_mean_arrival $clock $fast]]
        dict set hold_offsets $clock [expr {$mean - [reference_mid_arrival $reference $clock $fast]}]
      }
      set offset [dict get $hold_offsets $clock]
    }
    # a later reference moves an input's arrival later and an output's required time later
    set delay [expr {$kind eq "input" ? $value + $offset : $value - $offset}]
    uplevel #0 [list set_${kind}_delay {*}$options -$side $delay {*}[expr {$add ne "" ? "-add_delay" : ""}] \
      [uplevel #0 [list subst $ports]]]
    incr moved
  }
  dict for {clock corners} $offsets {
    dict for {corner offset} $corners {
      puts [format "port budgets: %s at %s counted from its mean, %+.1f ps from the shared reference" $clock $corner $offset]
    }
  }
  dict for {clock offset} $hold_offsets {
    puts [format "port budgets: %s inputs' early values counted from the flat reading, %+.1f ps from the shared reference" $clock $offset]
  }
  puts "port budgets: $moved port delays re-issued"
}

# the whole block's mean clock arrival at one corner, as flat timing reads it: the top's own registers, and each
# partition copy's registers at the arrival on its clock pin plus the mean and count that its view folder gives
proc flat_mean_arrival {clock corner} {
  set copies [get_cells -quiet -filter "ref_name == lsd_stripe" *]
  set own 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne "lsd_stripe"} { incr own }
  }
  set sum [expr {$own * [mean_clock_arrival $clock $corner]}]
  set count $own
  if {[llength $copies]} {
    set file $::partition_dir/abstract/lsd_stripe_$corner.clock
    set in [open $file]
    set figures [read $in]
    close $in
    # a clock that the file does not list has no register in the partition
    if {![regexp -line "^$clock (\\S+) (\\d+)$" $figures -> inside registers]} { set copies {} }
    foreach copy $copies {
      set at [reference_mid_arrival [get_pins [get_full_name $copy]/$clock] $clock $corner]
      set sum [expr {$sum + $registers * ($at + $inside)}]
      incr count $registers
    }
  }
  set mean [expr {$sum / $count}]
  puts [format "flat mean: %s at %s %.1f ps over %d registers, %d of them the top's own" $clock $corner $mean $count $own]
  return $mean
}

# midway between the early and the late arrival of the clock's rising edge at a register's clock pin, at one corner
proc reference_mid_arrival {pin clock corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 6 $pin }
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "reference_mid_arrival: no arrival of $clock at [get_full_name $pin] at $corner"
  }
  expr {($early + $late) / 2}
}
