source flow/common.tcl
open_stage 12_eco {slow fast}
set ::clock_tree_built 1
read_timing
set_propagated_clock [all_clocks]

# FILL
filler_placement $fill_cells
check_placement -verbose
save_stage 13_final
write_def $results/pfu_final.def

# FINAL TIMING
# Timed in the functional mode as sign-off reads it, scan_en held at 0.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/pfu.spef
foreach scene [sta::scenes] { read_spef -corner [$scene name] $results/pfu.spef }
read_port_budgets 0
report_timing_stage 13_final
report_clock_stage 13_final
