# Highlights are drawn only by a running GUI (openroad -gui); without it the
# picture would come out uncoloured.
if {![gui::enabled]} {
    error "floorplan picture: run with the GUI"
}

source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(FLOW_PICTURE_DEF)
set block [ord::get_db_block]

# PARTS
# Highlight group of the GUI for each part of the design, and the colour of
# its label, which is a little lighter than the group's fill.
set slice_groups {0 #00ff00 1 #ffff00 2 #00ffff 3 #ff00ff 8 #ffa500}
foreach port $north_ports {group colour} $slice_groups {
    dict set parts $port [list $group $colour]
}
dict set parts allocator {4 #ff4040}
dict set parts crossbar {12 #ffc0cb}
dict set parts control {7 #7090ff}
dict set parts spares {15 #ffffff}

# NAMED CELLS
# The netlist is flat, but registers keep their hierarchical path. The
# registers at the top (reset distribution) count as control.
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE" && ![string match spare_* [$inst getName]]} {
        continue
    }
    set path [string map {\\ {}} [$inst getName]]
    set part ""
    if {[string match spare_* $path]} {
        set part spares
    } elseif {[regexp {^g_port\[(\d+)\]\.} $path -> port]} {
        set part [lindex $north_ports $port]
    } elseif {[regexp {^u_(allocator|crossbar)\.} $path -> name]} {
        set part $name
    } elseif {[regexp {^u_(csr|axi_slave|mbist|core_reset_sync|axi_reset_sync)\.} $path]
              || [regexp {^[a-z_]+_q(\[\d+\])?\$} $path]} {
        set part control
    }
    set cell_part($inst) $part
    lappend cells $inst
}

# UNNAMED CELLS
# Gates from synthesis and buffers added by the flow have no path. Each takes
# the part that most of its signal neighbours belong to, repeated until no
# cell changes. A cell with neighbours in two or more slices is taken as the
# crossbar, whose beat multiplexers are unnamed and are the only logic between
# slices. Nets above the fanout limit (resets, scan enable, unbuffered
# selects) would pull whole regions into one part, so they are left out.
set fanout_limit 24
foreach inst $cells {
    if {$cell_part($inst) ne ""} {
        continue
    }
    set neighbours {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set net_iterms [$net getITerms]
        if {[llength $net_iterms] > $fanout_limit} {
            continue
        }
        foreach other $net_iterms {
            set other_inst [$other getInst]
            if {$other_inst ne $inst && [info exists cell_part($other_inst)]} {
                lappend neighbours $other_inst
            }
        }
    }
    set cell_neighbours($inst) $neighbours
}

for {set round 1} {$round <= 40} {incr round} {
    set changes {}
    foreach inst [array names cell_neighbours] {
        if {$cell_part($inst) ne ""} {
            continue
        }
        set votes [dict create]
        foreach other $cell_neighbours($inst) {
            if {$cell_part($other) ne ""} {
                dict incr votes $cell_part($other)
            }
        }
        set slices 0
        foreach port $north_ports {
            if {[dict exists $votes $port]} {
                incr slices
            }
        }
        if {$slices > 1} {
            lappend changes $inst crossbar
        } elseif {[dict size $votes] > 0} {
            lappend changes $inst [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
        }
    }
    if {[llength $changes] == 0} {
        break
    }
    foreach {inst part} $changes {
        set cell_part($inst) $part
    }
}

# HIGHLIGHT
foreach part [dict keys $parts] {
    dict set counts $part 0
}
set unassigned 0
foreach inst $cells {
    set part $cell_part($inst)
    if {$part eq ""} {
        incr unassigned
        continue
    }
    gui::highlight_inst [$inst getName] [lindex [dict get $parts $part] 0]
    dict incr counts $part
}
puts "picture: cells per part: $counts, without a part: $unassigned, rounds: $round"

# LABELS
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set text_size 10
set grey #c8c8c8

# The pin markers reach about 5 um past the edge, so the labels stand clear of
# them.
set slice_width [expr {$die_width / [llength $north_ports]}]
set index 0
foreach port $north_ports {
    add_label -position [list [expr {($index + 0.5) * $slice_width}] [expr {$die_height + 6}]] \
        -anchor "bottom center" -color [lindex [dict get $parts $port] 1] -size $text_size $port
    incr index
}
add_label -position [list -2 [expr {$die_height - 1}]] -anchor "right center" -color $grey -size $text_size "north pins"

set row_bottom $die_height
set row_top 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set row_bottom [expr {min($row_bottom, [[$inst getBBox] yMin] / double($dbu))}]
        set row_top [expr {max($row_top, [[$inst getBBox] yMax] / double($dbu))}]
    }
}
add_label -position [list -2 [expr {($row_bottom + $row_top) / 2}]] -anchor "right center" -color $grey \
    -size $text_size "macro row"

set y [expr {$row_bottom / 2 + 10}]
foreach part {allocator crossbar control spares} {
    add_label -position [list -2 $y] -anchor "right center" -color [lindex [dict get $parts $part] 1] \
        -size $text_size $part
    set y [expr {$y - 7}]
}

add_label -position [list [expr {$die_width / 2}] -6] -anchor "top center" -color $grey -size $text_size \
    "south pins: AXI4-Lite, clocks, resets, test"

# SPARE CLUSTERS
# A cluster is a few um across, too small to show by its cells alone, so a
# ring marks the centre of each.
foreach inst [$block getInsts] {
    if {![regexp {^spare_(.+)_[a-z0-9]+$} [$inst getName] -> cluster]} continue
    set box [$inst getBBox]
    dict lappend spare_points $cluster [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
set spare_colour [lindex [dict get $parts spares] 1]
dict for {cluster points} $spare_points {
    set sx 0.0
    set sy 0.0
    foreach {x y} $points {
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    set n [expr {[llength $points] / 2}]
    add_label -position [list [expr {$sx / $n}] [expr {$sy / $n}]] -anchor "center" -color $spare_colour -size 7 "o"
}
puts "picture: [dict size $spare_points] spare clusters marked"

# DISPLAY
# Of the metal only the pins and their markers stay, in grey, so that they
# stand apart from the highlight colours.
gui::set_display_controls Layers/M5 color $grey
gui::set_display_controls Layers/M7 color $grey
set options {}
foreach layer {M1 M2 M3 M4 M6 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8 V9} {
    lappend options -display_option [list Layers/$layer false]
}
foreach control {{Instances/Physical/Fill cell} Instances/Physical/Welltap Instances/Physical/Endcap
                 {Shape Types/Routing/Segments} {Shape Types/Routing/Vias} {Shape Types/Special Routing/Segments}
                 {Shape Types/Special Routing/Vias} Misc/Instances/Names} {
    lappend options -display_option [list $control false]
}
set area [list -34 -13 [expr {$die_width + 3}] [expr {$die_height + 13}]]
save_image -width $::env(FLOW_PICTURE_WIDTH) -area $area {*}$options $::env(FLOW_PICTURE)
