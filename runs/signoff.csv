name,figure,value
gme,bench_cycles,114487
gme,bench_mbist_end_ns,54198.2
gme,bench_mbist_start_ns,9053.1
gme,bench_model_latency_cycles,29204
gme,bench_workload_end_ns,972966
gme,bench_workload_start_ns,3261
gme,cell_area_um2,777146
gme,core_area_um2,3.01659e+06
gme,die_area_um2,3.0378e+06
gme,excepted_endpoints,1380
gme,exceptions,15
gme,hold_slack_ns,0.03609
gme,max_delays_ns,48.47
gme,period_ns,8.47
gme,power_mw,93.8206
gme,setup_slack_ns,0.04639
gme,synth_cells,45892
gme,timed_endpoints,50984
gme,wire_length_um,3.11143e+06
gme-eco,bench_cycles,114487
gme-eco,bench_mbist_end_ns,54198.2
gme-eco,bench_mbist_start_ns,9053.1
gme-eco,bench_model_latency_cycles,29204
gme-eco,bench_workload_end_ns,972966
gme-eco,bench_workload_start_ns,3261
gme-eco,cell_area_um2,778439
gme-eco,core_area_um2,3.01659e+06
gme-eco,die_area_um2,3.0378e+06
gme-eco,excepted_endpoints,1380
gme-eco,exceptions,15
gme-eco,hold_slack_ns,0.03609
gme-eco,max_delays_ns,48.47
gme-eco,period_ns,8.47
gme-eco,power_mw,93.8692
gme-eco,setup_slack_ns,0.04639
gme-eco,synth_cells,46107
gme-eco,timed_endpoints,51010
gme-eco,wire_length_um,3.11784e+06
gme_compact,bench_cycles,114487
gme_compact,bench_mbist_end_ns,54198.2
gme_compact,bench_mbist_start_ns,9053.1
gme_compact,bench_model_latency_cycles,29204
gme_compact,bench_workload_end_ns,972966
gme_compact,bench_workload_start_ns,3261
gme_compact,cell_area_um2,769654
gme_compact,core_area_um2,2.41136e+06
gme_compact,die_area_um2,2.43032e+06
gme_compact,die_aspect,1.39646
gme_compact,excepted_endpoints,1380
gme_compact,exceptions,15
gme_compact,hold_slack_ns,0.051777
gme_compact,max_delays_ns,48.47
gme_compact,period_ns,8.47
gme_compact,power_mw,93.9802
gme_compact,setup_slack_ns,0.052244
gme_compact,synth_cells,46065
gme_compact,timed_endpoints,51010
gme_compact,wire_length_um,2.94655e+06
