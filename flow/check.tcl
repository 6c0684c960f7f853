source flow/settings.tcl
source flow/scan_common.tcl
set_thread_count $::env(FLOW_THREADS)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(FLOW_CHECK_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set errors 0

proc microns {value} { expr {double($value) / $::units} }

proc expect {condition message} {
    if {![uplevel 1 [list expr $condition]]} {
        puts "CHECK FAIL: [uplevel 1 [list subst $message]]"
        incr ::errors
    }
}

proc level {layer} { [[[ord::get_db] getTech] findLayer $layer] getRoutingLevel }

# SETTINGS
expect {$core_utilization == 0.56} {core utilization is set to $core_utilization, not 0.56}
expect {$die_aspect == 2.5} {die aspect is set to $die_aspect, not 2.5}
expect {$scan_chains == 16} {$scan_chains scan chains are set, not 16}
expect {$top_signal_layer eq "M7"} {the top signal layer is set to $top_signal_layer}
foreach range [list $signal_layers $clock_layers] {
    lassign [split $range -] low high
    expect {[level $low] >= [level M1] && [level $high] <= [level M7]} {routing range $range leaves M1 to M7}
}
expect {[lsort $pin_layers_north] eq {M5 M7}} {north pins are set on $pin_layers_north}

# OUTLINE
set width [microns [$die dx]]
set height [microns [$die dy]]
expect {$width > $height} {the long edge is not north}
expect {abs($width / $height - 2.5) <= 0.05} {die ratio [format %.3f [expr {$width / $height}]] is not 2.5:1}

# UTILIZATION AT FLOORPLAN
# Cells from synthesis and macros over the core, read before taps and scan.
if {$::env(FLOW_CHECK) eq "floorplan"} {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    set share [expr {$area / ([microns [$core dx]] * [microns [$core dy]])}]
    expect {abs($share - 0.56) <= 0.005} {utilization at floorplan is [format %.2f [expr {100 * $share}]] %, not 56 %}
    puts "check: floorplan [format {%.2f x %.2f um, ratio %.3f, utilization %.2f %%} $width $height [expr {$width / $height}] [expr {100 * $share}]]"
    if {$errors} { puts "CHECK FAILED: $errors faults"; exit 1 }
    puts "CHECK PASSED: floorplan"
    exit 0
}

# PINS
set order {north {} south {}}
set channel [open $pin_file]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} continue
    lassign $line edge layer name
    dict lappend order $edge [list $name $layer]
}
close $channel
set listed [concat {*}[lmap item [concat [dict get $order north] [dict get $order south]] { lindex $item 0 }]]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    expect {[lsearch -exact $listed [$bterm getName]] >= 0} {port [$bterm getName] is not in the pin file}
}
proc pin_box {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { return {} }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] { return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]] }
    }
    return {}
}
set slice_width [expr {[$core dx] / double([llength $north_ports])}]
foreach port $north_ports {
    set low [expr {[$core xMin] + [lsearch $north_ports $port] * $slice_width}]
    set high [expr {$low + $slice_width}]
    set previous -1
    foreach item [dict get $order north] {
        lassign $item name layer
        if {![string match ${port}_* $name]} continue
        set box [pin_box $name]
        expect {[llength $box]} {north pin $name is missing or not placed}
        if {![llength $box]} continue
        lassign $box x0 y0 x1 y1 on
        set x [expr {($x0 + $x1) / 2}]
        expect {$y1 == [$die yMax]} {pin $name is not on the north edge}
        expect {$on eq $layer} {pin $name is on $on, not $layer}
        expect {$x > $previous} {pin $name is out of order}
        expect {$x >= $low && $x <= $high} {pin $name lies outside the fifth of $port}
        set previous $x
    }
}
foreach item [dict get $order south] {
    lassign $item name layer
    set box [pin_box $name]
    expect {[llength $box]} {south pin $name is missing or not placed}
    if {![llength $box]} continue
    lassign $box x0 y0 x1 y1 on
    expect {$y0 == [$die yMin]} {pin $name is not on the south edge}
    expect {$on eq $layer} {pin $name is on $on, not $layer}
}

# MACROS
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set box [$inst getBBox]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    expect {[$inst getPlacementStatus] in {FIXED LOCKED FIRM}} {macro $name is not fixed}
    expect {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]} {macro $name leaves the core}
    expect {[$inst getOrient] in {R0 MY}} {macro $name has orientation [$inst getOrient]}
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    expect {([$box xMin] - [$core xMin]) % $site == 0} {macro $name is off the site grid}
    expect {[$box yMin] % [[$tech findLayer M4] getPitch] == 0} {macro $name puts its pins off the M4 tracks}
}
foreach a $macros {
    foreach b $macros {
        if {$a eq $b} continue
        set p [$a getBBox]
        set q [$b getBBox]
        expect {[$p xMax] <= [$q xMin] || [$q xMax] <= [$p xMin] || [$p yMax] <= [$q yMin] || [$q yMax] <= [$p yMin]} {macros [$a getName] and [$b getName] overlap}
    }
}

