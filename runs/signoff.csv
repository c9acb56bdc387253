name,figure,value
ems,bench_channel_lines_per_kcycle,1000
ems,bench_cycles,25919
ems,bench_read_lines_per_kcycle,994
ems,bench_refusal_latency_max_cycles,6
ems,bench_same_word_ops_per_kcycle,1000
ems,bench_word_ops_per_kcycle,995
ems,cell_area_um2,23333.4
ems,core_area_um2,47636.9
ems,die_area_um2,48658.6
ems,excepted_endpoints,344
ems,exceptions,16
ems,hold_slack_ns,-0.016903
ems,max_delays_ns,1
ems,period_ns,1.25
ems,power_mw,93.9254
ems,setup_slack_ns,0.025081
ems,synth_cells,128464
ems,timed_endpoints,115986
ems,wire_length_um,1.7716e+06
