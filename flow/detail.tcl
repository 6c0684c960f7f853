source flow/common.tcl
open_stage 7_place
read_timing
estimate_parasitics -placement

# REPAIR
repair_design
repair_timing -setup

# LEGAL PLACEMENT
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_timing_stage 8_detail
save_stage 8_detail
