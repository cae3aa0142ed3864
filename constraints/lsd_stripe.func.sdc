# clk_core
create_clock -name clk_core -period 714 [get_ports clk_core]
set_clock_uncertainty -setup 20 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# the SRAMs ship a typical view only, so they carry twice the derate at every corner
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]

# scan is off in func: the scan enable and the test mode are tied low by the tester
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

# pixels, configuration, records and status
set inputs [get_ports {rst_n pix_data* pix_valid pix_sof pix_eol cfg_addr* cfg_data* cfg_valid stripe_id* frag_ready}]
set_input_delay {*}$core -max 400 $inputs
set_input_delay {*}$core -min 0 $inputs
set outputs [get_ports {pix_ready frag_data* frag_valid frag_last stat_busy stat_overflow stat_frame_done}]
set_output_delay {*}$core -max 400 $outputs
set_output_delay {*}$core -min 0 $outputs

# scan data
set_input_delay {*}$core -max 400 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 400 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
