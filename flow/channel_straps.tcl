# Rows beside a macro end in its keep-out, and a row in a channel can end
# 4.5 um from the nearest M5 strap of its net, fed through the thin M2 rail
# alone. Rows at the core's east and west edges are held to the same reach,
# which the edge straps on M5 meet. Where a rail end lies further than channel_strap_reach from such a
# strap, a short M5 strap of that net is drawn: one across the middle of a
# row piece short enough for it to reach both ends, else one at each end.
# Each has the grid's own via stacks down to every rail of its net that it
# crosses and up to the M6 straps. It runs only the height of the channel,
# so the open core keeps its stacks.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round($channel_strap_reach * $dbu)}]
set strap_width [expr {round([dict get $straps M5 width] * $dbu)}]
set strap_step [expr {round($channel_strap_step * $dbu)}]

proc layer_boxes {net layer} {
    set boxes {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $boxes
}

# Where two vias of a stack meet on M3 or M4, their pads make a cross, which
# the rules forbid: the grid fills it out to the pads' bounding box.
proc pad_fill {lower upper layer} {
    set box {}
    foreach via [list $lower $upper] {
        foreach shape [$via getBoxes] {
            if {[$shape getTechLayer] eq "NULL" || [[$shape getTechLayer] getName] ne $layer} continue
            set edges [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            if {$box eq ""} { set box $edges; continue }
            set box [list [expr {min([lindex $box 0], [lindex $edges 0])}] [expr {min([lindex $box 1], [lindex $edges 1])}] \
                          [expr {max([lindex $box 2], [lindex $edges 2])}] [expr {max([lindex $box 3], [lindex $edges 3])}]]
        }
    }
    return $box
}

# The grid's most used via for each pair of layers, taken from the net itself.
proc grid_vias {net} {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} continue
            set via [$box getBlockVia]
            if {$via eq "NULL"} continue
            set pair "[[$via getBottomLayer] getName]-[[$via getTopLayer] getName]"
            dict incr uses($pair) [$via getName]
        }
    }
    set chosen {}
    foreach pair [array names uses] {
        set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $uses($pair)] 0]
        dict set chosen $pair [[ord::get_db_block] findVia $best]
    }
    return $chosen
}

set added_straps 0
set added_stacks 0
set m5_layer [$tech findLayer M5]
set clearance [expr {round(0.08 * $dbu)}]
set taken [concat [layer_boxes [$block findNet VDD] M5] [layer_boxes [$block findNet VSS] M5]]

# A strap goes to its place (a row end or a row piece's middle, VDD on the
# west of VSS there), or further in, a step at a time, while a strap of
# either net is in the way.
proc strap_free {x y0 y1} {
    set x0 [expr {$x - $::strap_width / 2 - $::clearance}]
    set x1 [expr {$x + $::strap_width / 2 + $::clearance}]
    foreach box $::taken {
        lassign $box bx0 by0 bx1 by1
        if {$bx1 > $x0 && $bx0 < $x1 && $by1 > $y0 && $by0 < $y1} { return 0 }
    }
    return 1
}

proc free_position {place direction y0 y1} {
    for {set step 0} {$step < 6} {incr step} {
        set x [expr {$place + $direction * $step * $::strap_step}]
        if {[strap_free $x $y0 $y1]} { return $x }
    }
    fail [format "no room for a channel strap near x %.3f um" [expr {double($place) / $::dbu}]]
}

foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set vias [grid_vias $net]
    foreach pair {M2-M3 M3-M4 M4-M5 M5-M6} {
        if {![dict exists $vias $pair]} { fail "the grid has no $pair via on $net_name" }
    }
    set rails [lmap box [layer_boxes $net M2] {
        lassign $box x0 y0 x1 y1
        if {$y1 - $y0 > 40} continue
        set box
    }]
    set m5 [layer_boxes $net M5]
    set m6 [layer_boxes $net M6]
    set fills [list M3 [pad_fill [dict get $vias M2-M3] [dict get $vias M3-M4] M3] \
                    M4 [pad_fill [dict get $vias M3-M4] [dict get $vias M4-M5] M4]]

    # Rail ends beside a macro that no strap of the net reaches
    array unset needed
    array unset allowed
    set half_step [expr {$strap_step / 2}]
    set end_inset [expr {$strap_width / 2 + 6}]
    foreach rail $rails {
        lassign $rail x0 y0 x1 y1
        set y [expr {($y0 + $y1) / 2}]
        set centres {}
        foreach strap $m5 {
            lassign $strap sx0 sy0 sx1 sy1
            if {$sy0 > $y || $sy1 < $y || $sx1 < $x0 || $sx0 > $x1} continue
            lappend centres [expr {($sx0 + $sx1) / 2}]
        }
        set short {}
        foreach end [list $x0 $x1] direction {1 -1} {
            set nearest ""
            foreach centre $centres {
                set distance [expr {abs($centre - $end)}]
                if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
            }
            if {$nearest eq "" || $nearest > $reach} { lappend short $end $direction }
        }
        if {![llength $short]} continue
        set middle [expr {($x0 + $x1) / 2 + ($net_name eq "VDD" ? -$half_step : $half_step)}]
        set spare [expr {$reach - max($middle - $x0, $x1 - $middle)}]
        if {[llength $short] == 4 && $spare >= 0} {
            set key [list $middle [expr {$net_name eq "VDD" ? -1 : 1}]]
            lappend needed($key) $y
            set allowed($key) [expr {[info exists allowed($key)] ? min($allowed($key), $spare) : $spare}]
            continue
        }
        foreach {end direction} $short {
            set key [list [expr {$end + $direction * $end_inset}] $direction]
            lappend needed($key) $y
            set allowed($key) [expr {$reach - $end_inset}]
        }
    }

    # One strap for each run of rails whose ends line up
    set swire [lindex [$net getSWires] 0]
    foreach key [lsort [array names needed]] {
        lassign $key place direction
        set ys [lsort -integer -unique $needed($key)]
        set runs {}
        set run [list [lindex $ys 0]]
        foreach y [lrange $ys 1 end] {
            if {$y - [lindex $run end] > round(0.6 * $dbu)} {
                lappend runs $run
                set run {}
            }
            lappend run $y
        }
        lappend runs $run
        foreach run $runs {
            set y0 [expr {[lindex $run 0] - $strap_width / 2}]
            set y1 [expr {[lindex $run end] + $strap_width / 2}]
            set x [free_position $place $direction $y0 $y1]
            if {abs($x - $place) > $allowed($key)} {
                fail [format "the channel strap at x %.3f um is beyond %.2f um of its rail ends" \
                    [expr {double($x) / $dbu}] $channel_strap_reach]
            }
            set x0 [expr {$x - $strap_width / 2}]
            set x1 [expr {$x0 + $strap_width}]
            # An end that stops inside an M6 strap of the net runs on to cover
            # it, so that the strap gets its via there.
            foreach strap $m6 {
                lassign $strap sx0 sy0 sx1 sy1
                if {$sx0 > $x0 || $sx1 < $x1} continue
                if {$y0 > $sy0 && $y0 < $sy1} { set y0 $sy0 }
                if {$y1 > $sy0 && $y1 < $sy1} { set y1 $sy1 }
            }

            odb::dbSBox_create $swire $m5_layer $x0 $y0 $x1 $y1 STRIPE
            lappend taken [list $x0 $y0 $x1 $y1]
            incr added_straps
            foreach y $run {
                foreach pair {M2-M3 M3-M4 M4-M5} {
                    odb::dbSBox_create $swire [dict get $vias $pair] $x $y STRIPE
                }
                foreach {layer box} $fills {
                    lassign $box fx0 fy0 fx1 fy1
                    odb::dbSBox_create $swire [$tech findLayer $layer] [expr {$x + $fx0}] [expr {$y + $fy0}] \
                        [expr {$x + $fx1}] [expr {$y + $fy1}] DRCFILL
                }
                incr added_stacks
            }
            set upward 0
            foreach strap $m6 {
                lassign $strap sx0 sy0 sx1 sy1
                if {$sx0 > $x || $sx1 < $x || $sy0 < $y0 || $sy1 > $y1} continue
                odb::dbSBox_create $swire [dict get $vias M5-M6] $x [expr {($sy0 + $sy1) / 2}] STRIPE
                incr upward
            }
            if {!$upward} { fail [format "the channel strap at x %.3f um meets no M6 strap" [expr {double($x) / $dbu}]] }
        }
    }
}
puts "grid: $added_straps channel straps with $added_stacks via stacks"
