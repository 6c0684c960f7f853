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
# and unread inputs need none.
set buffer [[ord::get_db] findMaster $port_buffer]
set core [$block getCoreArea]
set added 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} continue
    if {![llength [$net getITerms]]} continue
    # The port keeps its net, whose name is the port's, and the cells move
    # to the inner net.
    set inst [odb::dbInst_create $block $buffer port_buffer_[incr added]]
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
puts "detail: $added port buffers"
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
