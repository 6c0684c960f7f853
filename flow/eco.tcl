source flow/common.tcl
open_stage 11_route {slow fast}
set_thread_count $route_threads
set ::clock_tree_built 1
read_timing
free_mode_pins
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
lassign [split $signal_layers -] bottom_layer top_layer

proc extract {spef} {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $spef
    foreach scene [sta::scenes] { read_spef -corner [$scene name] $spef }
    read_port_budgets
}

proc worst {side} {
    with_output_to_variable text { report_worst_slack -$side }
    if {![regexp {(-?[\d.]+)\s*$} [string trim $text] -> slack]} { fail "cannot read the worst $side slack" }
    return $slack
}

# TIMING ON EXTRACTED WIRES
extract $results/12_eco.routed.spef
report_timing_stage 12_eco.routed
puts [format "eco: routed setup %.2f ps, hold %.2f ps" [worst max] [worst min]]

# ECO ROUNDS
# Only while a check still fails: repair on the extracted wires, place the
# new and changed cells, and route again only the nets whose pins moved.
# Rerouting moves some wires, so a round can leave new misses for the next;
# the rounds stop once the margins hold or a round gains nothing.
set round 0
while {$round < $eco_rounds && ([worst max] < $eco_setup_margin || [worst min] < $eco_hold_margin)} {
    incr round
    set setup_before [worst max]
    set hold_before [worst min]
    foreach inst [$block getInsts] {
        set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    global_route -start_incremental
    repair_timing -setup -setup_margin $eco_setup_margin
    repair_hold $eco_hold_margin
    detailed_placement
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[info exists before($name)] && $before($name) eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
        }
    }
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "eco: [dict size $touched] nets routed again"
    global_route -end_incremental
    detailed_route -output_drc $results/12_eco.drc.rpt \
        -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
    check_route $results/12_eco.drc.rpt
    extract $results/12_eco.spef
    puts [format "eco: round %d, setup %.2f to %.2f ps, hold %.2f to %.2f ps" \
        $round $setup_before [worst max] $hold_before [worst min]]
    if {[worst max] <= $setup_before && [worst min] <= $hold_before} break
}

report_timing_stage 12_eco
save_stage 12_eco
