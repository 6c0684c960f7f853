# SPARE CELLS
# Sourced by the placement stage (flow/detail.tcl). place_spares builds the
# clusters of flow/spares.plan after repair and before legal placement, and
# lock_spares fixes them once legalized, so that no later stage moves,
# resizes or removes them: the flow's placer leaves LOCKED cells where they
# are, and its repairs leave dont_touch cells and nets alone. The flops are
# not marked dont_touch, since such a flop stops the clock tree builder; with
# their clock held low they lie on no timing path that repair could see.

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

# Cell area by bin of spare_bin um over the core; macros and hard blockages
# count as full.
proc spare_occupancy {block} {
    set units [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set bin [expr {round($::spare_bin * $units)}]
    set ::spare_bins_x [expr {[$core dx] / $bin + 1}]
    set ::spare_bins_y [expr {[$core dy] / $bin + 1}]
    array unset ::spare_area
    set full [expr {100.0 * $::spare_bin * $::spare_bin}]
    set boxes {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[[$inst getMaster] isBlock]} {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            continue
        }
        set bx [expr {(([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / $bin}]
        set by [expr {(([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $bin}]
        set area [expr {double([$box dx]) * [$box dy] / $units / $units}]
        set key $bx,$by
        if {[info exists ::spare_area($key)]} { set ::spare_area($key) [expr {$::spare_area($key) + $area}] } else { set ::spare_area($key) $area }
    }
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} continue
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        for {set bx [expr {max(0, ($x0 - [$core xMin]) / $bin)}]} {$bx <= min($::spare_bins_x - 1, ($x1 - 1 - [$core xMin]) / $bin)} {incr bx} {
            for {set by [expr {max(0, ($y0 - [$core yMin]) / $bin)}]} {$by <= min($::spare_bins_y - 1, ($y1 - 1 - [$core yMin]) / $bin)} {incr by} {
                set ::spare_area($bx,$by) $full
            }
        }
    }
}

# The emptiest window of the cluster's size within spare_reach of a point
# (um), inside the band; nearer wins a tie. Returns the window's lower left.
proc spare_spot {cx cy y_low y_high width height} {
    set bins_w [expr {int(ceil($width / $::spare_bin))}]
    set bins_h [expr {int(ceil($height / $::spare_bin))}]
    set steps [expr {int(round($::spare_reach / $::spare_bin))}]
    set best ""
    set best_cost 1e30
    for {set i -$steps} {$i <= $steps} {incr i} {
        for {set j -$steps} {$j <= $steps} {incr j} {
            set x0 [expr {$cx - $width / 2.0 + $i * $::spare_bin}]
            set y0 [expr {$cy - $height / 2.0 + $j * $::spare_bin}]
            if {$y0 < $y_low || $y0 + $height > $y_high} continue
            set bx0 [expr {int(floor($x0 / $::spare_bin))}]
            set by0 [expr {int(floor($y0 / $::spare_bin))}]
            if {$bx0 < 0 || $bx0 + $bins_w > $::spare_bins_x} continue
            set cost [expr {0.001 * hypot($i, $j)}]
            for {set bx $bx0} {$bx < $bx0 + $bins_w} {incr bx} {
                for {set by $by0} {$by < $by0 + $bins_h} {incr by} {
                    if {[info exists ::spare_area($bx,$by)]} { set cost [expr {$cost + $::spare_area($bx,$by)}] }
                }
            }
            if {$cost < $best_cost} {
                set best_cost $cost
                set best [list $x0 $y0]
            }
        }
    }
    if {$best eq ""} { fail "spares: no spot near ([format %.1f $cx], [format %.1f $cy])" }
    return $best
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

    # Cluster cells in rows of at most spare_row_width.
    set members {}
    foreach cell $::spare_cells {
        lassign $cell kind master tie
        lappend members [list $kind [spare_master $master] $tie]
    }
    dict for {level master} $::spare_ties { lappend members [list tie$level [spare_master $master] ""] }
    set layout {}
    set x 0.0
    set row 0
    set width 0.0
    foreach member $members {
        set w [microns [[lindex $member 1] getWidth]]
        if {$x > 0 && $x + $w > $::spare_row_width} {
            set x 0.0
            incr row
        }
        lappend layout [list {*}$member $x $row]
        set x [expr {$x + $w}]
        set width [expr {max($width, $x)}]
    }
    set height [expr {($row + 1) * $row_height}]

    spare_occupancy $block
    set ::spare_clusters {}
    set ::spare_instances {}
    foreach cluster $clusters {
        lassign $cluster name cx cy band
        lassign [dict get $bands $band] y_low y_high
        set cy [expr {min(max($cy, $y_low + $height / 2), $y_high - $height / 2)}]
        lassign [spare_spot [expr {$cx - $core_x}] [expr {$cy - $core_y}] [expr {$y_low - $core_y}] [expr {$y_high - $core_y}] $width $height] x0 y0
        set rows0 [expr {int(round($y0 / $row_height))}]
        set x0 [expr {$core_x + round($x0 / $site_width) * $site_width}]
        set hi [odb::dbNet_create $block spare_${name}_hi]
        set lo [odb::dbNet_create $block spare_${name}_lo]
        foreach item $layout {
            lassign $item kind master tie dx r
            set inst [odb::dbInst_create $block $master spare_${name}_$kind]
            set row_index [expr {$rows0 + $r}]
            $inst setOrient [expr {$row_index % 2 ? "MX" : "R0"}]
            $inst setLocation [expr {round(($x0 + $dx) * $units)}] [expr {round(($core_y + $row_index * $row_height) * $units)}]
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
        lappend ::spare_clusters [list $name [expr {$x0 + $width / 2}] [expr {$core_y + $y0 + $height / 2}]]
    }
    puts [format "spares: %d clusters of %d cells, %d cells, %.1f um2" [llength $::spare_clusters] [llength $layout] \
        [llength $::spare_instances] [expr {[llength $::spare_clusters] * $width * $height}]]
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
    puts [format "spares: %d cells locked, cluster centres within %.2f um of their spots" [llength $::spare_instances] $worst]
}
