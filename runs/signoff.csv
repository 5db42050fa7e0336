name,figure,value
amiens_rmu,bench_cycles,7458
amiens_rmu,bench_hit_latency_cycles,7
amiens_rmu,bench_requests_per_cycle,2
amiens_rmu,cell_area_um2,10386.1
amiens_rmu,core_area_um2,29363.5
amiens_rmu,die_area_um2,31366.7
amiens_rmu,die_aspect_ratio,3.99939
amiens_rmu,excepted_endpoints,8
amiens_rmu,exceptions,6
amiens_rmu,hold_slack_ns,0.000104
amiens_rmu,max_delays_ns,1.111
amiens_rmu,period_ns,1.111
amiens_rmu,power_mw,101.89
amiens_rmu,setup_slack_ns,0.025025
amiens_rmu,synth_cells,60978
amiens_rmu,timed_endpoints,59384
amiens_rmu,wire_length_um,524651
amiens_rmu_eco,bench_cycles,7458
amiens_rmu_eco,bench_hit_latency_cycles,7
amiens_rmu_eco,bench_requests_per_cycle,2
amiens_rmu_eco,cell_area_um2,10386.8
amiens_rmu_eco,core_area_um2,29363.5
amiens_rmu_eco,die_area_um2,31366.7
amiens_rmu_eco,die_aspect_ratio,3.99939
amiens_rmu_eco,excepted_endpoints,8
amiens_rmu_eco,exceptions,6
amiens_rmu_eco,hold_slack_ns,0.002559
amiens_rmu_eco,max_delays_ns,1.111
amiens_rmu_eco,period_ns,1.111
amiens_rmu_eco,power_mw,102.093
amiens_rmu_eco,setup_slack_ns,0.014658
amiens_rmu_eco,synth_cells,60978
amiens_rmu_eco,timed_endpoints,59384
amiens_rmu_eco,wire_length_um,524665
