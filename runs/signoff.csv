name,figure,value
llme_slice-base,bench_events_per_kcycle,500
llme_slice-base,bench_taker_to_fill_cycles,6
llme_slice-base,cell_area_um2,13007.4
llme_slice-base,core_area_um2,33319.4
llme_slice-base,die_area_um2,34947.7
llme_slice-base,excepted_endpoints,11308
llme_slice-base,exceptions,20
llme_slice-base,hold_slack_ns,0.008881
llme_slice-base,max_delays_ns,11.111
llme_slice-base,period_ns,1.111
llme_slice-base,power_mw,53.7679
llme_slice-base,setup_slack_ns,0.088388
llme_slice-base,synth_cells,88356
llme_slice-base,timed_endpoints,66705
llme_slice-base,wire_length_um,754942
llme_slice-late,bench_events_per_kcycle,500
llme_slice-late,bench_taker_to_fill_cycles,6
llme_slice-late,cell_area_um2,13124.7
llme_slice-late,core_area_um2,33319.4
llme_slice-late,die_area_um2,34947.7
llme_slice-late,eco_changed_cells_pct,20.9947
llme_slice-late,excepted_endpoints,11308
llme_slice-late,exceptions,20
llme_slice-late,hold_slack_ns,0.003153
llme_slice-late,max_delays_ns,11.111
llme_slice-late,period_ns,1.111
llme_slice-late,power_mw,54.2753
llme_slice-late,setup_slack_ns,0.061349
llme_slice-late,synth_cells,88356
llme_slice-late,timed_endpoints,66705
llme_slice-late,wire_length_um,756923
llme_slice-eco1,bench_events_per_kcycle,500
llme_slice-eco1,bench_taker_to_fill_cycles,6
llme_slice-eco1,cell_area_um2,13126.3
llme_slice-eco1,core_area_um2,33319.4
llme_slice-eco1,die_area_um2,34947.7
llme_slice-eco1,eco1_changed_cells_pct,0.0191419
llme_slice-eco1,excepted_endpoints,11308
llme_slice-eco1,exceptions,20
llme_slice-eco1,hold_slack_ns,0.003153
llme_slice-eco1,max_delays_ns,11.111
llme_slice-eco1,period_ns,1.111
llme_slice-eco1,power_mw,54.2775
llme_slice-eco1,setup_slack_ns,0.061349
llme_slice-eco1,synth_cells,89109
llme_slice-eco1,timed_endpoints,66705
llme_slice-eco1,wire_length_um,757058
