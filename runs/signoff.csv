name,figure,value
ems,bench_channel_lines_per_kcycle,921
ems,bench_cycles,26935
ems,bench_read_lines_per_kcycle,776
ems,bench_refusal_latency_max_cycles,6
ems,bench_same_word_ops_per_kcycle,1000
ems,bench_word_ops_per_kcycle,990
ems,cell_area_um2,20095.4
ems,core_area_um2,47636.9
ems,die_area_um2,48658.6
ems,excepted_endpoints,344
ems,exceptions,16
ems,hold_slack_ns,5.2e-05
ems,max_delays_ns,1
ems,period_ns,1.25
ems,power_mw,88.7107
ems,setup_slack_ns,0.00882
ems,synth_cells,102656
ems,timed_endpoints,101744
ems,wire_length_um,1.29825e+06
