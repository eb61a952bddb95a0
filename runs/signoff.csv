name,figure,value
emt_tile,bench_bist_cycles,2592
emt_tile,bench_insert8_cycles,570
emt_tile,bench_lookups_per_cycle,1
emt_tile,bench_peak_end_ns,4647.7
emt_tile,bench_peak_start_ns,829.5
emt_tile,cell_area_um2,4123.49
emt_tile,core_area_um2,6677.06
emt_tile,die_area_um2,7250.34
emt_tile,excepted_endpoints,0
emt_tile,exceptions,1
emt_tile,hold_slack_ns,0.009455
emt_tile,period_ns,0.909
emt_tile,power_mw,18.3203
emt_tile,setup_slack_ns,0.005322
emt_tile,synth_cells,22735
emt_tile,timed_endpoints,24348
emt_tile,wire_length_um,263897
emt_top,bench_bist_cycles,2592
emt_top,bench_insert8_cycles,570
emt_top,bench_lookups_per_cycle,1
emt_top,bench_peak_end_ns,4647.7
emt_top,bench_peak_start_ns,829.5
emt_top,cell_area_um2,2865.2
emt_top,core_area_um2,373421
emt_top,die_area_um2,376477
emt_top,excepted_endpoints,3578
emt_top,exceptions,4
emt_top,hold_slack_ns,0.012327
emt_top,multicycles,3
emt_top,period_ns,0.909
emt_top,power_mw,408.491
emt_top,setup_slack_ns,0.030212
emt_top,synth_cells,11121
emt_top,timed_endpoints,58554
emt_top,wire_length_um,1.38108e+06
emt_top_eco,bench_bist_cycles,2592
emt_top_eco,bench_insert8_cycles,570
emt_top_eco,bench_lookups_per_cycle,1
emt_top_eco,bench_peak_end_ns,4636.8
emt_top_eco,bench_peak_start_ns,834.9
emt_top_eco,cell_area_um2,2922.27
emt_top_eco,core_area_um2,274338
emt_top_eco,die_area_um2,277193
emt_top_eco,excepted_endpoints,3572
emt_top_eco,exceptions,3
emt_top_eco,hold_slack_ns,0.003232
emt_top_eco,period_ns,0.909
emt_top_eco,power_mw,406.614
emt_top_eco,setup_slack_ns,0.021491
emt_top_eco,synth_cells,11218
emt_top_eco,timed_endpoints,54962
emt_top_eco,wire_length_um,1.20748e+06
