name,figure,value
llme_slice-base,bench_events_per_kcycle,500
llme_slice-base,bench_taker_to_fill_cycles,6
llme_slice-base,cell_area_um2,13522.7
llme_slice-base,core_area_um2,32599
llme_slice-base,die_area_um2,34209.8
llme_slice-base,excepted_endpoints,11330
llme_slice-base,exceptions,20
llme_slice-base,hold_slack_ns,0.007188
llme_slice-base,max_delays_ns,11.111
llme_slice-base,period_ns,1.111
llme_slice-base,power_mw,36.3478
llme_slice-base,setup_slack_ns,0.057779
llme_slice-base,synth_cells,84802
llme_slice-base,timed_endpoints,67103
llme_slice-base,wire_length_um,792998
llme_slice-late,bench_events_per_kcycle,500
llme_slice-late,bench_taker_to_fill_cycles,6
llme_slice-late,cell_area_um2,13934.4
llme_slice-late,core_area_um2,32599
llme_slice-late,die_area_um2,34209.8
llme_slice-late,eco_changed_cells_pct,31.1599
llme_slice-late,excepted_endpoints,11330
llme_slice-late,exceptions,20
llme_slice-late,hold_slack_ns,0.012018
llme_slice-late,max_delays_ns,11.111
llme_slice-late,period_ns,1.111
llme_slice-late,power_mw,37.1
llme_slice-late,setup_slack_ns,0.031702
llme_slice-late,synth_cells,84802
llme_slice-late,timed_endpoints,67103
llme_slice-late,wire_length_um,798970
