name,figure,value
amiens_rmu,bench_cycles,7470
amiens_rmu,bench_hit_latency_cycles,7
amiens_rmu,bench_requests_per_cycle,2
amiens_rmu,cell_area_um2,10818.2
amiens_rmu,core_area_um2,29399.9
amiens_rmu,die_area_um2,31366.7
amiens_rmu,die_aspect_ratio,3.99939
amiens_rmu,excepted_endpoints,8
amiens_rmu,exceptions,6
amiens_rmu,hold_slack_ns,-0.007974
amiens_rmu,max_delays_ns,1.111
amiens_rmu,period_ns,1.111
amiens_rmu,power_mw,102.013
amiens_rmu,setup_slack_ns,0.015731
amiens_rmu,synth_cells,62795
amiens_rmu,timed_endpoints,59392
amiens_rmu,wire_length_um,516017
