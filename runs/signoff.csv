name,figure,value
pfu,bench_cycles,8809
pfu,bench_full_load_end_ns,5693.97
pfu,bench_full_load_start_ns,1697.97
pfu,bench_idle_end_ns,3400.26
pfu,bench_idle_start_ns,1455.54
pfu,bench_line_rate_pct,99.98
pfu,bench_partial_end_ns,4318.01
pfu,bench_partial_start_ns,1654.01
pfu,cell_area_um2,12611.3
pfu,core_area_um2,25874.1
pfu,die_area_um2,26650.3
pfu,excepted_endpoints,284
pfu,exceptions,7
pfu,hold_slack_ns,0.006175
pfu,max_delays_ns,2.00001
pfu,period_ns,0.66667
pfu,power_mw,254.294
pfu,setup_slack_ns,0.020995
pfu,synth_cells,56540
pfu,timed_endpoints,143013
pfu,wire_length_um,796926
