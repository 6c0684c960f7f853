source flow/common.tcl
open_stage 9_cts {slow fast}
set ::clock_tree_built 1
read_timing
free_mode_pins
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $results/10_groute.first.congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
read_port_budgets
report_timing_stage 10_groute.before

# REPAIR ON ROUTES
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
global_route -end_incremental

# ANTENNAS
# The platform's LEF has no antenna rules, so this normally finds nothing.
if {[check_antennas]} {
    global_route -start_incremental
    repair_antennas
    detailed_placement
    global_route -end_incremental
}

# FINAL GLOBAL ROUTE
# The incremental router reroutes only near the repairs and stops after its
# passes with more overflow than a whole route of the repaired design, so the
# guides come from a whole route.
global_route -guide_file $results/10_groute.guide \
    -congestion_report_file $results/10_groute.congestion.rpt -allow_congestion -verbose

estimate_parasitics -global_routing
read_port_budgets
report_timing_stage 10_groute

# CROSSBAR TRACKS
# Counts the nets whose guides cross each slice boundary on a horizontal
# layer, against the tracks that layer has over the core height.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]
set slice_width [expr {([$core xMax] - [$core xMin]) / [llength $north_ports]}]
set boundaries [lmap i {1 2 3 4} { expr {[$core xMin] + $i * $slice_width} }]
set horizontal [lmap layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getDirection] ne "HORIZONTAL"} continue
    if {[$layer getRoutingLevel] > [[$tech findLayer $top_signal_layer] getRoutingLevel]} continue
    $layer getName
}]
set channel [open $results/10_groute.guide]
set net ""
while {[gets $channel line] >= 0} {
    if {$line eq "(" || $line eq ""} continue
    if {$line eq ")"} {
        set net ""
        continue
    }
    if {$net eq ""} {
        set net $line
        continue
    }
    lassign $line x1 y1 x2 y2 layer
    if {$layer ni $horizontal} continue
    foreach boundary $boundaries {
        if {$x1 < $boundary && $x2 > $boundary} { set crossing($boundary,$layer,$net) 1 }
    }
}
close $channel
set report [open $results/10_groute.crossbar.rpt w]
puts $report [format "%-10s %-6s %8s %8s %7s" boundary layer nets tracks used]
foreach boundary $boundaries {
    foreach layer $horizontal {
        set nets [llength [array names crossing $boundary,$layer,*]]
        set pitch [[$tech findLayer $layer] getPitchY]
        set tracks [expr {([$core yMax] - [$core yMin]) / $pitch}]
        puts $report [format "%-10.2f %-6s %8d %8d %6.1f%%" [microns $boundary] $layer $nets $tracks [expr {100.0 * $nets / $tracks}]]
    }
}
close $report

save_stage 10_groute
