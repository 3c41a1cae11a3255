name,figure,value
forwarding,bench_dedup_cycles_per_msg,8
forwarding,bench_mbist_cycles,5153
forwarding,cell_area_um2,168222
forwarding,core_area_um2,757693
forwarding,die_area_um2,784692
forwarding,excepted_endpoints,0
forwarding,exceptions,1
forwarding,hold_slack_ns,0.043551
forwarding,period_ns,7.518
forwarding,power_mw,11.0546
forwarding,setup_slack_ns,-0.089083
forwarding,synth_cells,4453
forwarding,timed_endpoints,10656
forwarding,wire_length_um,789850
helsingor,bench_dedup_cycles_per_msg,8
helsingor,bench_mbist_cycles,5153
helsingor,cell_area_um2,277378
helsingor,core_area_um2,2.99969e+06
helsingor,die_area_um2,6.16565e+06
helsingor,excepted_endpoints,11047
helsingor,exceptions,22
helsingor,hold_slack_ns,0.099972
helsingor,max_delays_ns,77.518
helsingor,period_ns,7.518
helsingor,power_mw,75.1249
helsingor,setup_slack_ns,0.706037
helsingor,synth_cells,9577
helsingor,timed_endpoints,15329
helsingor,wire_length_um,932275
timekeeping,bench_dedup_cycles_per_msg,8
timekeeping,bench_mbist_cycles,5153
timekeeping,cell_area_um2,596341
timekeeping,core_area_um2,858737
timekeeping,die_area_um2,888080
timekeeping,excepted_endpoints,0
timekeeping,exceptions,1
timekeeping,hold_slack_ns,0.050315
timekeeping,period_ns,7.518
timekeeping,power_mw,19.3727
timekeeping,setup_slack_ns,0.152922
timekeeping,synth_cells,24108
timekeeping,timed_endpoints,42483
timekeeping,wire_length_um,1.5492e+06
