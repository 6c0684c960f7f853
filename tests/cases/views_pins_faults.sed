# expect: l3_tx_valid is on M7 in the LEF and on M5 in the pin-order file
# expect: the north edge's order differs at pin 1045
s/^north M5 l1_rx_eop$/north M5 l1_rx_sop/
t
s/^north M5 l1_rx_sop$/north M5 l1_rx_eop/
s/^north M7 l3_tx_valid$/north M5 l3_tx_valid/
