name,figure,value
wcb_part,bench_beats_per_kcycle,1000
wcb_part,bench_cycles,9654
wcb_part,bench_flush_latency_cycles,13
wcb_part,bench_writes_per_kcycle,1000
wcb_part,cell_area_um2,13726.5
wcb_part,core_area_um2,35015.3
wcb_part,die_area_um2,35831.8
wcb_part,excepted_endpoints,0
wcb_part,exceptions,6
wcb_part,hold_slack_ns,0.00283
wcb_part,period_ns,0.6667
wcb_part,power_mw,142.841
wcb_part,setup_slack_ns,0.000799
wcb_part,synth_cells,70879
wcb_part,timed_endpoints,119925
wcb_part,wire_length_um,690961
wcb_top,bench_beats_per_kcycle,1000
wcb_top,bench_cycles,9654
wcb_top,bench_flush_latency_cycles,13
wcb_top,bench_writes_per_kcycle,1000
wcb_top,cell_area_um2,2563.67
wcb_top,core_area_um2,205041
wcb_top,die_area_um2,207282
wcb_top,excepted_endpoints,98
wcb_top,exceptions,12
wcb_top,hold_slack_ns,0.004957
wcb_top,max_delays_ns,0.6667
wcb_top,period_ns,0.6667
wcb_top,power_mw,646.422
wcb_top,setup_slack_ns,0.000282
wcb_top,synth_cells,6635
wcb_top,timed_endpoints,14929
wcb_top,wire_length_um,462548
