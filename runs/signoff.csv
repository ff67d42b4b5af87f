name,figure,value
kidwelly_sde,bench_cycles_per_column,1
kidwelly_sde,bench_output_latency,46
kidwelly_sde,cell_area_um2,373613
kidwelly_sde,core_area_um2,9.55041e+06
kidwelly_sde,die_area_um2,9.68537e+06
kidwelly_sde,excepted_endpoints,788
kidwelly_sde,exceptions,14
kidwelly_sde,hold_slack_ns,0.081123
kidwelly_sde,max_delays_ns,12
kidwelly_sde,period_ns,12.345
kidwelly_sde,power_mw,167.985
kidwelly_sde,setup_slack_ns,1.05527
kidwelly_sde,synth_cells,27992
kidwelly_sde,timed_endpoints,22132
kidwelly_sde,wire_length_um,2.81931e+06
kidwelly_sde48,bench_cycles_per_column,1
kidwelly_sde48,bench_output_latency,38
kidwelly_sde48,cell_area_um2,306515
kidwelly_sde48,core_area_um2,7.61528e+06
kidwelly_sde48,die_area_um2,7.73583e+06
kidwelly_sde48,excepted_endpoints,768
kidwelly_sde48,exceptions,14
kidwelly_sde48,hold_slack_ns,0.127647
kidwelly_sde48,max_delays_ns,12
kidwelly_sde48,period_ns,12.345
kidwelly_sde48,power_mw,131.931
kidwelly_sde48,setup_slack_ns,1.05956
kidwelly_sde48,synth_cells,21451
kidwelly_sde48,timed_endpoints,17660
kidwelly_sde48,wire_length_um,2.05893e+06
kidwelly_sde_100mhz,bench_cycles_per_column,1
kidwelly_sde_100mhz,bench_output_latency,46
kidwelly_sde_100mhz,cell_area_um2,422290
kidwelly_sde_100mhz,core_area_um2,9.55041e+06
kidwelly_sde_100mhz,die_area_um2,9.68537e+06
kidwelly_sde_100mhz,excepted_endpoints,790
kidwelly_sde_100mhz,exceptions,14
kidwelly_sde_100mhz,hold_slack_ns,0.100147
kidwelly_sde_100mhz,max_delays_ns,9.7
kidwelly_sde_100mhz,period_ns,10
kidwelly_sde_100mhz,power_mw,208.787
kidwelly_sde_100mhz,setup_slack_ns,0.412059
kidwelly_sde_100mhz,synth_cells,29733
kidwelly_sde_100mhz,timed_endpoints,22138
kidwelly_sde_100mhz,wire_length_um,2.79892e+06
kidwelly_sde_eco1,bench_cycles_per_column,1
kidwelly_sde_eco1,bench_output_latency,46
kidwelly_sde_eco1,cell_area_um2,392740
kidwelly_sde_eco1,core_area_um2,9.55041e+06
kidwelly_sde_eco1,die_area_um2,9.68537e+06
kidwelly_sde_eco1,excepted_endpoints,788
kidwelly_sde_eco1,exceptions,14
kidwelly_sde_eco1,hold_slack_ns,0.080403
kidwelly_sde_eco1,max_delays_ns,12
kidwelly_sde_eco1,period_ns,12.345
kidwelly_sde_eco1,power_mw,168.014
kidwelly_sde_eco1,setup_slack_ns,1.05261
kidwelly_sde_eco1,synth_cells,27563
kidwelly_sde_eco1,timed_endpoints,22132
kidwelly_sde_eco1,wire_length_um,2.83349e+06
kidwelly_sde_eco2,bench_cycles_per_column,1
kidwelly_sde_eco2,bench_output_latency,46
kidwelly_sde_eco2,cell_area_um2,392740
kidwelly_sde_eco2,core_area_um2,9.55041e+06
kidwelly_sde_eco2,die_area_um2,9.68537e+06
kidwelly_sde_eco2,excepted_endpoints,790
kidwelly_sde_eco2,exceptions,14
kidwelly_sde_eco2,hold_slack_ns,0.080403
kidwelly_sde_eco2,max_delays_ns,12
kidwelly_sde_eco2,period_ns,12.345
kidwelly_sde_eco2,power_mw,168.019
kidwelly_sde_eco2,setup_slack_ns,1.05261
kidwelly_sde_eco2,synth_cells,27398
kidwelly_sde_eco2,timed_endpoints,22138
kidwelly_sde_eco2,wire_length_um,2.83533e+06
kidwelly_sde_main,bench_cycles_per_column,1
kidwelly_sde_main,bench_output_latency,46
kidwelly_sde_main,cell_area_um2,401702
kidwelly_sde_main,core_area_um2,9.55041e+06
kidwelly_sde_main,die_area_um2,9.68537e+06
kidwelly_sde_main,excepted_endpoints,790
kidwelly_sde_main,exceptions,14
kidwelly_sde_main,hold_slack_ns,0.107789
kidwelly_sde_main,max_delays_ns,12
kidwelly_sde_main,period_ns,12.345
kidwelly_sde_main,power_mw,166.601
kidwelly_sde_main,setup_slack_ns,1.31007
kidwelly_sde_main,synth_cells,27813
kidwelly_sde_main,timed_endpoints,22138
kidwelly_sde_main,wire_length_um,2.65471e+06
