name,figure,value
pokhara_tlb,bench_micro_hit_latency_cycles,3
pokhara_tlb,bench_micro_lookups_per_cycle,8
pokhara_tlb,bench_random_shared_lookups_per_cycle,3.244
pokhara_tlb,bench_shared_hit_latency_cycles,7
pokhara_tlb,bench_shared_lookups_per_cycle,4
pokhara_tlb,cell_area_um2,16073.6
pokhara_tlb,core_area_um2,47490.4
pokhara_tlb,die_area_um2,49418.7
pokhara_tlb,excepted_endpoints,7188
pokhara_tlb,exceptions,11
pokhara_tlb,hold_slack_ns,0.004018
pokhara_tlb,max_delays_ns,11.25
pokhara_tlb,period_ns,1.25
pokhara_tlb,power_mw,70.5638
pokhara_tlb,setup_slack_ns,-0.001402
pokhara_tlb,synth_cells,91081
pokhara_tlb,timed_endpoints,83397
pokhara_tlb,wire_length_um,1.07274e+06
