source flow/common.tcl
open_stage 3_macros
set block [ord::get_db_block]

# ROWS AND TAPS
# The tap doubles as the end cap, so every row piece, also the short ones in
# the macro channels, starts and ends on a tap.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# SHORT ROWS
# Rows under 14 um beside a macro can be left without a tap. Give every such
# row a tap of its own, and fail if a row still has a stretch out of reach.
set tap [[ord::get_db] findMaster $tap_master]
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $tap} {
        lassign [$inst getLocation] x y
        lappend taps_at($y) [microns $x]
    }
}
set added 0
set reach [expr {$tap_distance + 5.0}]
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set x0 [microns [$box xMin]]
    set x1 [microns [$box xMax]]
    set here {}
    if {[info exists taps_at($y)]} {
        set here [lsort -real [lmap x $taps_at($y) { if {$x < $x0 - 1e-6 || $x > $x1} continue; set x }]]
    }
    if {![llength $here]} {
        set inst [odb::dbInst_create $block $tap "TAP_short_[incr added]"]
        $inst setOrient [$row getOrient]
        $inst setLocation [$box xMin] $y
        $inst setPlacementStatus LOCKED
        set here [list $x0]
        lappend taps_at($y) $x0
    }
    set gaps [list [expr {[lindex $here 0] - $x0}] [expr {$x1 - [lindex $here end]}]]
    foreach a [lrange $here 0 end-1] b [lrange $here 1 end] { lappend gaps [expr {($b - $a) / 2}] }
    if {[tcl::mathfunc::max {*}$gaps] > $reach} { fail "[$row getName] has a stretch beyond $reach um of a tap" }
}
puts "taps: $added added in rows that had none"

save_stage 4_taps
