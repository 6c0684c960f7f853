source flow/common.tcl
open_stage 12_eco {slow fast}
set ::clock_tree_built 1
read_timing
set_propagated_clock [all_clocks]

# SPARE CELLS
# Put into free sites of the routed layout (flow/spares.tcl), so that the
# design's cells, tree and wires stay as the stages before left them. Only
# their tie nets are routed, with the design's wires in place.
lassign [split $signal_layers -] bottom_layer top_layer
source flow/spares.tcl
global_route -start_incremental
place_spares
global_route -end_incremental
set_thread_count $route_threads
detailed_route -output_drc $results/13_final.drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
check_route $results/13_final.drc.rpt
set antennas [check_antennas -report_file $results/13_final.antenna.rpt]
if {$antennas} { fail "$antennas antenna violations after the spares, listed in $results/13_final.antenna.rpt" }
lock_spares
check_placement -verbose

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
