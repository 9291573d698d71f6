name,figure,value
barite_psr,bench_cycles_per_pixel,16
barite_psr,bench_latency_cycles,14
barite_psr,cell_area_um2,1.26511e+06
barite_psr,core_area_um2,4.51294e+06
barite_psr,die_area_um2,4.62944e+06
barite_psr,die_aspect,1.6
barite_psr,excepted_endpoints,4148
barite_psr,exceptions,10
barite_psr,hold_slack_ns,0.047703
barite_psr,max_delays_ns,77.2338
barite_psr,period_ns,7.2338
barite_psr,power_mw,116.844
barite_psr,setup_slack_ns,0.110232
barite_psr,synth_cells,69188
barite_psr,timed_endpoints,41058
barite_psr,wire_length_um,5.93094e+06
barite_psr_revb,bench_cycles_per_pixel,16
barite_psr_revb,bench_latency_cycles,14
barite_psr_revb,cell_area_um2,1.26512e+06
barite_psr_revb,core_area_um2,4.51294e+06
barite_psr_revb,die_area_um2,4.62944e+06
barite_psr_revb,die_aspect,1.6
barite_psr_revb,excepted_endpoints,4148
barite_psr_revb,exceptions,10
barite_psr_revb,hold_slack_ns,0.029086
barite_psr_revb,max_delays_ns,77.2338
barite_psr_revb,period_ns,7.2338
barite_psr_revb,power_mw,116.832
barite_psr_revb,revb_changed_pct,0
barite_psr_revb,setup_slack_ns,0.114906
barite_psr_revb,synth_cells,69188
barite_psr_revb,timed_endpoints,41058
barite_psr_revb,wire_length_um,5.93105e+06
