name,figure,value
dsc,bench_idle_end_ns,6054
dsc,bench_idle_start_ns,2054
dsc,bench_latency_cycles,10
dsc,bench_pixels_per_cycle,32
dsc,cell_area_um2,7660.45
dsc,cell_leakage_mw,0.290917
dsc,core_area_um2,39960.9
dsc,die_area_um2,41741
dsc,excepted_endpoints,364
dsc,exceptions,15
dsc,hold_slack_ns,0.00609
dsc,latency_spread_cycles,0
dsc,max_delays_ns,16
dsc,period_ns,1
dsc,power_mw,72.0165
dsc,setup_slack_ns,0.022974
dsc,synth_cells,45417
dsc,timed_endpoints,31246
dsc,wire_length_um,660310
dsc_fast,bench_idle_end_ns,6054
dsc_fast,bench_idle_start_ns,2054
dsc_fast,bench_latency_cycles,10
dsc_fast,bench_pixels_per_cycle,32
dsc_fast,cell_area_um2,8042.15
dsc_fast,cell_leakage_mw,0.60528
dsc_fast,core_area_um2,39960.9
dsc_fast,die_area_um2,41741
dsc_fast,excepted_endpoints,364
dsc_fast,exceptions,15
dsc_fast,hold_slack_ns,0.005733
dsc_fast,latency_spread_cycles,0
dsc_fast,max_delays_ns,15.833
dsc_fast,period_ns,0.833
dsc_fast,power_mw,79.3065
dsc_fast,setup_slack_ns,0.012698
dsc_fast,synth_cells,45061
dsc_fast,timed_endpoints,31246
dsc_fast,wire_length_um,679564
dsc_halt,bench_idle_end_ns,6054
dsc_halt,bench_idle_start_ns,2054
dsc_halt,bench_latency_cycles,10
dsc_halt,bench_pixels_per_cycle,32
dsc_halt,cell_area_um2,7782.53
dsc_halt,core_area_um2,39960.9
dsc_halt,die_area_um2,41741
dsc_halt,excepted_endpoints,350
dsc_halt,exceptions,15
dsc_halt,hold_slack_ns,0.005043
dsc_halt,latency_spread_cycles,0
dsc_halt,max_delays_ns,16
dsc_halt,period_ns,1
dsc_halt,power_mw,73.2111
dsc_halt,setup_slack_ns,0.049413
dsc_halt,synth_cells,44483
dsc_halt,timed_endpoints,31223
dsc_halt,wire_length_um,652493
dsc_tall,bench_idle_end_ns,6054
dsc_tall,bench_idle_start_ns,2054
dsc_tall,bench_latency_cycles,10
dsc_tall,bench_pixels_per_cycle,32
dsc_tall,cell_area_um2,7695.29
dsc_tall,cell_leakage_mw,0.404924
dsc_tall,core_area_um2,39959
dsc_tall,die_area_um2,41738
dsc_tall,excepted_endpoints,364
dsc_tall,exceptions,15
dsc_tall,hold_slack_ns,0.006385
dsc_tall,latency_spread_cycles,0
dsc_tall,max_delays_ns,16
dsc_tall,period_ns,1
dsc_tall,power_mw,72.411
dsc_tall,setup_slack_ns,0.022841
dsc_tall,synth_cells,45417
dsc_tall,timed_endpoints,31246
dsc_tall,wire_length_um,679782
