name,figure,value
aer_top,bench_events_per_cycle,2
aer_top,bench_latency_cycles,11
aer_top,bench_link_events_per_cycle,2
aer_top,bench_readout_cycles,1024
aer_top,cell_area_um2,2.47829e+06
aer_top,core_area_um2,5.65605e+06
aer_top,die_area_um2,5.77266e+06
aer_top,excepted_endpoints,31196
aer_top,exceptions,12
aer_top,hold_slack_ns,0.104632
aer_top,max_delays_ns,48.695
aer_top,period_ns,8.695
aer_top,power_mw,190.288
aer_top,setup_slack_ns,0.018451
aer_top,synth_cells,261842
aer_top,timed_endpoints,95068
aer_top,wire_length_um,7.59134e+06
aer_top_frame_number,bench_events_per_cycle,2
aer_top_frame_number,bench_latency_cycles,11
aer_top_frame_number,bench_link_events_per_cycle,2
aer_top_frame_number,bench_readout_cycles,1024
aer_top_frame_number,cell_area_um2,2.48138e+06
aer_top_frame_number,core_area_um2,5.65605e+06
aer_top_frame_number,die_area_um2,5.77266e+06
aer_top_frame_number,excepted_endpoints,31240
aer_top_frame_number,exceptions,12
aer_top_frame_number,hold_slack_ns,0.10461
aer_top_frame_number,max_delays_ns,48.695
aer_top_frame_number,period_ns,8.695
aer_top_frame_number,power_mw,190.481
aer_top_frame_number,setup_slack_ns,0.018841
aer_top_frame_number,synth_cells,261940
aer_top_frame_number,timed_endpoints,95200
aer_top_frame_number,wire_length_um,7.63136e+06
