set design lsd_top
set flow_dir $::env(FLOW_DIR)
set partition_dir [expr {[info exists ::env(PARTITION_DIR)] ? $::env(PARTITION_DIR) : "[file dirname $flow_dir]/lsd_stripe"}]

# floorplan: six partitions in two rows with the spine between
set site asap7sc7p5t
set channel 10.0
set edge 4.0
set spine 74.5
set height_step 13.5
set strip_share 0.06
set spine_after_strip 45.0
set macro_halo 2.0
set tap_distance 25

# pins: west and east in the band of the spine that the strip change keeps, north over the north-row
# channels, south under the south-row channels
set pin_margin 0.5
set south_west_pins {clk_core rst_core_n scan_en scan_mode}
set south_east_pins {clk_noc rst_noc_n}
set scan_ports 112

# power grid: the M5 straps, which pins keep clear of
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 0.3
set pin_keepout 0.3

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layer_horizontal M4
set pin_layer_vertical M5

# constraints
set sdc_func constraints/lsd_top.func.sdc
set sdc_shift constraints/lsd_top.shift.sdc

# scan: clock, first chain, chains; the partitions' chains 0 to 95 pass straight through
set scan_chains {clk_core 96 15 clk_noc 111 1}
set max_chain_length 1600
set synchronizer_stages {sync_stage1 sync_stage2 {rst_sync_n[0]} {rst_sync_n[1]}}

# placement: the status outputs' registers stand beside the north pins, since the placer kept them in the
# spine; fixed at their pins too, the stream outputs' registers pulled the reset tree apart (-250 ps)
set port_registers {vc_*}

# ports held by case analysis in func, buffered at their pins by hand
set case_ports {scan_en scan_mode}
set case_port_buffer BUFx4_ASAP7_75t_R

# repair may change a cell's threshold, since SLVT stays far under its share of 25%
set keep_threshold 0
set place_density 0.60
set dont_use {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7* ICG*}

# clock tree: hold is repaired at the fast corner too; the partitions' clock pins are balanced by the
# latency that their views give
set timing_corners {SS FF}
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx12f_ASAP7_75t_L}
set clock_leaf_buffer BUFx4_ASAP7_75t_L
set sram_buffer_offset 3.0
set clock_max_skew 20
set hold_margin 4

# hold repair aims at the margin alone: the padding that the repair adds for coupling beyond it, which no
# limit asks for, took some 7,000 cells at global route
set hold_padding 0

# the west port registers take their inputs at a minimum delay of 0 from the mean clock arrival, which the
# derates of a 560 ps tree leave some 40 ps short of hold at the fast corner; they are clocked this far ahead
# of the mean at that corner instead of behind 200 ps of hold cells
set port_registers_ahead {u_ingress.skid_beat* u_ingress.head_beat*}
set port_register_lead 60
set port_register_reach 150

# the other port registers are held within this much of their mean at the slow corner, by a buffer in front of
# those that the tree clocks earlier
set port_skew_aim 25

# on the routed design the flow's extraction reads the earliest leaves some 9 ps further ahead of the mean than
# sign-off's (revision B in run 15: u_ingress.lane_enable 45.0 ps ahead against 36.1 ps), so the routed balance
# buffers the port registers that it reads 36 ps ahead or more
set port_skew_routed_aim 36

# scan chains ordered again after the tree, in stretches of this many flops, grouped by clock gate: the merge's word
# store has 32 gates whose registers lie interleaved, and hops between two gates' trees pass about 100 ps of separate
# clock path each, whose derates cost hold cells; stretches of 256 leave some 1,900 such hops of 11,400, at about 3.5% more wire
set scan_order_bin 256

# revision B, an ECO on revision A's netlist, keeps its logic: the chains keep revision A's order, and repair
# sizes and buffers only
set keep_logic [info exists ::env(FLOW_ECO)]
if {$keep_logic} { unset scan_order_bin }

# its West port registers stay on the tree: in the narrower spine the early nets lie far from the West edge, and
# clusters fed from them came out 108 ps ahead of the mean at SS, which cost the beat registers' setup (-3.1 ps)
if {$keep_logic} { unset port_register_lead }

# its routed repair may spend 2 ps of the hold margin: with sizing and buffers alone, the rounds that closed setup
# took a little hold and were undone at 4 ps
if {$keep_logic} { set eco_hold_margin 2 }

# its tree clocked the partition copies' registers some 50 ps ahead of the top's own at SS (run 15), where revision
# A's were 24 ps ahead, so that flat timing, which counts the port budgets from the whole block's mean, found the
# West inputs 20 ps short of hold; its tree stage delays each copy's clock until its registers stand within 10 ps
if {$keep_logic} {
  set copy_balance_aim 10
  set copy_balance_rounds 4
}

# revision B's narrower spine packs the merge's cells closer, and there one call of the routed repair ends short of
# its setup target as the new wires go round the crowding; a second call starts again from the first one's routed
# result
if {$keep_logic} { set eco_repair_calls 2 }

# setup slack that the routed ECO stage keeps in hand, since the sign-off extraction read the West input
# paths 3.9 ps slower than the flow's own (-3.5 ps against +0.4 ps at 4601314)
set eco_setup_margin 10

# the routed ECO stages and the final report time each port from the mean clock arrival of the corner at hand,
# as sign-off does, not from the one reference register that the SDC shares between the corners
# (flow/port_budgets.tcl); the partition signed off without this and keeps its layout
set port_budgets_at_corner_means 1

# flat timing of the whole chip counts the port budgets from the whole block's mean clock arrival, which the partition
# copies' registers hold 10 ps ahead of the top's own at FF (run 15), so the routed ECO stages repair the West inputs'
# hold from the earlier of the two means
set port_hold_reference flat

# detailed route and fill
set route_iterations 64
set hold_rounds 3
set route_markers_allowed 20
set fillers {FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL}
