name,figure,value
pokhara_tlb,bench_micro_hit_latency_cycles,3
pokhara_tlb,bench_micro_lookups_per_cycle,8
pokhara_tlb,bench_random_shared_lookups_per_cycle,3.244
pokhara_tlb,bench_shared_hit_latency_cycles,7
pokhara_tlb,bench_shared_lookups_per_cycle,4
pokhara_tlb,cell_area_um2,16058.6
pokhara_tlb,core_area_um2,47490.4
pokhara_tlb,die_area_um2,49418.7
pokhara_tlb,excepted_endpoints,7188
pokhara_tlb,exceptions,12
pokhara_tlb,hold_slack_ns,0.005419
pokhara_tlb,max_delays_ns,11.25
pokhara_tlb,period_ns,1.25
pokhara_tlb,power_mw,70.4315
pokhara_tlb,setup_slack_ns,0.00336
pokhara_tlb,synth_cells,91221
pokhara_tlb,timed_endpoints,67479
pokhara_tlb,wire_length_um,1.0693e+06
