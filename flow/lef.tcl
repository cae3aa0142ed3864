set platform $::env(PLATFORM_DIR)

# technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_64x256.lef

# the placed partition, at the top
if {$design eq "lsd_top"} {
  read_lef $partition_dir/abstract/lsd_stripe.lef
}
