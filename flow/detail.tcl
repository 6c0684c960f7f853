source flow/common.tcl
open_stage 7_place
read_timing
free_mode_pins
set block [ord::get_db_block]

# PORT BUFFERS
# Every port that switches must reach the logic through a buffer. Every port
# whose net meets a cell gets one of its own, placed at the core edge next to
# the pin, even where placement left a buffer there: repair may take that one
# out and hang the logic on the port. The clock ports are left to the tree,
# and unread inputs need none. An input that feeds one register's data pin
# alone gets a delay cell, which also gives most of the hold delay that the
# register needs against an input delay of 0 from the mean clock arrival.
set buffer [[ord::get_db] findMaster $port_buffer]
set delay_buffer [[ord::get_db] findMaster $port_delay_buffer]
set masters {}
set core [$block getCoreArea]
set added 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} continue
    if {![llength [$net getITerms]]} continue
    # The port keeps its net, whose name is the port's, and the cells move
    # to the inner net.
    set master $buffer
    set sinks [$net getITerms]
    if {[$bterm getIoType] eq "INPUT" && [llength $sinks] == 1} {
        set sink [lindex $sinks 0]
        if {[string match SDF* [[[$sink getInst] getMaster] getName]] && [[$sink getMTerm] getName] eq "D"} { set master $delay_buffer }
    }
    dict incr masters [$master getName]
    set inst [odb::dbInst_create $block $master port_buffer_[incr added]]
    set inner [odb::dbNet_create $block port_buffer_${added}_net]
    foreach iterm [$net getITerms] { $iterm connect $inner }
    if {[$bterm getIoType] eq "INPUT"} {
        [$inst findITerm A] connect $net
        [$inst findITerm Y] connect $inner
    } else {
        [$inst findITerm A] connect $inner
        [$inst findITerm Y] connect $net
    }
    lassign [$bterm getFirstPinLocation] found x y
    set x [expr {max([$core xMin], min($x, [$core xMax] - [[$inst getMaster] getWidth]))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - [[$inst getMaster] getHeight]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
# Setup repair would take some of them out again, on the ports with the
# least slack, so they are kept.
set_dont_touch [get_cells port_buffer_*]
puts "detail: $added port buffers ([join [lmap {name count} $masters { list $count $name }] {, }])"

# RESET BYPASSES
# Each reset synchronizer's test-mode bypass is kept as synthesis built it.
# Repair once rebuilt the core one in a form that the functional case
# analysis blocks, which changed the crossings that sign-off finds. The cells
# from the reset pin up to the cell that meets the synchronizer's output are
# kept, and so is each inverter of a test pin that feeds them.
set sync_outputs {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    foreach sync $reset_synchronizers {
        if {[string first "$sync.stage_q\[1\]" $name] == 0} { lappend sync_outputs [[$inst findITerm QN] getNet] }
    }
}
if {[llength $sync_outputs] != [llength $reset_synchronizers]} { fail "found [llength $sync_outputs] reset synchronizer outputs" }

proc input_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
    }
    return $nets
}

proc source_port {net} {
    set driver [net_driver $net]
    while {$driver ne "" && [$driver getTypeName] eq "dbITerm" && [string match port_buffer_* [[$driver getInst] getName]]} {
        set driver [net_driver [[[$driver getInst] findITerm A] getNet]]
    }
    if {$driver ne "" && [$driver getTypeName] eq "dbBTerm"} { return [$driver getName] }
    return ""
}

set kept {}
foreach port $reset_ports {
    set queue [list [[$block findBTerm $port] getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[$inst findITerm CLK] ne "NULL" || [dict exists $kept [$inst getName]]} continue
            if {[string match port_buffer_* [$inst getName]]} {
                lappend queue [[$inst findITerm Y] getNet]
                continue
            }
            dict set kept [$inst getName] $inst
            set meets 0
            foreach input [input_nets $inst] {
                if {$input in $sync_outputs} { set meets 1 }
            }
            if {$meets} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
            }
        }
    }
}
foreach inst [dict values $kept] {
    foreach input [input_nets $inst] {
        set driver [net_driver $input]
        if {$driver eq "" || [$driver getTypeName] ne "dbITerm"} continue
        set source [$driver getInst]
        if {[string match INV* [[$source getMaster] getName]] && [source_port [[$source findITerm A] getNet]] in $mode_ports} {
            dict set kept [$source getName] $source
        }
    }
}
if {[dict size $kept] > 4 * [llength $reset_ports]} { fail "the reset bypasses reach [dict size $kept] cells: [dict keys $kept]" }
set_dont_touch [get_cells [dict keys $kept]]
puts "detail: [dict size $kept] reset bypass cells kept: [join [lmap inst [dict values $kept] { [$inst getMaster] getName }] {, }]"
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
