name,figure,value
wcb_part,bench_beats_per_kcycle,1000
wcb_part,bench_cycles,9654
wcb_part,bench_flush_latency_cycles,13
wcb_part,bench_writes_per_kcycle,1000
wcb_part,cell_area_um2,13629.5
wcb_part,core_area_um2,35015.3
wcb_part,die_area_um2,35831.8
wcb_part,hold_slack_ns,0.006725
wcb_part,period_ns,0.6667
wcb_part,power_mw,142.744
wcb_part,setup_slack_ns,0.012613
wcb_part,synth_cells,70990
wcb_part,wire_length_um,678092
