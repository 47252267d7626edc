name,figure,value
bce_bank,bench_cycles,5468
bce_bank,bench_lookups_per_cycle,4
bce_bank,bench_steady_end_ns,3982.5
bce_bank,bench_steady_start_ns,766.5
bce_bank,bench_updates_per_cycle,4
bce_bank,cell_area_um2,4364.71
bce_bank,core_area_um2,10202.1
bce_bank,die_area_um2,10422.4
bce_bank,excepted_endpoints,388
bce_bank,exceptions,10
bce_bank,hold_slack_ns,0.013128
bce_bank,max_delays_ns,11.0714
bce_bank,period_ns,1.0714
bce_bank,power_mw,17.2918
bce_bank,setup_slack_ns,0.02401
bce_bank,synth_cells,26630
bce_bank,timed_endpoints,10928
bce_bank,wire_length_um,319903
bce_bank_b,bench_cycles,5468
bce_bank_b,bench_lookups_per_cycle,4
bce_bank_b,bench_steady_end_ns,3982.5
bce_bank_b,bench_steady_start_ns,766.5
bce_bank_b,bench_updates_per_cycle,4
bce_bank_b,cell_area_um2,4364.95
bce_bank_b,core_area_um2,10202.1
bce_bank_b,die_area_um2,10422.4
bce_bank_b,excepted_endpoints,388
bce_bank_b,exceptions,10
bce_bank_b,hold_slack_ns,0.008129
bce_bank_b,max_delays_ns,11.0714
bce_bank_b,period_ns,1.0714
bce_bank_b,power_mw,17.2919
bce_bank_b,setup_slack_ns,0.024139
bce_bank_b,synth_cells,26630
bce_bank_b,timed_endpoints,10928
bce_bank_b,wire_length_um,319907
bce_tracker,bench_cycles,5468
bce_tracker,bench_lookups_per_cycle,4
bce_tracker,bench_steady_end_ns,3982.5
bce_tracker,bench_steady_start_ns,766.5
bce_tracker,bench_updates_per_cycle,4
bce_tracker,cell_area_um2,5261.32
bce_tracker,core_area_um2,11116.9
bce_tracker,die_area_um2,11347.9
bce_tracker,excepted_endpoints,436
bce_tracker,exceptions,10
bce_tracker,hold_slack_ns,0.013835
bce_tracker,max_delays_ns,11.0714
bce_tracker,period_ns,1.0714
bce_tracker,power_mw,13.9338
bce_tracker,setup_slack_ns,0.031202
bce_tracker,synth_cells,28552
bce_tracker,timed_endpoints,23584
bce_tracker,wire_length_um,276727
bce_tracker_b,bench_cycles,5468
bce_tracker_b,bench_lookups_per_cycle,4
bce_tracker_b,bench_steady_end_ns,3982.5
bce_tracker_b,bench_steady_start_ns,766.5
bce_tracker_b,bench_updates_per_cycle,4
bce_tracker_b,cell_area_um2,5261.86
bce_tracker_b,core_area_um2,11116.9
bce_tracker_b,die_area_um2,11347.9
bce_tracker_b,excepted_endpoints,436
bce_tracker_b,exceptions,10
bce_tracker_b,hold_slack_ns,0.008835
bce_tracker_b,max_delays_ns,11.0714
bce_tracker_b,period_ns,1.0714
bce_tracker_b,power_mw,13.9338
bce_tracker_b,setup_slack_ns,0.031246
bce_tracker_b,synth_cells,28552
bce_tracker_b,timed_endpoints,23584
bce_tracker_b,wire_length_um,276724
dunnart_bce,bench_cycles,5468
dunnart_bce,bench_lookups_per_cycle,4
dunnart_bce,bench_steady_end_ns,3982.5
dunnart_bce,bench_steady_start_ns,766.5
dunnart_bce,bench_updates_per_cycle,4
dunnart_bce,cell_area_um2,1205.87
dunnart_bce,core_area_um2,67263.7
dunnart_bce,die_area_um2,67676.9
dunnart_bce,excepted_endpoints,28
dunnart_bce,exceptions,7
dunnart_bce,hold_slack_ns,0.013091
dunnart_bce,max_delays_ns,11.0714
dunnart_bce,period_ns,1.0714
dunnart_bce,power_mw,87.8804
dunnart_bce,setup_slack_ns,0.141395
dunnart_bce,synth_cells,3267
dunnart_bce,timed_endpoints,7240
dunnart_bce,wire_length_um,159273
dunnart_bce_b,bench_cycles,5468
dunnart_bce_b,bench_lookups_per_cycle,4
dunnart_bce_b,bench_steady_end_ns,3982.5
dunnart_bce_b,bench_steady_start_ns,766.5
dunnart_bce_b,bench_updates_per_cycle,4
dunnart_bce_b,cell_area_um2,1205.87
dunnart_bce_b,core_area_um2,67263.7
dunnart_bce_b,die_area_um2,67676.9
dunnart_bce_b,excepted_endpoints,28
dunnart_bce_b,exceptions,7
dunnart_bce_b,hold_slack_ns,0.008091
dunnart_bce_b,max_delays_ns,11.0714
dunnart_bce_b,period_ns,1.0714
dunnart_bce_b,power_mw,87.8811
dunnart_bce_b,setup_slack_ns,0.141395
dunnart_bce_b,synth_cells,3267
dunnart_bce_b,timed_endpoints,7240
dunnart_bce_b,wire_length_um,159273
