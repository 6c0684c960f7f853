# expect: l2_rx_sop is in the LEF but not in the Liberty
# expect: fabric inputs miss setup
/^    pin("fab_rx_valid") {/,/^    }/s/timing_type : hold_rising;/timing_type : setup_rising;/
s/^    pin("l2_rx_sop") {/    pin("l2_rx_start") {/
