name,figure,value
bce_bank,bench_cycles,5468
bce_bank,bench_lookups_per_cycle,4
bce_bank,bench_steady_end_ns,3982.5
bce_bank,bench_steady_start_ns,766.5
bce_bank,bench_updates_per_cycle,4
bce_bank,cell_area_um2,4342.39
bce_bank,core_area_um2,10202.1
bce_bank,die_area_um2,10422.4
bce_bank,excepted_endpoints,388
bce_bank,exceptions,10
bce_bank,hold_slack_ns,0.01549
bce_bank,max_delays_ns,11.0714
bce_bank,period_ns,1.0714
bce_bank,power_mw,17.1514
bce_bank,setup_slack_ns,0.041369
bce_bank,synth_cells,27059
bce_bank,timed_endpoints,10928
bce_bank,wire_length_um,300651
bce_bank_b,bench_cycles,5468
bce_bank_b,bench_lookups_per_cycle,4
bce_bank_b,bench_steady_end_ns,3982.5
bce_bank_b,bench_steady_start_ns,766.5
bce_bank_b,bench_updates_per_cycle,4
bce_bank_b,cell_area_um2,4342.39
bce_bank_b,core_area_um2,10202.1
bce_bank_b,die_area_um2,10422.4
bce_bank_b,excepted_endpoints,388
bce_bank_b,exceptions,10
bce_bank_b,hold_slack_ns,0.01049
bce_bank_b,max_delays_ns,11.0714
bce_bank_b,period_ns,1.0714
bce_bank_b,power_mw,17.1514
bce_bank_b,setup_slack_ns,0.041369
bce_bank_b,synth_cells,27059
bce_bank_b,timed_endpoints,10928
bce_bank_b,wire_length_um,300651
bce_tracker,bench_cycles,5468
bce_tracker,bench_lookups_per_cycle,4
bce_tracker,bench_steady_end_ns,3982.5
bce_tracker,bench_steady_start_ns,766.5
bce_tracker,bench_updates_per_cycle,4
bce_tracker,cell_area_um2,5214.67
bce_tracker,core_area_um2,11116.9
bce_tracker,die_area_um2,11347.9
bce_tracker,excepted_endpoints,436
bce_tracker,exceptions,10
bce_tracker,hold_slack_ns,0.010305
bce_tracker,max_delays_ns,11.0714
bce_tracker,period_ns,1.0714
bce_tracker,power_mw,13.7251
bce_tracker,setup_slack_ns,0.039561
bce_tracker,synth_cells,28298
bce_tracker,timed_endpoints,23584
bce_tracker,wire_length_um,269199
bce_tracker_b,bench_cycles,5468
bce_tracker_b,bench_lookups_per_cycle,4
bce_tracker_b,bench_steady_end_ns,3982.5
bce_tracker_b,bench_steady_start_ns,766.5
bce_tracker_b,bench_updates_per_cycle,4
bce_tracker_b,cell_area_um2,5215.11
bce_tracker_b,core_area_um2,11116.9
bce_tracker_b,die_area_um2,11347.9
bce_tracker_b,excepted_endpoints,436
bce_tracker_b,exceptions,10
bce_tracker_b,hold_slack_ns,0.004938
bce_tracker_b,max_delays_ns,11.0714
bce_tracker_b,period_ns,1.0714
bce_tracker_b,power_mw,13.7254
bce_tracker_b,setup_slack_ns,0.039607
bce_tracker_b,synth_cells,28298
bce_tracker_b,timed_endpoints,23584
bce_tracker_b,wire_length_um,269208
dunnart_bce,bench_cycles,5468
dunnart_bce,bench_lookups_per_cycle,4
dunnart_bce,bench_steady_end_ns,3982.5
dunnart_bce,bench_steady_start_ns,766.5
dunnart_bce,bench_updates_per_cycle,4
dunnart_bce,cell_area_um2,1211.41
dunnart_bce,core_area_um2,67263.7
dunnart_bce,die_area_um2,67676.9
dunnart_bce,excepted_endpoints,28
dunnart_bce,exceptions,7
dunnart_bce,hold_slack_ns,0.014085
dunnart_bce,max_delays_ns,11.0714
dunnart_bce,period_ns,1.0714
dunnart_bce,power_mw,87.0829
dunnart_bce,setup_slack_ns,0.125943
dunnart_bce,synth_cells,3267
dunnart_bce,timed_endpoints,7240
dunnart_bce,wire_length_um,167440
dunnart_bce_b,bench_cycles,5468
dunnart_bce_b,bench_lookups_per_cycle,4
dunnart_bce_b,bench_steady_end_ns,3982.5
dunnart_bce_b,bench_steady_start_ns,766.5
dunnart_bce_b,bench_updates_per_cycle,4
dunnart_bce_b,cell_area_um2,1211.41
dunnart_bce_b,core_area_um2,67263.7
dunnart_bce_b,die_area_um2,67676.9
dunnart_bce_b,excepted_endpoints,28
dunnart_bce_b,exceptions,7
dunnart_bce_b,hold_slack_ns,0.009085
dunnart_bce_b,max_delays_ns,11.0714
dunnart_bce_b,period_ns,1.0714
dunnart_bce_b,power_mw,87.0832
dunnart_bce_b,setup_slack_ns,0.125943
dunnart_bce_b,synth_cells,3267
dunnart_bce_b,timed_endpoints,7240
dunnart_bce_b,wire_length_um,167440
