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
            if {[$box getTechLayer] ne $top_layer || [$box isVia]} continue
            lappend m9_straps($net) [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                [microns [$box yMin]] [microns [$box yMax]]]
        }
    }
    if {![llength $m9_straps($net)]} { fail "$net has no M9 straps" }
}

# BUMPS
# One 50 um array from 25 um off the die's lower-left corner, VDD and VSS
# alternating like a checkerboard, VDD first. Each bump feeds the nearest M9
# strap of its net under it.
set sources {VDD {} VSS {}}
for {set i 0} {[set x [expr {$bump_offset + $i * $bump_pitch}]] < [microns [$die xMax]]} {incr i} {
    for {set j 0} {[set y [expr {$bump_offset + $j * $bump_pitch}]] < [microns [$die yMax]]} {incr j} {
        set net [expr {($i + $j) % 2 ? "VSS" : "VDD"}]
        set best {}
        foreach strap $m9_straps($net) {
            lassign $strap center bottom top
            if {$y < $bottom || $y > $top} continue
            if {$best eq "" || abs($center - $x) < abs($best - $x)} { set best $center }
        }
        if {$best eq "" || abs($best - $x) > $bump_reach} { fail "no $net strap on M9 within $bump_reach um of the bump at ($x, $y)" }
        dict lappend sources $net [format {["M9", %.3f, %.3f]} $best $y]
    }
}

set channel [open $results/power_sources.toml w]
puts $channel "\[power\]"
foreach net {VDD VSS} {
    puts $channel "sources.$net = \[[join [dict get $sources $net] {, }]\]"
}
close $channel
puts "bumps: [llength [dict get $sources VDD]] VDD and [llength [dict get $sources VSS]] VSS points in $results/power_sources.toml"
