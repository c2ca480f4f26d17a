name,figure,value
kauri_qm,bench_bank_stride_commands_per_cycle,0.572
kauri_qm,bench_dequeue_latency_cycles,7
kauri_qm,bench_held_queue_wait_cycles,3
kauri_qm,bench_mix_commands_per_cycle,1
kauri_qm,bench_store_burst_commands_per_cycle,1
kauri_qm,bench_store_one_bank_commands_per_cycle,1
kauri_qm,bench_store_one_bank_enqueue_commands_per_cycle,1
kauri_qm,bench_store_one_bank_list_enqueue_commands_per_cycle,0.868
kauri_qm,bench_store_refill_wait_cycles,0
kauri_qm,bench_store_three_bank_commands_per_cycle,1
kauri_qm,cell_area_um2,15767.1
kauri_qm,core_area_um2,60349.5
kauri_qm,die_area_um2,62831.6
kauri_qm,excepted_endpoints,0
kauri_qm,exceptions,1
kauri_qm,hold_slack_ns,0.006463
kauri_qm,period_ns,1.111
kauri_qm,power_mw,173.852
kauri_qm,setup_slack_ns,0.007486
kauri_qm,synth_cells,108215
kauri_qm,timed_endpoints,86638
kauri_qm,wire_length_um,1.02114e+06
