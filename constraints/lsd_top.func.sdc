# clk_core and clk_noc
create_clock -name clk_core -period 714 [get_ports clk_core]
create_clock -name clk_noc -period 1000 [get_ports clk_noc]
set_clock_uncertainty -setup 20 [get_clocks clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_noc]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_noc}]

# the clocks are asynchronous: the output FIFO's Gray pointers and the flush handshake enter the first stage
# of an lsd_sync, so each path into a first stage is bounded to one core period and its hold check dropped
set sync_inputs [get_pins {u_egress.u_sync_*.sync_stage1*/D}]
set_max_delay -ignore_clock_latency 714 -to $sync_inputs
set_false_path -hold -to $sync_inputs

# the NoC side reads a FIFO word only after the synchronized write pointer has passed its entry, so the word
# has stood for two NoC cycles; its read path is bounded like a crossing
set fifo_words [get_cells {u_egress.storage*}]
set_max_delay -ignore_clock_latency 714 -from $fifo_words -to [get_clocks clk_noc]
set_false_path -hold -from $fifo_words -to [get_clocks clk_noc]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# scan is off in func: the scan enable and the test mode are tied low by the tester
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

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

# west: pixels from the frame fetcher
set_input_delay {*}$core -max 320 [get_ports {pix_tdata* pix_tuser* pix_tlast pix_tvalid}]
set_input_delay {*}$core -min 0 [get_ports {pix_tdata* pix_tuser* pix_tlast pix_tvalid}]
set_output_delay {*}$core -max 320 [get_ports pix_tready]
set_output_delay {*}$core -min 0 [get_ports pix_tready]

# east: segment records to the NoC router
set_input_delay {*}$noc -max 500 [get_ports seg_tready]
set_input_delay {*}$noc -min 0 [get_ports seg_tready]
set_output_delay {*}$noc -max 500 [get_ports {seg_tdata* seg_tlast seg_tvalid}]
set_output_delay {*}$noc -min 0 [get_ports {seg_tdata* seg_tlast seg_tvalid}]

# north: vision controller
set_output_delay {*}$core -max 360 [get_ports {vc_irq* vc_status*}]
set_output_delay {*}$core -min 0 [get_ports {vc_irq* vc_status*}]

# south: scan chains 0 to 110 run on clk_core and chain 111 on clk_noc
set core_scan {}
for {set chain 0} {$chain < 111} {incr chain} { lappend core_scan $chain }
set_input_delay {*}$core -max 360 [get_ports [lmap chain $core_scan { format {scan_in[%d]} $chain }]]
set_input_delay {*}$core -min 0 [get_ports [lmap chain $core_scan { format {scan_in[%d]} $chain }]]
set_output_delay {*}$core -max 360 [get_ports [lmap chain $core_scan { format {scan_out[%d]} $chain }]]
set_output_delay {*}$core -min 0 [get_ports [lmap chain $core_scan { format {scan_out[%d]} $chain }]]
set_input_delay {*}$noc -max 360 [get_ports {scan_in[111]}]
set_input_delay {*}$noc -min 0 [get_ports {scan_in[111]}]
set_output_delay {*}$noc -max 360 [get_ports {scan_out[111]}]
set_output_delay {*}$noc -min 0 [get_ports {scan_out[111]}]

# scan data is not used in func: scan_en is 0, so SI is never selected and scan_out carries no defined
# value; the chains cross the die from the north row to the south pins and are timed in shift instead
set_false_path -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]
