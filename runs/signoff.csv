name,figure,value
tx_scheduler,bench_cycles_per_doorbell,3
tx_scheduler,bench_cycles_per_doorbell_ring_load,3.047
tx_scheduler,bench_cycles_per_return,3
tx_scheduler,bench_cycles_per_selection,3
tx_scheduler,bench_doorbell_to_select_cycles,7
tx_scheduler,cell_area_um2,2152.75
tx_scheduler,core_area_um2,9869.79
tx_scheduler,die_area_um2,10416.2
tx_scheduler,excepted_endpoints,176
tx_scheduler,exceptions,16
tx_scheduler,hold_slack_ns,0.012124
tx_scheduler,max_delays_ns,1.12
tx_scheduler,period_ns,1.12
tx_scheduler,power_mw,140.734
tx_scheduler,setup_slack_ns,0.029096
tx_scheduler,synth_cells,14102
tx_scheduler,timed_endpoints,16189
tx_scheduler,wire_length_um,196605
tx_scheduler_reduced,bench_cycles_per_doorbell,3
tx_scheduler_reduced,bench_cycles_per_doorbell_ring_load,3.047
tx_scheduler_reduced,bench_cycles_per_return,3
tx_scheduler_reduced,bench_cycles_per_selection,3
tx_scheduler_reduced,bench_doorbell_to_select_cycles,7
tx_scheduler_reduced,cell_area_um2,2185.48
tx_scheduler_reduced,core_area_um2,9433.55
tx_scheduler_reduced,die_area_um2,9975.34
tx_scheduler_reduced,excepted_endpoints,176
tx_scheduler_reduced,exceptions,16
tx_scheduler_reduced,hold_slack_ns,0.012216
tx_scheduler_reduced,max_delays_ns,1.12
tx_scheduler_reduced,period_ns,1.12
tx_scheduler_reduced,power_mw,140.892
tx_scheduler_reduced,setup_slack_ns,0.016407
tx_scheduler_reduced,synth_cells,14102
tx_scheduler_reduced,timed_endpoints,16189
tx_scheduler_reduced,wire_length_um,203152
