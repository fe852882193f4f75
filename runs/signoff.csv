name,figure,value
gigha_pur,bench_latency_max_cycles,352
gigha_pur,bench_latency_min_cycles,352
gigha_pur,bench_throughput_msps,500
gigha_pur,cell_area_um2,11191.3
gigha_pur,core_area_um2,30851.3
gigha_pur,die_area_um2,32479.6
gigha_pur,excepted_endpoints,24199
gigha_pur,exceptions,17
gigha_pur,hold_slack_ns,0.008771
gigha_pur,max_delays_ns,11
gigha_pur,period_ns,1
gigha_pur,power_mw,29.9701
gigha_pur,setup_slack_ns,0.127979
gigha_pur,synth_cells,67580
gigha_pur,timed_endpoints,60590
gigha_pur,wire_length_um,556747
gigha_pur_1100mhz,bench_latency_max_cycles,352
gigha_pur_1100mhz,bench_latency_min_cycles,352
gigha_pur_1100mhz,bench_throughput_msps,550.72
gigha_pur_1100mhz,cell_area_um2,11191.3
gigha_pur_1100mhz,core_area_um2,30851.3
gigha_pur_1100mhz,die_area_um2,32479.6
gigha_pur_1100mhz,excepted_endpoints,24199
gigha_pur_1100mhz,exceptions,17
gigha_pur_1100mhz,hold_slack_ns,0.008771
gigha_pur_1100mhz,max_delays_ns,10.908
gigha_pur_1100mhz,period_ns,0.908
gigha_pur_1100mhz,power_mw,31.7529
gigha_pur_1100mhz,setup_slack_ns,0.035979
gigha_pur_1100mhz,synth_cells,67580
gigha_pur_1100mhz,timed_endpoints,60590
gigha_pur_1100mhz,wire_length_um,556747
gigha_pur_eco1,bench_latency_max_cycles,352
gigha_pur_eco1,bench_latency_min_cycles,352
gigha_pur_eco1,bench_throughput_msps,500
gigha_pur_eco1,cell_area_um2,11549.6
gigha_pur_eco1,core_area_um2,30851.3
gigha_pur_eco1,die_area_um2,32479.6
gigha_pur_eco1,excepted_endpoints,613
gigha_pur_eco1,exceptions,18
gigha_pur_eco1,hold_slack_ns,0.008093
gigha_pur_eco1,max_delays_ns,11
gigha_pur_eco1,period_ns,1
gigha_pur_eco1,power_mw,30.2736
gigha_pur_eco1,setup_slack_ns,0.027795
gigha_pur_eco1,synth_cells,66041
gigha_pur_eco1,timed_endpoints,47862
gigha_pur_eco1,wire_length_um,580142
gigha_pur_eco2,bench_latency_max_cycles,352
gigha_pur_eco2,bench_latency_min_cycles,352
gigha_pur_eco2,bench_throughput_msps,500
gigha_pur_eco2,cell_area_um2,11001.4
gigha_pur_eco2,core_area_um2,30851.3
gigha_pur_eco2,die_area_um2,32479.6
gigha_pur_eco2,excepted_endpoints,613
gigha_pur_eco2,exceptions,18
gigha_pur_eco2,hold_slack_ns,0.008183
gigha_pur_eco2,max_delays_ns,11
gigha_pur_eco2,period_ns,1
gigha_pur_eco2,power_mw,29.8463
gigha_pur_eco2,setup_slack_ns,0.028075
gigha_pur_eco2,synth_cells,66062
gigha_pur_eco2,timed_endpoints,47856
gigha_pur_eco2,wire_length_um,556869
gigha_pur_strip,bench_latency_max_cycles,352
gigha_pur_strip,bench_latency_min_cycles,352
gigha_pur_strip,bench_throughput_msps,500
gigha_pur_strip,cell_area_um2,11070.2
gigha_pur_strip,core_area_um2,29611.7
gigha_pur_strip,die_area_um2,31463.9
gigha_pur_strip,excepted_endpoints,24199
gigha_pur_strip,exceptions,17
gigha_pur_strip,hold_slack_ns,0.00975
gigha_pur_strip,max_delays_ns,11
gigha_pur_strip,period_ns,1
gigha_pur_strip,power_mw,30.3068
gigha_pur_strip,setup_slack_ns,0.027534
gigha_pur_strip,synth_cells,66147
gigha_pur_strip,timed_endpoints,60590
gigha_pur_strip,wire_length_um,600870
