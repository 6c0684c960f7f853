# SPARE CELLS
# Sourced by the final stage (flow/final.tcl). place_spares builds the
# clusters of flow/spares.plan in the free sites of the routed layout, before
# fill, so that no cell of the design moves for them, and lock_spares fixes
# them. The gates, ties and tie nets are also dont_touch, so that a later
# repair (a metal-only ECO's, say) leaves them alone. The flops are not,
# since a dont_touch flop stops the clock tree builder; with their clock held
# low they lie on no timing path that repair could see.

proc read_spare_plan {file} {
    set ::spare_cells {}
    set ::spare_ties {}
    set ::spare_grids {}
    set ::spare_nears {}
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        set fields [regexp -all -inline {\S+} $line]
        switch -- [lindex $fields 0] {
            cell { lappend ::spare_cells [lrange $fields 1 3] }
            tie { dict set ::spare_ties [lindex $fields 1] [lindex $fields 2] }
            grid { lappend ::spare_grids [lrange $fields 1 3] }
            near { lappend ::spare_nears [lrange $fields 1 3] }
            default { fail "spares: cannot read '$line' in $file" }
        }
    }
    close $channel
    if {![llength $::spare_cells] || [lsort [dict keys $::spare_ties]] ne {hi lo}} { fail "spares: $file names no cells or not both ties" }
}

proc spare_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { fail "spares: no master $name" }
    return $master
}

proc spare_centre {insts} {
    set sx 0.0
    set sy 0.0
    foreach inst $insts {
        set box [$inst getBBox]
        set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
        set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    list [microns [expr {$sx / [llength $insts]}]] [microns [expr {$sy / [llength $insts]}]]
}

proc place_spares {} {
    read_spare_plan $::spare_plan
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set core_x [microns [$core xMin]]
    set core_y [microns [$core yMin]]
    set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
    set site_width [microns [[[lindex [$block getRows] 0] getSite] getWidth]]

    # Bands: below and above the macro row, kept spare_band_clearance from it.
    set row_bottom 1e30
    set row_top -1e30
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set row_bottom [expr {min($row_bottom, [microns [[$inst getBBox] yMin]])}]
        set row_top [expr {max($row_top, [microns [[$inst getBBox] yMax]])}]
    }
    set bands [dict create \
        south [list $core_y [expr {$row_bottom - $::spare_band_clearance}]] \
        north [list [expr {$row_top + $::spare_band_clearance}] [microns [$core yMax]]]]

    # Cluster centres: the grids, then the clusters near named logic.
    set clusters {}
    foreach grid $::spare_grids {
        lassign $grid band rows columns
        lassign [dict get $bands $band] y_low y_high
        for {set r 0} {$r < $rows} {incr r} {
            for {set c 0} {$c < $columns} {incr c} {
                set x [expr {$core_x + ($c + 0.5) * [microns [$core dx]] / $columns}]
                set y [expr {$y_low + ($r + 0.5) * ($y_high - $y_low) / $rows}]
                lappend clusters [list [format "%s%d_%02d" [string index $band 0] $r $c] $x $y $band]
            }
        }
    }
    foreach near $::spare_nears {
        lassign $near name count pattern
        set matched {}
        foreach inst [$block getInsts] {
            if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
                lappend matched [list $inst [[$inst getBBox] xMin]]
            }
        }
        if {[llength $matched] < $count} { fail "spares: $pattern matches [llength $matched] cells" }
        set matched [lmap item [lsort -integer -index 1 $matched] { lindex $item 0 }]
        for {set k 0} {$k < $count} {incr k} {
            set group [lrange $matched [expr {$k * [llength $matched] / $count}] [expr {($k + 1) * [llength $matched] / $count - 1}]]
            lassign [spare_centre $group] x y
            set band [expr {$y < $row_bottom ? "south" : "north"}]
            lappend clusters [list ${name}_[expr {$k + 1}] $x $y $band]
        }
    }

    # Free site runs of every row, from the legal placement: cells, macros and
    # hard blockages take sites; a row's runs are kept as sorted pairs.
    set units [$block getDbUnitsPerMicron]
    set site_dbu [[[lindex [$block getRows] 0] getSite] getWidth]
    set row_dbu [[[lindex [$block getRows] 0] getSite] getHeight]
    set core_ylo [$core yMin]
    set rows [llength [$block getRows]]
    foreach row [$block getRows] {
        set index [expr {([[$row getBBox] yMin] - $core_ylo) / $row_dbu}]
        set row_x($index) [list [[$row getBBox] xMin] [[$row getBBox] xMax]]
        set taken($index) {}
    }
    set boxes {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} continue
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        for {set r [expr {max(0, ($y0 - $core_ylo) / $row_dbu)}]} {$r < $rows && $core_ylo + $r * $row_dbu < $y1} {incr r} {
            if {[info exists taken($r)]} { lappend taken($r) [list $x0 $x1] }
        }
    }
    foreach r [array names taken] {
        lassign $row_x($r) start end
        set free {}
        foreach span [lsort -integer -index 0 $taken($r)] {
            lassign $span x0 x1
            if {$x0 > $start} { lappend free [list $start $x0] }
            set start [expr {max($start, $x1)}]
        }
        if {$end > $start} { lappend free [list $start $end] }
        set gaps($r) $free
    }

    # Each cluster's cells, widest first, go to the free sites nearest its
    # point (by the distance from the point to the cell's centre), rows
    # within spare_reach above and below first considered.
    set members {}
    foreach cell $::spare_cells {
        lassign $cell kind master tie
        lappend members [list $kind [spare_master $master] $tie]
    }
    dict for {level master} $::spare_ties { lappend members [list tie$level [spare_master $master] ""] }
    set members [lsort -decreasing -integer -command {apply {{a b} {
        expr {[[lindex $a 1] getWidth] - [[lindex $b 1] getWidth]}
    }}} $members]

    set ::spare_clusters {}
    set ::spare_instances {}
    set reach_rows [expr {int(ceil($::spare_reach * $units / $row_dbu))}]
    foreach cluster $clusters {
        lassign $cluster name cx cy band
        lassign [dict get $bands $band] y_low y_high
        set cy [expr {min(max($cy, $y_low), $y_high)}]
        set px [expr {round($cx * $units)}]
        set py [expr {round($cy * $units)}]
        set centre_row [expr {($py - $core_ylo) / $row_dbu}]
        set hi [odb::dbNet_create $block spare_${name}_hi]
        set lo [odb::dbNet_create $block spare_${name}_lo]
        foreach member $members {
            lassign $member kind master tie
            set width [$master getWidth]
            set best ""
            set best_cost 1e30
            for {set spread $reach_rows} {$best eq ""} {incr spread $reach_rows} {
                if {$spread > 20 * $reach_rows} { fail "spares: no free sites for $name near ([format %.1f $cx], [format %.1f $cy])" }
                for {set r [expr {$centre_row - $spread}]} {$r <= $centre_row + $spread} {incr r} {
                    if {![info exists gaps($r)]} continue
                    set ry [expr {$core_ylo + $r * $row_dbu}]
                    if {$ry < round($y_low * $units) || $ry + $row_dbu > round($y_high * $units)} continue
                    set index 0
                    foreach gap $gaps($r) {
                        lassign $gap g0 g1
                        if {$g1 - $g0 >= $width} {
                            # The site in the gap nearest the point.
                            set x [expr {$px - $width / 2}]
                            set x [expr {max($g0, min($x, $g1 - $width))}]
                            set x [expr {[lindex $row_x($r) 0] + (($x - [lindex $row_x($r) 0]) / $site_dbu) * $site_dbu}]
                            if {$x < $g0} { incr x $site_dbu }
                            if {$x + $width <= $g1} {
                                set cost [expr {abs($x + $width / 2 - $px) + abs($ry + $row_dbu / 2 - $py)}]
                                if {$cost < $best_cost} {
                                    set best_cost $cost
                                    set best [list $r $index $x]
                                }
                            }
                        }
                        incr index
                    }
                }
            }
            lassign $best r index x
            lassign [lindex $gaps($r) $index] g0 g1
            set pieces {}
            if {$x > $g0} { lappend pieces [list $g0 $x] }
            if {$g1 > $x + $width} { lappend pieces [list [expr {$x + $width}] $g1] }
            set gaps($r) [lreplace $gaps($r) $index $index {*}$pieces]
            set inst [odb::dbInst_create $block $master spare_${name}_$kind]
            $inst setOrient [expr {$r % 2 ? "MX" : "R0"}]
            $inst setLocation $x [expr {$core_ylo + $r * $row_dbu}]
            $inst setPlacementStatus PLACED
            if {$kind in {tiehi tielo}} {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isOutputSignal]} { $iterm connect [expr {$kind eq "tiehi" ? $hi : $lo}] }
                }
            } else {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} { $iterm connect [expr {$tie eq "hi" ? $hi : $lo}] }
                }
            }
            if {$kind ne "flop"} { $inst setDoNotTouch 1 }
            lappend ::spare_instances $inst
        }
        foreach net [list $hi $lo] { $net setDoNotTouch 1 }
        lappend ::spare_clusters [list $name $cx $cy]
    }
    puts [format "spares: %d clusters of %d cells, %d cells, in free sites of the routed layout" \
        [llength $::spare_clusters] [llength $members] [llength $::spare_instances]]
}

