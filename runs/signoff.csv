name,figure,value
forwarding,bench_dedup_cycles_per_msg,8
forwarding,bench_mbist_cycles,5153
forwarding,cell_area_um2,163699
forwarding,core_area_um2,757693
forwarding,die_area_um2,784692
forwarding,excepted_endpoints,0
forwarding,exceptions,1
forwarding,hold_slack_ns,0.050568
forwarding,period_ns,7.518
forwarding,power_mw,10.8672
forwarding,setup_slack_ns,0.23982
forwarding,synth_cells,4453
forwarding,timed_endpoints,10656
forwarding,wire_length_um,852737
helsingor,bench_dedup_cycles_per_msg,8
helsingor,bench_mbist_cycles,5153
helsingor,cell_area_um2,274481
helsingor,core_area_um2,2.99969e+06
helsingor,die_area_um2,6.16565e+06
helsingor,excepted_endpoints,10991
helsingor,exceptions,22
helsingor,hold_slack_ns,0.100481
helsingor,max_delays_ns,77.518
helsingor,period_ns,7.518
helsingor,power_mw,72.8779
helsingor,setup_slack_ns,0.664708
helsingor,synth_cells,9577
helsingor,timed_endpoints,15293
helsingor,wire_length_um,930581
timekeeping,bench_dedup_cycles_per_msg,8
timekeeping,bench_mbist_cycles,5153
timekeeping,cell_area_um2,587925
timekeeping,core_area_um2,858737
timekeeping,die_area_um2,888080
timekeeping,excepted_endpoints,0
timekeeping,exceptions,1
timekeeping,hold_slack_ns,0.044778
timekeeping,period_ns,7.518
timekeeping,power_mw,17.9602
timekeeping,setup_slack_ns,0.165545
timekeeping,synth_cells,24108
timekeeping,timed_endpoints,42483
timekeeping,wire_length_um,1.52719e+06
