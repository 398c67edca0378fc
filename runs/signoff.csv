name,figure,value
homer_ame,bench_latency_cycles,27
homer_ame,bench_step_cycles,74
homer_ame,cell_area_um2,2.25724e+06
homer_ame,core_area_um2,4.41454e+06
homer_ame,die_area_um2,4.45138e+06
homer_ame,excepted_endpoints,8662
homer_ame,exceptions,20
homer_ame,hold_slack_ns,0.03035
homer_ame,max_delays_ns,6.45
homer_ame,period_ns,6.45
homer_ame,power_mw,95.358
homer_ame,setup_slack_ns,0.166405
homer_ame,synth_cells,113948
homer_ame,timed_endpoints,84368
homer_ame,wire_length_um,8.72351e+06
