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
proc port_budgets_at_corner_means {sdc_file slow fast} {
  set in [open $sdc_file]
  set lines [split [read $in] \n]
  close $in
  set offsets [dict create]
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
  puts "port budgets: $moved port delays re-issued"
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
