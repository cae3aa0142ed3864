set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_64x256.lef
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cells, macros and signal pins: the supply straps of this session's copy go, since they hide the placement
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial]} continue
  foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
  foreach term [$net getBTerms] { odb::dbBTerm_destroy $term }
}
save_image -resolution 0.2 $::env(PICTURE_PNG)
if {![file exists $::env(PICTURE_PNG)]} {
  error "no picture written to $::env(PICTURE_PNG)"
}
