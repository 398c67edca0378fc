name,figure,value
homer_ame,bench_latency_cycles,27
homer_ame,bench_step_cycles,74
homer_ame,cell_area_um2,2.25525e+06
homer_ame,core_area_um2,4.41454e+06
homer_ame,die_area_um2,4.45138e+06
homer_ame,excepted_endpoints,8666
homer_ame,exceptions,19
homer_ame,hold_slack_ns,0.077331
homer_ame,max_delays_ns,6.45
homer_ame,period_ns,6.45
homer_ame,power_mw,94.1351
homer_ame,setup_slack_ns,0.197549
homer_ame,synth_cells,114026
homer_ame,timed_endpoints,103116
homer_ame,wire_length_um,8.73253e+06
