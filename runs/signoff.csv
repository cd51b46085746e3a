name,figure,value
tx_scheduler,bench_cycles_per_doorbell,3
tx_scheduler,bench_cycles_per_doorbell_ring_load,3.047
tx_scheduler,bench_cycles_per_return,3
tx_scheduler,bench_cycles_per_selection,3
tx_scheduler,bench_doorbell_to_select_cycles,7
tx_scheduler,cell_area_um2,2301.57
tx_scheduler,core_area_um2,9869.79
tx_scheduler,die_area_um2,10416.2
tx_scheduler,excepted_endpoints,176
tx_scheduler,exceptions,16
tx_scheduler,hold_slack_ns,-0.048791
tx_scheduler,max_delays_ns,1.12
tx_scheduler,period_ns,1.12
tx_scheduler,power_mw,140.869
tx_scheduler,setup_slack_ns,0.00047
tx_scheduler,synth_cells,13941
tx_scheduler,timed_endpoints,16189
tx_scheduler,wire_length_um,202572
