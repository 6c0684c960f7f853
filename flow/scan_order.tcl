set block [ord::get_db_block]

# SCAN ORDER BY CLOCK LEAF
# The chains were stitched by location before the tree existed, so two
# neighbours in a chain often hang on different leaves, and the later leaf
# needs hold delay at the scan input. Once the tree is built, each chain keeps
# its flops but takes them leaf by leaf: the leaves in a loop over their
# centres, and the flops of one leaf nearest first. Segments of other clocks
# and their lockup latches stay where they are, at the start of the chain.
proc leaf_groups {flops} {
    set groups {}
    foreach inst $flops {
        set net [[$inst findITerm CLK] getNet]
        dict lappend groups [$net getName] $inst
    }
    set items {}
    dict for {leaf members} $groups {
        set sx 0.0
        set sy 0.0
        foreach inst $members {
            lassign [$inst getLocation] x y
            set sx [expr {$sx + [microns $x]}]
            set sy [expr {$sy + [microns $y]}]
        }
        set count [llength $members]
        lappend items [list $members [expr {$sx / $count}] [expr {$sy / $count}]]
    }
    return $items
}

proc nearest_first {members x y} {
    set order {}
    while {[llength $members]} {
        set best 0
        set best_distance 1e30
        set index 0
        foreach inst $members {
            lassign [$inst getLocation] fx fy
            set distance [expr {abs([microns $fx] - $x) + abs([microns $fy] - $y)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set inst [lindex $members $best]
        set members [lreplace $members $best $best]
        lappend order $inst
        lassign [$inst getLocation] fx fy
        set x [microns $fx]
        set y [microns $fy]
    }
    return $order
}

set band [expr {10 * [microns [[[lindex [$block getRows] 0] getSite] getHeight]]}]
set hops_before 0
set hops_after 0
set removed 0
for {set index 0} {$index < $scan_chains} {incr index} {
    lassign [trace_chain $index] chain end fault
    if {$fault ne ""} { fail "scan order: $fault" }

    # Only the flops after the last lockup latch are ordered again.
    set first 0
    for {set k 0} {$k < [llength $chain]} {incr k} {
        if {[is_latch [lindex $chain $k]]} { set first [expr {$k + 1}] }
    }
    set segment [lrange $chain $first end]
    if {![llength $segment]} continue
    set head [[[lindex $segment 0] findITerm SI] getNet]
    if {$first > 0} { set head [stop_output [lindex $chain $first-1]] }

    set order {}
    set x 0.0
    set y 0.0
    foreach group [loop_walk [leaf_groups $segment] $band] {
        set members [nearest_first [lindex $group 0] $x $y]
        lappend order {*}$members
        lassign [[lindex $members end] getLocation] fx fy
        set x [microns $fx]
        set y [microns $fy]
    }

    # The chain must not end on a synchronizer's first stage.
    set k [expr {[llength $order] - 1}]
    while {$k >= 0 && [is_sync_first_stage [lindex $order $k]]} { incr k -1 }
    if {$k < 0} { fail "scan order: chain $index cannot avoid ending on a synchronizer" }
    set order [concat [lreplace $order $k $k] [list [lindex $order $k]]]

    foreach a [lrange $segment 0 end-1] b [lrange $segment 1 end] {
        if {[[$a findITerm CLK] getNet] ne [[$b findITerm CLK] getNet]} { incr hops_before }
    }
    foreach a [lrange $order 0 end-1] b [lrange $order 1 end] {
        if {[[$a findITerm CLK] getNet] ne [[$b findITerm CLK] getNet]} { incr hops_after }
    }

    # Each scan input takes its new predecessor's output straight. Buffers
    # that fed only scan inputs are left without loads and removed.
    set old_nets {}
    set previous $head
    foreach inst $order {
        set iterm [$inst findITerm SI]
        lappend old_nets [$iterm getNet]
        $iterm disconnect
        $iterm connect $previous
        set previous [stop_output $inst]
    }
    set tail [$block findInst "scan_out_buffer_$index"]
    if {$tail eq "NULL"} { fail "scan order: no scan_out_buffer_$index" }
    set iterm [$tail findITerm A]
    lappend old_nets [$iterm getNet]
    $iterm disconnect
    $iterm connect $previous
    foreach net $old_nets {
        if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]]} continue
        set driver [driver_of $net]
        if {$driver eq "" || [$driver getTypeName] ne "dbITerm" || ![passes [$driver getInst]]} continue
        remove_dead [$driver getInst]
        incr removed
        if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
    }

    lassign [trace_chain $index] check end fault
    if {$fault ne "" || [llength $check] != [llength $chain]} { fail "scan order: chain $index lost its shape ($fault)" }
}
puts "scan order: neighbours on different clock leaves $hops_before before, $hops_after after; $removed buffers removed"
