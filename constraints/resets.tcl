# RESETS
# rst_n and axi_rst_n assert asynchronously and are released through two-flop synchronizers on their own clocks.
# Their paths have no clock relation, so they are bounded to one period of their clock and left out of hold.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 666.67
set_max_delay -ignore_clock_latency -from [get_ports axi_rst_n] 1333.34
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
