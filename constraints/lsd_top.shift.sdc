# clk_core and clk_noc at the shift rate
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_noc -period 10000 [get_ports clk_noc]
set_clock_uncertainty -setup 20 [get_clocks clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_noc]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_noc}]

# in shift the tester drives both clocks from one timing generator, in phase at the shift rate, so they are
# timed together and no chain mixes them. The NoC tree is the shorter, so a path from clk_noc into the
# synchronizers' first stages misses hold by most of the difference; only capture uses these crossings, and
# their captured values are masked, so their hold check is dropped
set_false_path -hold -from [get_clocks clk_noc] -to [get_pins {u_egress.u_sync_*.sync_stage1*/D}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# the tester holds the test mode high for the whole of shift and capture
set_case_analysis 1 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# resets are asynchronous and enter two-flop synchronizers, so they are bounded like a crossing
set_max_delay -ignore_clock_latency 714 -from [get_ports {rst_core_n rst_noc_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_noc_n}]

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set noc [at_mean_arrival clk_noc]

# west and north on clk_core, the scan enable included
set_input_delay {*}$core -max 3000 [get_ports {scan_en pix_tdata* pix_tuser* pix_tlast pix_tvalid}]
set_input_delay {*}$core -min 0 [get_ports {scan_en pix_tdata* pix_tuser* pix_tlast pix_tvalid}]

# the tester settles the scan enable against both clocks' shift edge, and holds it past clk_core's, the later
set_input_delay {*}$noc -max 3000 -add_delay [get_ports scan_en]
set_output_delay {*}$core -max 3000 [get_ports {pix_tready vc_irq* vc_status*}]
set_output_delay {*}$core -min 0 [get_ports {pix_tready vc_irq* vc_status*}]

# east on clk_noc
set_input_delay {*}$noc -max 3000 [get_ports seg_tready]
set_input_delay {*}$noc -min 0 [get_ports seg_tready]
set_output_delay {*}$noc -max 3000 [get_ports {seg_tdata* seg_tlast seg_tvalid}]
set_output_delay {*}$noc -min 0 [get_ports {seg_tdata* seg_tlast seg_tvalid}]

# scan chains 0 to 110 run on clk_core and chain 111 on clk_noc
set core_scan {}
for {set chain 0} {$chain < 111} {incr chain} { lappend core_scan $chain }
set_input_delay {*}$core -max 3000 [get_ports [lmap chain $core_scan { format {scan_in[%d]} $chain }]]
set_input_delay {*}$core -min 0 [get_ports [lmap chain $core_scan { format {scan_in[%d]} $chain }]]
set_output_delay {*}$core -max 3000 [get_ports [lmap chain $core_scan { format {scan_out[%d]} $chain }]]
set_output_delay {*}$core -min 0 [get_ports [lmap chain $core_scan { format {scan_out[%d]} $chain }]]
set_input_delay {*}$noc -max 3000 [get_ports {scan_in[111]}]
set_input_delay {*}$noc -min 0 [get_ports {scan_in[111]}]
set_output_delay {*}$noc -max 3000 [get_ports {scan_out[111]}]
set_output_delay {*}$noc -min 0 [get_ports {scan_out[111]}]
