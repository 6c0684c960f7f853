source flow/common.tcl
source flow/scan_common.tcl
read_libraries
read_db $::env(SCAN_DB)
set block [ord::get_db_block]
set out $::env(SCAN_FAULT_DIR)

proc disconnect_pin {inst pin} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    return $iterm
}

proc out_buffer {index} {
    set inst [[ord::get_db_block] findInst "scan_out_buffer_$index"]
    if {$inst eq "NULL"} { fail "scan_out_buffer_$index is missing" }
    return $inst
}

# CHAINS AS STITCHED
# The chain with a lockup latch keeps it for its own fault, and five other
# chains take one fault each.
set host ""
for {set i 0} {$i < $scan_chains} {incr i} {
    lassign [trace_chain $i] chain end fault
    if {$fault ne ""} { fail "the design is faulty already: $fault" }
    set chains($i) $chain
    set flops($i) [lmap cell $chain { if {[is_latch $cell]} continue; set cell }]
    if {$host eq "" && [llength $flops($i)] != [llength $chain]} { set host $i }
}
if {$host eq ""} { fail "no chain has a lockup latch" }
lassign [lsearch -all -inline -not -exact [lsort -integer [array names chains]] $host] cut skip short long synchronizer
set check {}
set shift {}

# NETLIST FAULTS
# These chains hold no latch, so a count of cells is a count of flops.
set victim [lindex $flops($cut) 500]
disconnect_pin $victim SI
lappend check "CHECK FAIL: chain $cut breaks after 500 cells"
lappend shift "scan shift: chain +$cut, [llength $flops($cut)] flops, FAIL, .* \[1-9\]\[0-9\]* unknown"

set skipped [lindex $flops($skip) 699]
set next [lindex $flops($skip) 700]
set net [[$skipped findITerm SI] getNet]
disconnect_pin $next SI
[$next findITerm SI] connect $net
lappend check "CHECK FAIL: chain $skip branches after 699 cells"
lappend shift "scan shift: chain +$skip, [llength $flops($skip)] flops, FAIL, .*output matches a chain of [expr {[llength $flops($skip)] - 1}] flops"
lappend shift "scan shift: 2 of $scan_chains chains fail"

write_db $out/chain_cut.odb
puts "fault: chain $cut cut ahead of [$victim getName]"
puts "fault: chain $skip passes by [$skipped getName]"

# CHECK FAULTS
# The last flop of one chain moves to the end of another.
set moved [lindex $flops($short) end]
set from [out_buffer $short]
set to [out_buffer $long]
set net [[$moved findITerm SI] getNet]
disconnect_pin $from A
[$from findITerm A] connect $net
set net [[$to findITerm A] getNet]
disconnect_pin $moved SI
[$moved findITerm SI] connect $net
disconnect_pin $to A
[$to findITerm A] connect [[$moved findITerm QN] getNet]
set lengths {}
foreach i [array names chains] {
    if {$i in [list $cut $skip]} continue
    lappend lengths [expr {[llength $flops($i)] - ($i == $short) + ($i == $long)}]
}
lappend check "CHECK FAIL: chains range from [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
puts "fault: [$moved getName] moved from chain $short to chain $long"

# The lockup latch is taken out and its two nets joined.
foreach cell $chains($host) {
    if {[is_latch $cell]} { set latch $cell }
}
set input [[$latch findITerm D] getNet]
set output [[$latch findITerm Q] getNet]
foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $latch} continue
    $iterm disconnect
    $iterm connect $input
}
puts "fault: lockup [$latch getName] taken out of chain $host"
odb::dbInst_destroy $latch
lappend check "CHECK FAIL: chain $host changes from \\S+ to \\S+ at .* with 0 lockup latches"

# The last flop of a chain is renamed as a synchronizer's first stage.
set last [lindex $flops($synchronizer) end]
$last rename "u_fault_sync.stage_q\[0\]"
lappend check "CHECK FAIL: chain $synchronizer ends on the synchronizer stage"
lappend check "CHECK FAIL: \[0-9\]+ scan flops or latches are in no chain"
puts "fault: chain $synchronizer ends on [$last getName]"

# A spare flop's scan enable is taken off its tie net onto scan_en. The
# spares come in at the final stage, so a placed design has none.
set spare ""
foreach inst [$block getInsts] {
    if {[string match spare_*_flop [$inst getName]]} { set spare $inst; break }
}
if {$spare ne ""} {
    set enable [[$block findBTerm $scan_enable] getNet]
    [[$spare findITerm SE] getNet] setDoNotTouch 0
    disconnect_pin $spare SE
    [$spare findITerm SE] connect $enable
    lappend check "CHECK FAIL: spare flop [$spare getName] has SE off its tie-low net"
    puts "fault: [$spare getName] takes its scan enable from $scan_enable"
} else {
    puts "fault: no spare flop in this stage, so none is faulted"
}
lappend check "CHECK FAILED"

write_def $out/chain_faults.def

# EXPECTED FAILURES
foreach {name lines} [list check $check shift $shift] {
    set channel [open $out/expected_$name.txt w]
    puts $channel [join $lines "\n"]
    close $channel
}
