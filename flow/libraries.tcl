set platform $::env(PLATFORM_DIR)

# one corner unless the stage names several; views and synthesis stay at one
if {![info exists corners]} {
  set corners [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "SS"}]
}
set corner [lindex $corners 0]
if {[llength $corners] > 1} {
  define_corners {*}$corners
}

# timing at each corner; the SRAMs have a typical view only
foreach view $corners {
  set scene [expr {[llength $corners] > 1 ? [list -corner $view] : {}}]
  foreach vt {LVT RVT SLVT} {
    read_liberty {*}$scene $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${view}_nldm_211120.lib.gz
    read_liberty {*}$scene $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${view}_nldm_220122.lib.gz
    read_liberty {*}$scene $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${view}_nldm_211120.lib.gz
    read_liberty {*}$scene $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${view}_nldm_211120.lib.gz
    read_liberty {*}$scene $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${view}_nldm_220123.lib
  }
  read_liberty {*}$scene $platform/lib/NLDM/fakeram_256x64.lib
  read_liberty {*}$scene $platform/lib/NLDM/fakeram7_64x256.lib

  # the routed partition, at the top
  if {$design eq "lsd_top"} {
    read_liberty {*}$scene $partition_dir/abstract/lsd_stripe_${view}.lib
  }
}
