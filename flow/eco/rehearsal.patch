# METAL-ONLY ECO REHEARSAL
# Applied by the flow's metal-only ECO stage to the final database of route-10,
# the base of release 1.3. It keeps the logic: it takes one net through a
# spare buffer and another through two spare inverters. Each net was chosen
# beside a spare cluster, with over 370 ps of setup slack at the slow corner
# and over 35 ps of hold slack at the fast one on route-10, so the cells' delay
# costs nothing. Cell and net names are those of route-10's final database.

# 1. Slice 4's table read data bit 4 (the output of tbl_rdata[4], net
#    _016154_, 377 ps of setup slack) reaches its three loads through the
#    BUFx2 of cluster s1_06, 3.0 um away.
net eco_rehearsal_buf
connect spare_s1_06_buf2 A _016154_
connect spare_s1_06_buf2 Y eco_rehearsal_buf
connect _073677_ B3 eco_rehearsal_buf
connect _073677_ B2 eco_rehearsal_buf
connect hold31114 A eco_rehearsal_buf

# 2. A csr net (_029549_, driven by _066521_, 429 ps of setup slack) reaches
#    its two loads through the inverters of clusters csr_1 and csr_2.
net eco_rehearsal_inv_1
net eco_rehearsal_inv_2
connect spare_csr_1_inv A _029549_
connect spare_csr_1_inv Y eco_rehearsal_inv_1
connect spare_csr_2_inv A eco_rehearsal_inv_1
connect spare_csr_2_inv Y eco_rehearsal_inv_2
connect _085945_ A1 eco_rehearsal_inv_2
connect _085943_ C eco_rehearsal_inv_2
