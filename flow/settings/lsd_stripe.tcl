set design lsd_stripe
set flow_dir $::env(FLOW_DIR)

# floorplan
set utilization 0.62
set site asap7sc7p5t
set row_height 0.27
set width_step 0.432
set height_step 2.16
set macro_halo 2.0
set tap_distance 25
set bank_channel 30.0
set bank_gap 2.16
set buffer_channel 10.0
set buffer_gap 2.16
set row_buffer_order {rb_raw rb_smooth rb_grad0 rb_grad1 rb_edge rb_seg}

# pins on the south edge, as shares of the width
set pin_groups {
  {pix_* cfg_* stripe_id*} 0.05 0.40
  {clk_core rst_n scan_*} 0.45 0.55
  {frag_* stat_*} 0.60 0.95
}

# power grid: the M5 straps, which pins keep clear of
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 0.3
set pin_keepout 0.3

# routing
set signal_layers M2-M6
set clock_layers M4-M6
set pin_layer_horizontal M4
set pin_layer_vertical M5

# constraints
set sdc_func constraints/lsd_stripe.func.sdc
set sdc_shift constraints/lsd_stripe.shift.sdc

# scan: clock, first chain, chains
set scan_chains {clk_core 0 16}
set max_chain_length 1600
set synchronizer_stages {}
# scan chains ordered again after the tree, in stretches of this many flops, grouped by clock gate and clock net, so
# that few shift hops pass between the separate branches of two gates
set scan_order_bin 256

# placement; the output registers are left to the placer
set port_registers {}
# ports held by case analysis in func, buffered at their pins by hand
set case_ports {scan_en}
set case_port_buffer BUFx4_ASAP7_75t_R

# repair may change a cell's threshold, since SLVT stays far under its share of 25%
set keep_threshold 0
set place_density 0.70
set dont_use {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7* ICG*}

# clock tree: hold is repaired at the fast corner too, and inside the partition with the margin that flat timing costs
set timing_corners {SS FF}
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx12f_ASAP7_75t_L}
set clock_leaf_buffer BUFx4_ASAP7_75t_L
set sram_buffer_offset 3.0
# each SRAM is clocked two levels of the tree above its nearest leaf, not one: with its 50 ps hold time, about 600 of
# its input pins fell short of the hold margin at the fast corner before repair (to -16 ps), while its inputs kept
# 108 ps of setup at the slow corner and its outputs follow 218 ps after its clock
set sram_clock_levels 2
set hold_margin 6

# setup slack that the routed ECO stage keeps in hand for the sign-off extraction
set eco_setup_margin 0

# detailed route and fill
set route_iterations 64
set hold_rounds 3
set route_markers_allowed 20
set fillers {FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL}
