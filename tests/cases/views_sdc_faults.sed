# expect: port 'l3_rxdata[7]' not found
# expect: clk has a period of 700
s/get_ports {l3_rx_data\[7\]}/get_ports {l3_rxdata[7]}/
s/-period 666\.6700 /-period 700.0000 /
