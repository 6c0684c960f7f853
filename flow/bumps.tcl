source flow/common.tcl
open_stage 5_grid
set block [ord::get_db_block]
set die [$block getDieArea]
set top_layer [[[ord::get_db] getTech] findLayer M9]

# M9 STRAPS
foreach net {VDD VSS} {
    set m9_straps($net) {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $top_layer} continue
            lappend m9_straps($net) [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                [microns [expr {[$box xMax] - [$box xMin]}]] [microns [$box yMin]] [microns [$box yMax]]]
        }
    }
    if {![llength $m9_straps($net)]} { fail "$net has no M9 straps" }
}

# BUMPS
# One 50 um array from 25 um off the die's lower-left corner, VDD and VSS
# alternating like a checkerboard, VDD first. A bump's pad contacts every M9
# strap of its net that lies wholly under it. Each such strap gets feed points
# one strap width apart along the pad, so that the squares of strap width
# around them tile the strap's length under the pad.
set sources {VDD {} VSS {}}
set half [expr {$bump_pad / 2}]
for {set i 0} {[set x [expr {$bump_offset + $i * $bump_pitch}]] < [microns [$die xMax]]} {incr i} {
    for {set j 0} {[set y [expr {$bump_offset + $j * $bump_pitch}]] < [microns [$die yMax]]} {incr j} {
        set net [expr {($i + $j) % 2 ? "VSS" : "VDD"}]
        if {$x + $half > [microns [$die xMax]] || $y + $half > [microns [$die yMax]]} {
            fail "the pad of the $net bump at ($x, $y) reaches past the die"
        }
        set contacts 0
        foreach strap $m9_straps($net) {
            lassign $strap center width bottom top
            if {abs($center - $x) > $half - $width / 2 || $y - $half < $bottom || $y + $half > $top} continue
            set count [expr {int(floor($bump_pad / $width + 1e-9))}]
            set first [expr {$y - ($count - 1) * $width / 2}]
            for {set point 0} {$point < $count} {incr point} {
                dict lappend sources $net [format {["M9", %.3f, %.3f]} $center [expr {$first + $point * $width}]]
            }
            incr contacts
        }
        if {!$contacts} { fail "no $net strap on M9 lies under the pad of the bump at ($x, $y)" }
        puts [format "bumps: %s bump at (%.1f, %.1f) contacts %d straps" $net $x $y $contacts]
    }
}

set channel [open $results/power_sources.toml w]
puts $channel "\[power\]"
foreach net {VDD VSS} {
    puts $channel "sources.$net = \[[join [dict get $sources $net] {, }]\]"
}
close $channel
puts "bumps: [llength [dict get $sources VDD]] VDD and [llength [dict get $sources VSS]] VSS points in $results/power_sources.toml"
