name,figure,value
pfu,bench_cycles,8809
pfu,bench_full_load_end_ns,5693.97
pfu,bench_full_load_start_ns,1697.97
pfu,bench_idle_end_ns,3400.26
pfu,bench_idle_start_ns,1455.54
pfu,bench_line_rate_pct,99.98
pfu,bench_partial_end_ns,4318.01
pfu,bench_partial_start_ns,1654.01
pfu,cell_area_um2,12521.7
pfu,core_area_um2,25916
pfu,die_area_um2,26692.2
pfu,excepted_endpoints,284
pfu,exceptions,7
pfu,hold_slack_ns,0.005747
pfu,max_delays_ns,2.00001
pfu,period_ns,0.66667
pfu,power_mw,254.644
pfu,setup_slack_ns,0.019458
pfu,synth_cells,56674
pfu,timed_endpoints,122800
pfu,wire_length_um,771080