# The pin edge of a macro is west in R0 and east in MY. It must face a
# channel, and a buffer macro must share it with another buffer's pin edge.
set minimum [expr {round($channel_min_width * $units)}]
foreach inst $macros {
    set box [$inst getBBox]
    set east [expr {[$inst getOrient] eq "MY"}]
    set edge [expr {$east ? [$box xMax] : [$box xMin]}]
    set facing ""
    set gap [expr {$east ? [$core xMax] - $edge : $edge - [$core xMin]}]
    foreach other $macros {
        set o [$other getBBox]
        if {[$o yMax] <= [$box yMin] || [$o yMin] >= [$box yMax]} continue
        set distance [expr {$east ? [$o xMin] - $edge : $edge - [$o xMax]}]
        if {$distance >= 0 && $distance < $gap} {
            set gap $distance
            set facing $other
        }
    }
    expect {$gap >= $minimum} {the pins of [$inst getName] face a channel of [format %.2f [microns $gap]] um}
    if {[[$inst getMaster] getName] eq $buffer_macro} {
        expect {$facing ne "" && [[$facing getMaster] getName] eq $buffer_macro && [$facing getOrient] ne [$inst getOrient]} {the pins of [$inst getName] do not share a channel with another buffer}
    }
}

# KEEP-OUTS
set halo [expr {round($macro_halo * $units)}]
foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach row [$block getRows] {
        set r [$row getBBox]
        expect {[$r xMax] <= $x0 || [$r xMin] >= $x1 || [$r yMax] <= $y0 || [$r yMin] >= $y1} {row [$row getName] enters the keep-out of [$inst getName]}
    }
    set keep_out($inst) [list $x0 $y0 $x1 $y1]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set b [$inst getBBox]
    set bx0 [$b xMin]
    set by0 [$b yMin]
    set bx1 [$b xMax]
    set by1 [$b yMax]
    foreach macro $macros {
        lassign $keep_out($macro) x0 y0 x1 y1
        if {$bx1 > $x0 && $bx0 < $x1 && $by1 > $y0 && $by0 < $y1} {
            expect {0} {cell [$inst getName] sits in the keep-out of [$macro getName]}
        }
    }
}

# SCAN CHAINS
# A chain runs from scan_in[i] through buffers to an SI pin, from each flop's
# QN on to the next SI, and ends at scan_out[i].
proc passes {inst} {
    set master [[$inst getMaster] getName]
    expr {[regexp {^(BUF|INV|HB)} $master]}
}
proc next_stops {net} {
    set stops {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach bterm [$net getBTerms] {
            if {[string match "$::scan_out_port*" [$bterm getName]]} { lappend stops [$bterm getName] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend stops $inst
            } elseif {[passes $inst]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
                }
            }
        }
    }
    return $stops
}
proc reaches_port {net port} {
    while {1} {
        set driver [driver_of $net]
        if {$driver eq ""} { return 0 }
        if {[$driver getTypeName] eq "dbBTerm"} { return [expr {[$driver getName] eq $port}] }
        set inst [$driver getInst]
        if {![passes $inst]} { return 0 }
        set inputs [lmap i [$inst getITerms] { if {![$i isInputSignal]} continue; set i }]
        set net [[lindex $inputs 0] getNet]
        if {$net eq "NULL"} { return 0 }
    }
}

set scan_flops {}
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
        lappend scan_flops $inst
        set net [[$inst findITerm SE] getNet]
        expect {$net ne "NULL" && [reaches_port $net $scan_enable]} {scan flop [$inst getName] has SE off $scan_enable}
    }
}
set seen [dict create]
set lengths [dict create]
for {set i 0} {$i < $scan_chains} {incr i} {
    set port [$block findBTerm "$scan_in_port\[$i\]"]
    expect {$port ne "NULL"} {port $scan_in_port\[$i\] is missing}
    if {$port eq "NULL"} continue
    set stops [next_stops [$port getNet]]
    set chain {}
    set end ""
    while {1} {
        if {[llength $stops] != 1} {
            expect {0} {chain $i branches or breaks after [llength $chain] flops}
            break
        }
        set stop [lindex $stops 0]
        if {[string match "$scan_out_port*" $stop]} {
            set end $stop
            break
        }
        if {[dict exists $seen $stop]} {
            expect {0} {chain $i meets a flop twice}
            break
        }
        dict set seen $stop $i
        lappend chain $stop
        set stops [next_stops [[$stop findITerm QN] getNet]]
    }
    if {![llength $chain]} continue
    expect {$end eq "$scan_out_port\[$i\]"} {chain $i ends at '$end'}
    set clocks [lsort -unique [lmap flop $chain { flop_clock $flop }]]
    expect {[llength $clocks] == 1 && [lindex $clocks 0] in $scan_clocks} {chain $i mixes clocks: $clocks}
    expect {![is_sync_first_stage [lindex $chain end]]} {chain $i ends on the synchronizer stage [[lindex $chain end] getName]}
    dict lappend lengths [lindex $clocks 0] [llength $chain]
    puts "check: chain $i, [llength $chain] flops on [join $clocks]"
}
foreach flop $scan_flops {
    expect {[dict exists $seen $flop]} {scan flop [$flop getName] is in no chain}
}
dict for {clock counts} $lengths {
    set counts [lsort -integer $counts]
    expect {[lindex $counts end] - [lindex $counts 0] <= 1} {chains on $clock range from [lindex $counts 0] to [lindex $counts end] flops}
}

# ROUTING LAYERS
set top [level M7]
set wired 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr wired
    foreach shape [$wire getShapes] {
        set layer [$shape getTechLayer]
        if {[$shape isVia]} { set layer [[$shape getTechVia] getTopLayer] }
        expect {[$layer getRoutingLevel] <= $top} {net [$net getName] is routed on [$layer getName]}
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            expect {[[$box getTechLayer] getRoutingLevel] <= $top} {pin [$bterm getName] is on [[$box getTechLayer] getName]}
        }
    }
}
puts "check: [llength $macros] macros, [llength $scan_flops] scan flops, $wired routed signal nets"

if {$errors} {
    puts "CHECK FAILED: $errors faults"
    exit 1
}
puts "CHECK PASSED: placed design"
