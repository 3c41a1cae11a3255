name,figure,value
forwarding,bench_dedup_cycles_per_msg,8
forwarding,bench_mbist_cycles,5143
forwarding,cell_area_um2,161770
forwarding,core_area_um2,757693
forwarding,die_area_um2,784692
forwarding,excepted_endpoints,0
forwarding,exceptions,1
forwarding,hold_slack_ns,0.051508
forwarding,period_ns,7.518
forwarding,power_mw,10.6426
forwarding,setup_slack_ns,0.308778
forwarding,synth_cells,4453
forwarding,timed_endpoints,10656
forwarding,wire_length_um,814724
helsingor,bench_dedup_cycles_per_msg,8
helsingor,bench_mbist_cycles,5143
helsingor,cell_area_um2,256291
helsingor,core_area_um2,2.99969e+06
helsingor,die_area_um2,6.16565e+06
helsingor,excepted_endpoints,11011
helsingor,exceptions,22
helsingor,hold_slack_ns,0.073729
helsingor,max_delays_ns,77.518
helsingor,period_ns,7.518
helsingor,power_mw,69.3304
helsingor,setup_slack_ns,0.22423
helsingor,synth_cells,9351
helsingor,timed_endpoints,15209
helsingor,wire_length_um,926101
timekeeping,bench_dedup_cycles_per_msg,8
timekeeping,bench_mbist_cycles,5143
timekeeping,cell_area_um2,569404
timekeeping,core_area_um2,857703
timekeeping,die_area_um2,887024
timekeeping,excepted_endpoints,0
timekeeping,exceptions,1
timekeeping,hold_slack_ns,0.022026
timekeeping,period_ns,7.518
timekeeping,power_mw,17.4286
timekeeping,setup_slack_ns,0.275494
timekeeping,synth_cells,23972
timekeeping,timed_endpoints,42465
timekeeping,wire_length_um,1.50837e+06
