set block [ord::get_db_block]
set db [ord::get_db]

# FLOPS BY CLOCK
foreach clock $scan_clocks { set flops($clock) {} }
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    set clock [flop_clock $inst]
    if {$clock ni $scan_clocks} { fail "scan flop [$inst getName] is clocked from '$clock'" }
    lassign [$inst getLocation] x y
    lappend flops($clock) [list $inst [microns $x] [microns $y]]
}

# CHAINS PER CLOCK
# Chains never mix clocks, so no lockup latch is needed. Each clock gets a
# share of the chains by its flop count, and its chains differ in length by
# one flop at most.
set total 0
foreach clock $scan_clocks { incr total [llength $flops($clock)] }
set left $scan_chains
set largest [lindex [lsort -integer -decreasing -index 1 [lmap c $scan_clocks { list $c [llength $flops($c)] }]] 0 0]
foreach clock $scan_clocks {
    set share($clock) [expr {max(1, int(round(double($scan_chains) * [llength $flops($clock)] / $total)))}]
    incr left -$share($clock)
}
incr share($largest) $left

# Flops are dealt into vertical strips of equal count, and each strip is
# walked bottom to top in a serpentine over bands of ten rows.
proc serpentine {items band} {
    set rows {}
    foreach item $items { dict lappend rows [expr {int([lindex $item 2] / $band)}] $item }
    set walk {}
    set flip 0
    foreach key [lsort -integer [dict keys $rows]] {
        set row [lsort -real -index 1 [dict get $rows $key]]
        if {$flip} { set row [lreverse $row] }
        lappend walk {*}$row
        set flip [expr {!$flip}]
    }
    return $walk
}

set band [expr {10 * [microns [[[lindex [$block getRows] 0] getSite] getHeight]]}]
set chains {}
foreach clock $scan_clocks {
    set sorted [lsort -real -index 1 $flops($clock)]
    set count [llength $sorted]
    set start 0
    for {set i 0} {$i < $share($clock)} {incr i} {
        set end [expr {($i + 1) * $count / $share($clock)}]
        set chain [lmap item [serpentine [lrange $sorted $start [expr {$end - 1}]] $band] { lindex $item 0 }]
        set start $end

        # A chain must not end on a synchronizer's first stage, so such a
        # flop is moved one place towards the start.
        set last [expr {[llength $chain] - 1}]
        while {$last > 0 && [is_sync_first_stage [lindex $chain $last]]} {
            set chain [lreplace $chain $last-1 $last [lindex $chain $last] [lindex $chain $last-1]]
            incr last -1
        }
        if {[is_sync_first_stage [lindex $chain end]]} { fail "chain $i of $clock cannot avoid ending on a synchronizer" }
        lappend chains [list $clock $chain]
    }
}

# STITCHING
# SDFH has only QN, so every stage inverts. Each chain has a buffer at its
# scan_in and scan_out ports. Whatever the netlist left on a scan output
# (a tie, or a buffer from a tie) is removed.
proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
        $iterm connect $net
    }
    return $net
}

proc remove_dead {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || ![$iterm isOutputSignal]} continue
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} { return }
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$iterm isInputSignal]} { lappend inputs $net }
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
        set driver [driver_of $net]
        if {$driver ne "" && [$driver getTypeName] eq "dbITerm" && [llength [$net getITerms]] == 1} {
            remove_dead [$driver getInst]
        }
    }
}

set buffer [$db findMaster $scan_buffer]
set index 0
foreach item $chains {
    lassign $item clock chain
    set in_port [$block findBTerm "$scan_in_port\[$index\]"]
    set out_port [$block findBTerm "$scan_out_port\[$index\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} { fail "the netlist lacks $scan_in_port or $scan_out_port bit $index" }

    set head [odb::dbInst_create $block $buffer "scan_in_buffer_$index"]
    set head_net [odb::dbNet_create $block "scan_chain_${index}_head"]
    [$head findITerm A] connect [$in_port getNet]
    [$head findITerm Y] connect $head_net
    set previous $head_net
    foreach flop $chain {
        [$flop findITerm SI] connect $previous
        set previous [output_net $flop]
    }

    set out_net [$out_port getNet]
    set driver [driver_of $out_net]
    if {$driver ne "" && [$driver getTypeName] eq "dbITerm"} {
        set old [$driver getInst]
        $driver disconnect
        remove_dead $old
    }
    set tail [odb::dbInst_create $block $buffer "scan_out_buffer_$index"]
    [$tail findITerm A] connect $previous
    [$tail findITerm Y] connect $out_net

    puts "scan: chain $index on $clock, [llength $chain] flops"
    incr index
}