# Legal places are kept from here on; reports how far legalization moved
# each cluster's cells from where they were put.
proc lock_spares {} {
    set block [ord::get_db_block]
    set worst 0.0
    foreach inst $::spare_instances {
        $inst setPlacementStatus LOCKED
    }
    set report [open $::results/spares.txt w]
    puts $report "# Spare clusters as placed: name, centre x and y (um), cells"
    foreach cluster $::spare_clusters {
        lassign $cluster name x y
        set insts [lmap inst $::spare_instances { if {![string match spare_${name}_* [$inst getName]]} continue; set inst }]
        lassign [spare_centre $insts] cx cy
        set worst [expr {max($worst, abs($cx - $x) + abs($cy - $y))}]
        puts $report [format "%s %.2f %.2f %d" $name $cx $cy [llength $insts]]
    }
    close $report
    # Each spare's place and pins, which the spare check holds the final
    # DEF and any patched layout to.
    set report [open $::results/spares_placed.txt w]
    puts $report "# Spares as placed: name, master, x and y (database units), orientation, pin=net"
    foreach inst $::spare_instances {
        lassign [$inst getLocation] x y
        set pins [lmap iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
            string cat [[$iterm getMTerm] getName] = [[$iterm getNet] getName]
        }]
        puts $report [join [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] {*}$pins] " "]
    }
    close $report
    puts [format "spares: %d cells locked, cluster centres within %.2f um of their points" [llength $::spare_instances] $worst]
}
