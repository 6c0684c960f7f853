# GLOBAL ROUTE TRIAL
# Routes the saved, repaired design of the global route stage again, whole,
# with one change to the router's capacity, and writes only a log and a
# congestion report (make flow-groute-trial). The saved stages are not
# touched. The changes, each from the environment:
#   TRIAL_RESERVES      layer and share pairs that replace the reserves of
#                       the settings, such as "M6 0.0"
#   TRIAL_MACRO_REGION  share taken off M6 over each macro, in a region
#                       snapped inward to whole gcells
#   TRIAL_M6_STRIPES    one gcell row in every N over each buffer macro is
#                       an M6 obstruction
#   TRIAL_ROUNDS        limit on the router's rounds against overflow
#   TRIAL_OUT           folder for the log's congestion report
source flow/common.tcl
open_stage 10_groute {slow fast}
set ::clock_tree_built 1
read_timing
free_mode_pins
set_propagated_clock [all_clocks]

set reserves [dict create {*}$layer_adjustments]
if {[info exists ::env(TRIAL_RESERVES)]} {
    dict for {layer share} $::env(TRIAL_RESERVES) { dict set reserves $layer $share }
}
dict for {layer share} $reserves {
    set_global_routing_layer_adjustment $layer $share
}
puts "trial: reserves $reserves"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gcell 0.57
if {[info exists ::env(TRIAL_MACRO_REGION)]} {
    set regions 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set x0 [expr {ceil([microns [$box xMin]] / $gcell) * $gcell}]
        set y0 [expr {ceil([microns [$box yMin]] / $gcell) * $gcell}]
        set x1 [expr {floor([microns [$box xMax]] / $gcell) * $gcell}]
        set y1 [expr {floor([microns [$box yMax]] / $gcell) * $gcell}]
        if {$x1 <= $x0 || $y1 <= $y0} continue
        set_global_routing_region_adjustment [list $x0 $y0 $x1 $y1] -layer M6 -adjustment $::env(TRIAL_MACRO_REGION)
        incr regions
    }
    puts "trial: M6 share $::env(TRIAL_MACRO_REGION) taken off over $regions macros"
}
if {[info exists ::env(TRIAL_M6_STRIPES)]} {
    set layer [[ord::get_db] getTech]
    set layer [$layer findLayer M6]
    set stripes 0
    foreach inst [macro_instances $buffer_macro] {
        set box [$inst getBBox]
        set x0 [expr {round(ceil([microns [$box xMin]] / $gcell) * $gcell * $dbu)}]
        set x1 [expr {round(floor([microns [$box xMax]] / $gcell) * $gcell * $dbu)}]
        set first [expr {int(ceil([microns [$box yMin]] / $gcell))}]
        set last [expr {int(floor([microns [$box yMax]] / $gcell))}]
        for {set row [expr {$first + 2}]} {$row < $last - 1} {incr row $::env(TRIAL_M6_STRIPES)} {
            odb::dbObstruction_create $block $layer $x0 [expr {round(($row * $gcell + 0.07) * $dbu)}] \
                $x1 [expr {round((($row + 1) * $gcell - 0.07) * $dbu)}]
            incr stripes
        }
    }
    puts "trial: $stripes M6 obstructions over the buffer macros"
}

set out $::env(TRIAL_OUT)
file mkdir $out
set options [list -congestion_report_file $out/congestion.rpt -allow_congestion -verbose]
if {[info exists ::env(TRIAL_ROUNDS)]} { lappend options -congestion_iterations $::env(TRIAL_ROUNDS) }
global_route {*}$options
