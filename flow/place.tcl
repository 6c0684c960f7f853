source flow/common.tcl
source flow/scan_common.tcl
open_stage 6_scan
read_timing
set block [ord::get_db_block]

# CHANNEL MOUTHS
# The macro pins leave their channels at the row's south and north edges,
# where the wires turn east or west on M2 and M4. Partial blockages there keep
# the placer from packing those mouths, which overflowed at global route.
set row_bottom 1e9
set row_top -1e9
set spans {}
foreach inst [macro_instances $buffer_macro] {
    set box [$inst getBBox]
    set row_bottom [expr {min($row_bottom, [$box yMin])}]
    set row_top [expr {max($row_top, [$box yMax])}]
    lappend spans [list [$box xMin] [$box xMax]]
}
set spans [lsort -integer -index 0 $spans]
set depth [expr {round($mouth_depth * [$block getDbUnitsPerMicron])}]
set overhang [expr {round($mouth_overhang * [$block getDbUnitsPerMicron])}]
set mouths {}
foreach left [lrange $spans 0 end-1] right [lrange $spans 1 end] {
    set x0 [expr {[lindex $left 1] - $overhang}]
    set x1 [expr {[lindex $right 0] + $overhang}]
    foreach {y0 y1} [list [expr {$row_bottom - $depth}] $row_bottom $row_top [expr {$row_top + $depth}]] {
        set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
        $blockage setMaxDensity [expr {100.0 * $mouth_density}]
        lappend mouths $blockage
    }
}
puts "place: [llength $mouths] partial blockages at channel mouths"

# CHANNELS
# Between its mouths a channel holds the pins of one or two banks, and the
# placer filled it to 60% and more. Global route then overflowed on M6 beside
# the densest channels, since M6 is the only horizontal layer over a bank, so
# the cell density inside the channels is capped as well. The spans between a
# bank 0 and the next slice's bank 3 take in the table macro and the space
# under it.
set channels 0
foreach left [lrange $spans 0 end-1] right [lrange $spans 1 end] {
    set x0 [lindex $left 1]
    set x1 [lindex $right 0]
    if {$x1 - $x0 < $overhang} continue
    set blockage [odb::dbBlockage_create $block $x0 $row_bottom $x1 $row_top]
    $blockage setMaxDensity [expr {100.0 * $channel_density}]
    lappend mouths $blockage
    incr channels
}
puts "place: $channels partial blockages inside the channels"

# The rows right at a mouth stay empty through every later stage, so that the
# wires turning out of the channel there find M2 and M4 free of pins. The
# blockage stops short of each tap, which the placement check would fail.
set keepout [expr {round($mouth_keepout * [$block getDbUnitsPerMicron])}]
set taps [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tap_master} continue
    set box [$inst getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]
set keepouts 0
foreach left [lrange $spans 0 end-1] right [lrange $spans 1 end] {
    set x0 [expr {[lindex $left 1] - $overhang}]
    set x1 [expr {[lindex $right 0] + $overhang}]
    foreach {y0 y1} [list [expr {$row_bottom - $keepout}] $row_bottom $row_top [expr {$row_top + $keepout}]] {
        set cuts {}
        foreach tap $taps {
            lassign $tap tx0 ty0 tx1 ty1
            if {$tx1 > $x0 && $tx0 < $x1 && $ty1 > $y0 && $ty0 < $y1} { lappend cuts [list $tx0 $tx1] }
        }
        set start $x0
        foreach cut [lsort -integer -index 0 $cuts] {
            lassign $cut cut0 cut1
            if {$cut0 > $start} {
                odb::dbBlockage_create $block $start $y0 $cut0 $y1
                incr keepouts
            }
            set start [expr {max($start, $cut1)}]
        }
        if {$x1 > $start} {
            odb::dbBlockage_create $block $start $y0 $x1 $y1
            incr keepouts
        }
    }
}
puts "place: $keepouts blockages keep the mouth rows empty"

# UNDER THE TABLES
# Each table macro stands at the top of its channel, and the space below it
# takes read registers of the next slice, whose read data then crosses a bank
# on M6, the only horizontal layer over a bank. With keep_under_tables set,
# that space stays empty through every stage (trial layout-u1; the default
# layout leaves it open).
if {$keep_under_tables} {
    set under 0
    foreach inst [macro_instances $table_macro] {
        set box [$inst getBBox]
        set y0 $row_bottom
        set y1 [$box yMin]
        # A tap column crosses the space in every row, so the blockage is cut
        # around the taps' x spans.
        set cuts {}
        foreach tap $taps {
            lassign $tap tx0 ty0 tx1 ty1
            if {$tx1 > [$box xMin] && $tx0 < [$box xMax] && $ty1 > $y0 && $ty0 < $y1} { lappend cuts [list $tx0 $tx1] }
        }
        set start [$box xMin]
        foreach cut [lsort -integer -index 0 $cuts] {
            lassign $cut cut0 cut1
            if {$cut0 > $start} {
                odb::dbBlockage_create $block $start $y0 $cut0 $y1
                incr under
            }
            set start [expr {max($start, $cut1)}]
        }
        if {[$box xMax] > $start} {
            odb::dbBlockage_create $block $start $y0 [$box xMax] $y1
            incr under
        }
    }
    puts "place: $under blockages keep the space under the tables empty"
}

# FIRST PLACEMENT
global_placement -timing_driven -density $place_density

# SCAN CHAINS
source flow/scan_stitch.tcl

# PLACEMENT WITH CHAINS
global_placement -incremental -timing_driven -density $place_density

# The legalizer takes a partial blockage for a hard one, also over the taps,
# so the blockages serve global placement only.
foreach blockage $mouths { odb::dbBlockage_destroy $blockage }

save_stage 7_place
