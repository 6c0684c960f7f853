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
# QN on to the next SI, and ends at scan_out[i]. Where the clock changes, one
# lockup latch on the launching clock sits between the two flops.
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

proc centre {inst} {
    set box [$inst getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    lassign [centre $a] xa ya
    lassign [centre $b] xb yb
    expr {abs($xa - $xb) + abs($ya - $yb)}
}

proc port_centre {name} {
    lassign [pin_box $name] x0 y0 x1 y1
    if {$x0 eq ""} { return {0 0} }
    list [microns [expr {($x0 + $x1) / 2}]] [microns [expr {($y0 + $y1) / 2}]]
}

# Manhattan length from the scan_in pin through every cell to the scan_out pin
proc chain_span {index chain} {
    set previous [port_centre "$::scan_in_port\[$index\]"]
    set span 0.0
    foreach point [concat [lmap cell $chain { centre $cell }] [list [port_centre "$::scan_out_port\[$index\]"]]] {
        set span [expr {$span + abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
        set previous $point
    }
    return $span
}

proc check_lockup {index latch launch capture} {
    set name [$latch getName]
    expect {[is_lockup_master $latch]} {lockup $name in chain $index is [[$latch getMaster] getName], not a negative-level latch}
    set net [[$latch findITerm CLK] getNet]
    set clock [expr {$net eq "NULL" ? "" : [clock_port $net]}]
    expect {$clock eq [flop_clock $launch]} {lockup $name in chain $index is clocked from '$clock', not from the launching [flop_clock $launch]}
    set detour [expr {[distance $launch $latch] + [distance $latch $capture] - [distance $launch $capture]}]
    expect {$detour <= $::lockup_detour} {lockup $name in chain $index adds [format %.1f $detour] um to its link}
    puts "check: lockup $name in chain $index on [flop_clock $launch], [format %.1f $detour] um off its link"
}

set scan_flops {}
set spare_flops {}
set all_latches {}
foreach inst [$block getInsts] {
    if {[is_latch $inst]} { lappend all_latches $inst }
    # Spare flops stay off the chains, tied low (the specification's section
    # Spare cells); scripts/spares_check.py counts them against the plan.
    if {[is_scan_flop $inst] && [string match spare_* [$inst getName]]} {
        lappend spare_flops $inst
        foreach pin {CLK SE SI D} {
            set net [[$inst findITerm $pin] getNet]
            expect {$net ne "NULL" && [string match spare_*_lo [$net getName]]} {spare flop [$inst getName] has $pin off its tie-low net}
        }
        continue
    }
    if {[is_scan_flop $inst]} {
        lappend scan_flops $inst
        set net [[$inst findITerm SE] getNet]
        expect {$net ne "NULL" && [reaches_port $net $scan_enable]} {scan flop [$inst getName] has SE off $scan_enable}
    }
}

set in_chain [dict create]
set lengths [dict create]
set lockups 0
set total_span 0.0
for {set i 0} {$i < $scan_chains} {incr i} {
    lassign [trace_chain $i] chain end fault
    foreach cell $chain { dict set in_chain $cell $i }
    expect {$fault eq ""} {$fault}
    if {$fault ne ""} continue
    expect {$end eq "$scan_out_port\[$i\]"} {chain $i ends at $end}

    set flops {}
    set clocks {}
    set launch ""
    set pending {}
    foreach cell $chain {
        if {[is_latch $cell]} {
            lappend pending $cell
            continue
        }
        set clock [flop_clock $cell]
        expect {$clock in $scan_clocks} {scan flop [$cell getName] in chain $i is clocked from '$clock'}
        if {$launch eq ""} {
            expect {[llength $pending] == 0} {chain $i starts on a latch}
        } elseif {[flop_clock $launch] ne $clock} {
            expect {[llength $pending] == 1} {chain $i changes from [flop_clock $launch] to $clock at [$cell getName] with [llength $pending] lockup latches}
        } else {
            expect {[llength $pending] == 0} {chain $i has a latch between two $clock flops at [$cell getName]}
        }
        if {$launch ne ""} {
            foreach latch $pending { check_lockup $i $latch $launch $cell }
        }
        incr lockups [llength $pending]
        if {[lindex $clocks end] ne $clock} { lappend clocks $clock }
        lappend flops $cell
        set launch $cell
        set pending {}
    }
    expect {[llength $pending] == 0} {chain $i ends on a latch}
    if {![llength $flops]} {
        expect {0} {chain $i holds no flop}
        continue
    }
    expect {![is_sync_first_stage [lindex $flops end]]} {chain $i ends on the synchronizer stage [[lindex $flops end] getName]}
    dict set lengths $i [llength $flops]
    set span [chain_span $i $chain]
    set total_span [expr {$total_span + $span}]
    puts "check: chain $i, [llength $flops] flops on [join $clocks { then }], [lockup_count [expr {[llength $chain] - [llength $flops]}]], [format %.0f $span] um"
}

# Cells left out of every chain are counted, and the first one named.
set left_out [lmap cell [concat $scan_flops $all_latches] { if {[dict exists $in_chain $cell]} continue; set cell }]
expect {![llength $left_out]} {[llength $left_out] scan flops or latches are in no chain, first [[lindex $left_out 0] getName]}

# Balance is judged over the chains that are whole.
set counts [lsort -integer [dict values $lengths]]
if {[llength $counts]} {
    expect {[lindex $counts end] - [lindex $counts 0] <= 1} {chains range from [lindex $counts 0] to [lindex $counts end] flops}
    puts "check: [llength $counts] whole chains of [lindex $counts 0] to [lindex $counts end] flops, [lockup_count $lockups], [format %.0f $total_span] um"
}

# ROUTING LAYERS
set top [level M7]
set wired 0

# Signal wiring is read from the DEF's NETS section, since the database's
# wire shapes are not reachable from Tcl here.
set tech [[ord::get_db] getTech]
set channel [open $::env(FLOW_CHECK_DEF)]
set in_nets 0
set routed_high {}
set counted 0
while {[gets $channel line] >= 0} {
    if {!$in_nets} {
        if {[regexp {^NETS } $line]} { set in_nets 1 }
        continue
    }
    if {[regexp {^END NETS} $line]} break
    if {[regexp {^\s*- } $line]} { set counted 0 }
    foreach {match name} [regexp -all -inline {(?:ROUTED|NEW) +(\S+)} $line] {
        if {!$counted} { incr wired; set counted 1 }
        set layer [$tech findLayer $name]
        if {$layer eq "NULL" || [$layer getRoutingLevel] > $top} { dict incr routed_high $name }
    }
}
close $channel
dict for {name count} $routed_high { expect {0} {$count signal wire segments are on $name} }
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            expect {[[$box getTechLayer] getRoutingLevel] <= $top} {pin [$bterm getName] is on [[$box getTechLayer] getName]}
        }
    }
}
puts "check: [llength $macros] macros, [llength $scan_flops] scan flops, [llength $spare_flops] spare flops off the chains, $wired routed signal nets"

if {$errors} {
    puts "CHECK FAILED: $errors faults"
    exit 1
}
puts "CHECK PASSED: placed design"
