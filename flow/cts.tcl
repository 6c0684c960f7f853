source flow/common.tcl
source flow/scan_common.tcl
open_stage 8_detail {slow fast}
read_timing
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# SLICE GATES AT THE BRANCH POINTS
# Each slice's ingress and egress gates, with the flops that load their
# enables, go to the branch point under the middle of the slice, just south
# of the macro row, so that the ungated trunk ends there.
set core [$block getCoreArea]
set slice_width [expr {[$core dx] / double([llength $north_ports])}]
set row_bottom [tcl::mathfunc::min {*}[lmap inst [macro_instances $buffer_macro] { [$inst getBBox] yMin }]]
set branch_y [expr {$row_bottom - round(($macro_halo + $branch_depth) * $units)}]
for {set port 0} {$port < [llength $north_ports]} {incr port} {
    set branch_x [expr {round([$core xMin] + ($port + 0.5) * $slice_width)}]
    set offset 0
    foreach side {ingress egress} {
        foreach pattern [list "g_port\\\[$port\\\].u_port.u_${side}_gate.u_icg" "g_port\\\[$port\\\].u_port.${side}_enable_q*"] {
            set insts [get_cells $pattern]
            if {[llength $insts] != 1} { fail "expected one cell for $pattern, found [llength $insts]" }
            set inst [$block findInst [get_full_name $insts]]
            $inst setLocation [expr {$branch_x + $offset}] $branch_y
            incr offset [expr {[[$inst getMaster] getWidth] + round(0.5 * $units)}]
        }
    }
}
detailed_placement

# MACRO CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before the flops. Their clock pins are taken off here and hung on the
# register tree afterwards, beside the nearest register of the same net.
set macro_clocks {}
foreach master [list $buffer_macro $table_macro] {
    foreach inst [macro_instances $master] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] ni $macro_clock_pins} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            set flops {}
            foreach sink [$net getITerms] {
                set sink_inst [$sink getInst]
                if {[[$sink_inst getMaster] isBlock] || ![$sink isInputSignal]} continue
                lappend flops [$sink_inst getName]
            }
            if {![llength $flops]} { fail "[$inst getName]/[[$iterm getMTerm] getName] shares its clock net with no register" }
            lappend macro_clocks [list $iterm $flops]
            $iterm disconnect
        }
    }
}
puts "cts: [llength $macro_clocks] macro clock pins taken off the tree"

# CLOCK TREE
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -max_skew $clock_max_skew -max_slew $clock_max_slew

# Each macro gets a clock buffer of its own beside its pins, fed from the
# tree macro_clock_levels buffers above the leaf of its nearest register.
# Hung on the leaf net directly, a macro's clock pins (25 fF each) slowed its
# edge to over 200 ps.
set macro_buffer [[ord::get_db] findMaster $macro_clock_buffer]
set count 0
foreach item $macro_clocks {
    lassign $item iterm flops
    set macro [$iterm getInst]
    lassign [$iterm getAvgXY] found mx my
    set best ""
    set best_distance 1e30
    foreach name $flops {
        set flop [$block findInst $name]
        if {$flop eq "NULL"} continue
        lassign [$flop getLocation] fx fy
        set distance [expr {abs($fx - $mx) + abs($fy - $my)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $flop
        }
    }
    if {$best eq ""} { fail "no register left beside [$macro getName]" }
    set leaf_net [[$best findITerm CLK] getNet]
    set source $leaf_net
    for {set level 0} {$level < $macro_clock_levels} {incr level} {
        set driver [net_driver $source]
        if {$driver eq "" || [$driver getTypeName] ne "dbITerm" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
        set source [[[$driver getInst] findITerm A] getNet]
    }
    if {![info exists macro_net($macro,$source)]} {
        set buffer [odb::dbInst_create $block $macro_buffer clock_macro_[incr count]]
        set net [odb::dbNet_create $block clock_macro_${count}_net]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $source
        [$buffer findITerm Y] connect $net
        $buffer setLocation [expr {round($mx)}] [expr {round($my)}]
        $buffer setPlacementStatus PLACED
        set macro_net($macro,$source) $net
    }
    $iterm connect $macro_net($macro,$source)
}
puts "cts: $count clock buffers for the macros"

source flow/scan_order.tcl

# AXI CLOCK DELAY
# The crossing between pfu_axi_slave and pfu_csr is timed as synchronous, so
# both trees must reach it at the same time. The small axi_clk tree is
# delayed at its root by a chain of buffers until its mean arrival is within
# a buffer of that of clk.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set axi_port [$block findBTerm axi_clk]
lassign [$axi_port getFirstPinLocation] found px py
set py [$core yMin]
set added 0
while {1} {
    set gap [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival axi_clk slow]}]
    if {$gap < $axi_delay_step / 2 || $added >= 30} break
    insert_buffer -net [get_full_name [get_nets -of_objects [get_ports axi_clk]]] -buffer_cell $axi_delay_buffer \
        -location [list [microns $px] [expr {[microns $py] + [incr added] * 0.27}]] \
        -buffer_name axi_clock_delay -net_name axi_clock_delay
    estimate_parasitics -placement
}
puts [format "cts: %d buffers at the axi_clk root, mean arrivals %.1f ps (clk) and %.1f ps (axi_clk)" \
    $added [mean_clock_arrival clk slow] [mean_clock_arrival axi_clk slow]]
detailed_placement

# TIMING WITH THE TREE
# Port budgets count from the mean clock arrival of the built tree, so the
# constraints are read again once the tree is final.
estimate_parasitics -placement
read_port_budgets
report_clock_stage 9_cts

# REPAIR
# Thousands of hold buffers leave the timer's incremental view behind, so
# the estimate is made again and setup repaired once more after them.
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_timing_stage 9_cts
save_stage 9_cts
