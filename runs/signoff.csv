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
