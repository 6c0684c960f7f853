# expect: the simulation netlist lacks input l2_rx_sop
# expect: the simulation netlist has 1 TAPCELL_ASAP7_75t_L, the DEF 0
/^ input l2_rx_sop;$/d
0,/^ FAx1_ASAP7_75t_L /s// TAPCELL_ASAP7_75t_L /
