name,figure,value
lsd_stripe,bench_cycles,29204
lsd_stripe,bench_px_per_clock,11.753
lsd_stripe,bench_stall_pct,2.055
lsd_stripe,cell_area_um2,19015.5
lsd_stripe,core_area_um2,46189.4
lsd_stripe,die_area_um2,46189.4
lsd_stripe,excepted_endpoints,0
lsd_stripe,exceptions,3
lsd_stripe,hold_slack_ns,0.007855
lsd_stripe,period_ns,0.714
lsd_stripe,power_mw,104.179
lsd_stripe,setup_slack_ns,0.015977
lsd_stripe,synth_cells,115098
lsd_stripe,timed_endpoints,118016
lsd_stripe,wire_length_um,791784
lsd_top,bench_cycles,29204
lsd_top,bench_px_per_clock,11.753
lsd_top,bench_stall_pct,2.055
lsd_top,cell_area_um2,13624
lsd_top,core_area_um2,352488
lsd_top,die_area_um2,352502
lsd_top,excepted_endpoints,599
lsd_top,exceptions,14
lsd_top,hold_slack_ns,0.003438
lsd_top,max_delays_ns,0.714
lsd_top,period_ns,0.714
lsd_top,power_mw,639.828
lsd_top,setup_slack_ns,0.021113
lsd_top,synth_cells,64968
lsd_top,timed_endpoints,108343
lsd_top,wire_length_um,806272
lsd_top_revb,bench_cycles,29204
lsd_top_revb,bench_px_per_clock,11.753
lsd_top_revb,bench_stall_pct,2.055
lsd_top_revb,cell_area_um2,13749
lsd_top_revb,core_area_um2,331338
lsd_top_revb,die_area_um2,331352
lsd_top_revb,excepted_endpoints,599
lsd_top_revb,exceptions,14
lsd_top_revb,hold_slack_ns,0.002758
lsd_top_revb,max_delays_ns,0.714
lsd_top_revb,period_ns,0.714
lsd_top_revb,power_mw,640.042
lsd_top_revb,setup_slack_ns,0.009436
lsd_top_revb,synth_cells,64968
lsd_top_revb,timed_endpoints,108343
lsd_top_revb,wire_length_um,761312
