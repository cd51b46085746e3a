name,figure,value
tx_scheduler,bench_cycles_per_doorbell,3
tx_scheduler,bench_cycles_per_doorbell_ring_load,3.047
tx_scheduler,bench_cycles_per_return,3
tx_scheduler,bench_cycles_per_selection,3
tx_scheduler,bench_doorbell_to_select_cycles,7
tx_scheduler,cell_area_um2,2152.11
tx_scheduler,core_area_um2,9869.79
tx_scheduler,die_area_um2,10416.2
tx_scheduler,excepted_endpoints,176
tx_scheduler,exceptions,16
tx_scheduler,hold_slack_ns,0.010182
tx_scheduler,max_delays_ns,1.12
tx_scheduler,period_ns,1.12
tx_scheduler,power_mw,140.73
tx_scheduler,setup_slack_ns,0.031368
tx_scheduler,synth_cells,13941
tx_scheduler,timed_endpoints,16189
tx_scheduler,wire_length_um,196300
tx_scheduler_eco,bench_cycles_per_doorbell,3
tx_scheduler_eco,bench_cycles_per_doorbell_ring_load,3.047
tx_scheduler_eco,bench_cycles_per_return,3
tx_scheduler_eco,bench_cycles_per_selection,3
tx_scheduler_eco,bench_doorbell_to_select_cycles,7
tx_scheduler_eco,cell_area_um2,2152.75
tx_scheduler_eco,core_area_um2,9869.79
tx_scheduler_eco,die_area_um2,10416.2
tx_scheduler_eco,excepted_endpoints,176
tx_scheduler_eco,exceptions,16
tx_scheduler_eco,hold_slack_ns,0.012124
tx_scheduler_eco,max_delays_ns,1.12
tx_scheduler_eco,period_ns,1.12
tx_scheduler_eco,power_mw,140.734
tx_scheduler_eco,setup_slack_ns,0.029096
tx_scheduler_eco,synth_cells,14102
tx_scheduler_eco,timed_endpoints,16189
tx_scheduler_eco,wire_length_um,196605
tx_scheduler_reduced,bench_cycles_per_doorbell,3
tx_scheduler_reduced,bench_cycles_per_doorbell_ring_load,3.047
tx_scheduler_reduced,bench_cycles_per_return,3
tx_scheduler_reduced,bench_cycles_per_selection,3
tx_scheduler_reduced,bench_doorbell_to_select_cycles,7
tx_scheduler_reduced,cell_area_um2,2184.7
tx_scheduler_reduced,core_area_um2,9433.55
tx_scheduler_reduced,die_area_um2,9975.34
tx_scheduler_reduced,excepted_endpoints,176
tx_scheduler_reduced,exceptions,16
tx_scheduler_reduced,hold_slack_ns,0.008154
tx_scheduler_reduced,max_delays_ns,1.12
tx_scheduler_reduced,period_ns,1.12
tx_scheduler_reduced,power_mw,140.889
tx_scheduler_reduced,setup_slack_ns,0.016514
tx_scheduler_reduced,synth_cells,13941
tx_scheduler_reduced,timed_endpoints,16189
tx_scheduler_reduced,wire_length_um,202989
tx_scheduler_reduced_eco,bench_cycles_per_doorbell,3
tx_scheduler_reduced_eco,bench_cycles_per_doorbell_ring_load,3.047
tx_scheduler_reduced_eco,bench_cycles_per_return,3
tx_scheduler_reduced_eco,bench_cycles_per_selection,3
tx_scheduler_reduced_eco,bench_doorbell_to_select_cycles,7
tx_scheduler_reduced_eco,cell_area_um2,2185.48
tx_scheduler_reduced_eco,core_area_um2,9433.55
tx_scheduler_reduced_eco,die_area_um2,9975.34
tx_scheduler_reduced_eco,excepted_endpoints,176
tx_scheduler_reduced_eco,exceptions,16
tx_scheduler_reduced_eco,hold_slack_ns,0.012216
tx_scheduler_reduced_eco,max_delays_ns,1.12
tx_scheduler_reduced_eco,period_ns,1.12
tx_scheduler_reduced_eco,power_mw,140.892
tx_scheduler_reduced_eco,setup_slack_ns,0.016407
tx_scheduler_reduced_eco,synth_cells,14102
tx_scheduler_reduced_eco,timed_endpoints,16189
tx_scheduler_reduced_eco,wire_length_um,203152
