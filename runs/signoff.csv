name,figure,value
llme_slice-base,bench_events_per_kcycle,500
llme_slice-base,bench_taker_to_fill_cycles,6
llme_slice-base,cell_area_um2,13391.2
llme_slice-base,core_area_um2,32599
llme_slice-base,die_area_um2,34209.8
llme_slice-base,excepted_endpoints,11330
llme_slice-base,exceptions,20
llme_slice-base,hold_slack_ns,0.0081
llme_slice-base,max_delays_ns,11.111
llme_slice-base,period_ns,1.111
llme_slice-base,power_mw,36.1883
llme_slice-base,setup_slack_ns,0.056262
llme_slice-base,synth_cells,82237
llme_slice-base,timed_endpoints,67099
llme_slice-base,wire_length_um,784919
llme_slice-late,bench_events_per_kcycle,500
llme_slice-late,bench_taker_to_fill_cycles,6
llme_slice-late,cell_area_um2,13794.9
llme_slice-late,core_area_um2,32599
llme_slice-late,die_area_um2,34209.8
llme_slice-late,eco_changed_cells_pct,28.8793
llme_slice-late,excepted_endpoints,11330
llme_slice-late,exceptions,20
llme_slice-late,hold_slack_ns,0.005628
llme_slice-late,max_delays_ns,11.111
llme_slice-late,period_ns,1.111
llme_slice-late,power_mw,36.8684
llme_slice-late,setup_slack_ns,0.020182
llme_slice-late,synth_cells,82237
llme_slice-late,timed_endpoints,67099
llme_slice-late,wire_length_um,790372
