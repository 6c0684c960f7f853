source flow/common.tcl
source flow/scan_common.tcl
open_stage 6_scan
read_timing

# FIRST PLACEMENT
global_placement -timing_driven -density $place_density

# SCAN CHAINS
source flow/scan_stitch.tcl

# PLACEMENT WITH CHAINS
global_placement -incremental -timing_driven -density $place_density

save_stage 7_place
