source flow/common.tcl
open_stage 1_floorplan
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# PIN ORDER
set edges {north {} south {}}
set pin_layer [dict create]
set channel [open $pin_file]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} continue
    lassign $line edge layer name
    if {$layer ni [set pin_layers_$edge]} { fail "$name is on $layer, which the $edge edge does not use" }
    dict lappend edges $edge $name
    dict set pin_layer $name $layer
}
close $channel
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    if {![dict exists $pin_layer [$bterm getName]]} { fail "port [$bterm getName] is not in $pin_file" }
}
dict for {name layer} $pin_layer {
    if {[$block findBTerm $name] eq "NULL"} { fail "$pin_file names $name, which the netlist lacks" }
}

# FREE TRACKS
# A pin's track must stay clear of the core grid's straps on its layer, so
# that its wire can run straight into the core.
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_x1 [microns [$core xMax]]
set edge_strap_list [edge_straps [expr {$core_x1 - $core_x0}] [microns [$core dy]]]
proc blocked {layer x} {
    foreach {strap_layer net offset} $::edge_strap_list {
        if {$strap_layer ne $layer} continue
        set width [dict get $::straps $layer width]
        if {abs($x - $::core_x0 - $offset) < $width / 2 + $::strap_clearance} { return 1 }
    }
    if {![dict exists $::straps $layer]} { return 0 }
    set strap [dict get $::straps $layer]
    set half [expr {[dict get $strap pitch] / 2.0}]
    set local [expr {$x - $::core_x0 - [dict get $strap offset] + $half / 2}]
    set distance [expr {abs($local - floor($local / $half) * $half - $half / 2)}]
    expr {$distance < [dict get $strap width] / 2 + $::strap_clearance}
}
proc tracks {layer} {
    set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
    lmap x [$grid getGridX] { microns $x }
}
foreach layer [lsort -unique [dict values $pin_layer]] {
    set free($layer) [lmap x [tracks $layer] { if {[blocked $layer $x]} continue; set x }]
    set pitch($layer) [microns [[$tech findLayer $layer] getPitchX]]
}

# Pins go west to east in file order, each on the first free track of its
# layer that keeps the order and the spacing on that layer. Packing the same
# list from the east first gives each pin the latest place that still leaves
# room for the rest, so the even spread never runs out of edge.
proc track_index_at_most {tracks x} {
    set low 0
    set high [expr {[llength $tracks] - 1}]
    if {$high < 0 || [lindex $tracks 0] > $x} { return -1 }
    while {$low < $high} {
        set middle [expr {($low + $high + 1) / 2}]
        if {[lindex $tracks $middle] <= $x} { set low $middle } else { set high [expr {$middle - 1}] }
    }
    return $low
}

proc place_row {names start step limit y} {
    set latest {}
    set next 1e9
    foreach layer [array names ::free] { set last($layer) 1e9 }
    foreach name [lreverse $names] {
        set layer [dict get $::pin_layer $name]
        set most [expr {min($limit, $next - 0.001, $last($layer) - $::pin_min_tracks * $::pitch($layer) + 0.001)}]
        set index [track_index_at_most $::free($layer) $most]
        set x [lindex $::free($layer) $index]
        if {$index < 0 || $x < $start - $step / 2} { fail "the edge from $start to $limit is too short for [llength $names] pins" }
        set latest [linsert $latest 0 $x]
        set next $x
        set last($layer) $x
    }

    set previous -1e9
    foreach layer [array names ::free] { set last($layer) -1e9 }
    set i 0
    foreach name $names bound $latest {
        set layer [dict get $::pin_layer $name]
        set least [expr {max(min($start + $i * $step, $bound), $previous + 0.001,
                             $last($layer) + $::pin_min_tracks * $::pitch($layer) - 0.001)}]
        set index [track_index_at_most $::free($layer) [expr {$least - 0.0005}]]
        set x [lindex $::free($layer) [expr {$index + 1}]]
        place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
        set previous $x
        set last($layer) $x
        incr i
    }
}

# NORTH EDGE
set die_top [microns [[$block getDieArea] yMax]]
set slice_width [expr {($core_x1 - $core_x0) / [llength $north_ports]}]
foreach port $north_ports {
    set names [lsearch -all -inline -glob [dict get $edges north] ${port}_*]
    set x0 [expr {$core_x0 + [lsearch $north_ports $port] * $slice_width}]
    set step [expr {$slice_width / [llength $names]}]
    place_row $names [expr {$x0 + $step / 2}] $step [expr {$x0 + $slice_width}] $die_top
}

# SOUTH EDGE
set names [dict get $edges south]
set middle [expr {($core_x0 + $core_x1) / 2}]
set start [expr {$middle - ([llength $names] - 1) * $south_pin_pitch / 2}]
place_row $names $start $south_pin_pitch $core_x1 [microns [[$block getDieArea] yMin]]

save_stage 2_pins
