# METAL-ONLY ECO
# Applies a patch to the base's final database: spares taken into use and
# connections changed, with no cell added, removed, moved or resized, fill
# included. Only the nets whose pins the patch changes lose their wires and
# are routed again; the router may shift neighbouring wires to make room.
#
#   FLOW_RESULTS  the patch's folder; the stage writes 14_patch.odb,
#                 pfu_final.def, pfu.spef and its reports there
#   ECO_BASE      the base's final database
#   ECO_PATCH     the patch, one change a line ('#' starts a comment):
#                   net NAME              a new net
#                   connect INST PIN NET  puts the pin on NET, off its old net
#                   disconnect INST PIN   takes the pin off its net
source flow/common.tcl
read_libraries {slow fast}
read_db $::env(ECO_BASE)
set_thread_count $route_threads
set ::clock_tree_built 1
read_timing
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
lassign [split $signal_layers -] bottom_layer top_layer

proc cells_as_they_stand {block} {
    set cells {}
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $cells
}
set cells_before [cells_as_they_stand $block]

# READ THE PATCH
# Every line is checked before any is applied.
set changes {}
set new_nets {}
set channel [open $::env(ECO_PATCH)]
set number 0
while {[gets $channel line] >= 0} {
    incr number
    set line [string trim [lindex [split $line #] 0]]
    if {$line eq ""} continue
    set fields [regexp -all -inline {\S+} $line]
    set where "$::env(ECO_PATCH) line $number"
    switch -- [lindex $fields 0] {
        net {
            if {[llength $fields] != 2} { fail "$where: net takes one name" }
            set name [lindex $fields 1]
            if {[$block findNet $name] ne "NULL" || $name in $new_nets} { fail "$where: net $name exists" }
            lappend new_nets $name
        }
        connect - disconnect {
            set want [expr {[lindex $fields 0] eq "connect" ? 4 : 3}]
            if {[llength $fields] != $want} { fail "$where: [lindex $fields 0] takes [expr {$want - 1}] fields" }
            lassign $fields verb inst_name pin net_name
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} { fail "$where: no cell $inst_name" }
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} { fail "$where: $inst_name has no pin $pin" }
            if {$verb eq "connect" && [$block findNet $net_name] eq "NULL" && $net_name ni $new_nets} { fail "$where: no net $net_name" }
        }
        default { fail "$where: cannot read '$line'" }
    }
    lappend changes $fields
}
close $channel
if {![llength $changes]} { fail "the patch $::env(ECO_PATCH) holds no change" }

# APPLY
global_route -start_incremental
set touched {}
foreach name $new_nets {
    set net [odb::dbNet_create $block $name]
    dict set touched $name $net
}
foreach change $changes {
    lassign $change verb inst_name pin net_name
    if {$verb eq "net"} continue
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin]
    # dont_touch guards cells and nets against repair, not against the patch;
    # it is set again afterwards.
    if {[$inst isDoNotTouch]} { $inst setDoNotTouch 0; set relock_inst($inst) 1 }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        if {[$old isDoNotTouch]} { $old setDoNotTouch 0; set relock($old) 1 }
        dict set touched [$old getName] $old
        $iterm disconnect
    }
    if {$verb eq "connect"} {
        set net [$block findNet $net_name]
        dict set touched $net_name $net
        $iterm connect $net
    }
    puts "eco: $change"
}
foreach old [array names relock] { $old setDoNotTouch 1 }
foreach inst [array names relock_inst] { $inst setDoNotTouch 1 }

# Nets left with one pin or none carry nothing: their wires go, and the
# check below reports them.
set routed 0
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr routed
    }
}
puts "eco: [llength $changes] changes, [dict size $touched] nets touched, $routed of them had wires"
global_route -end_incremental
detailed_route -output_drc $results/14_patch.drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
check_route $results/14_patch.drc.rpt
set antennas [check_antennas -report_file $results/14_patch.antenna.rpt]
puts "eco: $antennas antenna violations"
if {$antennas} { fail "$antennas antenna violations, listed in $results/14_patch.antenna.rpt" }

# METAL ONLY
set moved 0
dict for {name state} [cells_as_they_stand $block] {
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
        puts "eco: $name changed to $state"
        incr moved
    }
}
set lost [expr {[dict size $cells_before] - [llength [$block getInsts]]}]
if {$moved || $lost} { fail "$moved cells added or changed and $lost removed: the patch is not metal-only" }
puts "eco: all [dict size $cells_before] cells unchanged"

save_stage 14_patch
write_def $results/pfu_final.def

# TIMING
# As the final stage times the base: functional mode, extracted wires.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/pfu.spef
foreach scene [sta::scenes] { read_spef -corner [$scene name] $results/pfu.spef }
read_port_budgets 0
report_timing_stage 14_patch
foreach side {max min} {
    with_output_to_variable text { report_worst_slack -$side }
    puts "eco: worst $side slack [string trim $text]"
}
