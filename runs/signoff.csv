name,figure,value
homer_ame,bench_latency_cycles,27
homer_ame,bench_step_cycles,74
homer_ame,cell_area_um2,2.23086e+06
homer_ame,core_area_um2,4.41454e+06
homer_ame,die_area_um2,4.45138e+06
homer_ame,excepted_endpoints,8666
homer_ame,exceptions,19
homer_ame,hold_slack_ns,0.075776
homer_ame,max_delays_ns,6.45
homer_ame,period_ns,6.45
homer_ame,power_mw,32.0285
homer_ame,setup_slack_ns,0.187653
homer_ame,synth_cells,100814
homer_ame,timed_endpoints,103781
homer_ame,wire_length_um,8.7378e+06
homer_ame_eco1,bench_latency_cycles,27
homer_ame_eco1,bench_step_cycles,74
homer_ame_eco1,cell_area_um2,2.23261e+06
homer_ame_eco1,core_area_um2,4.41454e+06
homer_ame_eco1,die_area_um2,4.45138e+06
homer_ame_eco1,excepted_endpoints,8674
homer_ame_eco1,exceptions,19
homer_ame_eco1,hold_slack_ns,0.06719
homer_ame_eco1,max_delays_ns,6.45
homer_ame_eco1,period_ns,6.45
homer_ame_eco1,power_mw,32.0776
homer_ame_eco1,setup_slack_ns,0.187653
homer_ame_eco1,synth_cells,100902
homer_ame_eco1,timed_endpoints,103833
homer_ame_eco1,wire_length_um,8.79017e+06
homer_ame_eco2,bench_latency_cycles,27
homer_ame_eco2,bench_step_cycles,74
homer_ame_eco2,cell_area_um2,2.23274e+06
homer_ame_eco2,core_area_um2,4.41454e+06
homer_ame_eco2,die_area_um2,4.45138e+06
homer_ame_eco2,excepted_endpoints,8674
homer_ame_eco2,exceptions,19
homer_ame_eco2,hold_slack_ns,0.06719
homer_ame_eco2,max_delays_ns,6.45
homer_ame_eco2,period_ns,6.45
homer_ame_eco2,power_mw,32.079
homer_ame_eco2,setup_slack_ns,0.187653
homer_ame_eco2,synth_cells,100919
homer_ame_eco2,timed_endpoints,103833
homer_ame_eco2,wire_length_um,8.79155e+06
