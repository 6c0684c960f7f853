proc driver_of {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return $bterm }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Walks a clock pin back through buffers, inverters and clock gates to the
# port that drives it; returns "" where the walk ends elsewhere.
proc clock_port {net} {
    global clock_port_of
    if {[info exists clock_port_of($net)]} { return $clock_port_of($net) }
    set port ""
    set driver [driver_of $net]
    if {$driver ne "" && [$driver getTypeName] eq "dbBTerm"} {
        set port [$driver getName]
    } elseif {$driver ne ""} {
        set inst [$driver getInst]
        set inputs [lmap iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set iterm
        }]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set inputs [lsearch -all -inline -exact -index 0 [lmap i $inputs { list [[$i getMTerm] getName] $i }] CLK]
            set inputs [lmap pair $inputs { lindex $pair 1 }]
        }
        if {[llength $inputs] == 1} { set port [clock_port [[lindex $inputs 0] getNet]] }
    }
    set clock_port_of($net) $port
    return $port
}

proc flop_clock {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} { return "" }
    clock_port $net
}

proc is_scan_flop {inst} {
    string match SDF* [[$inst getMaster] getName]
}

proc is_sync_first_stage {inst} {
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $::sync_first_stages {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

proc is_register {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} { return 0 }
    expr {[$inst findITerm CLK] ne "NULL" && ![string match ICG* [$master getName]]}
}

# WALKS
# A serpentine over bands of ten rows, bottom to top.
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

# A strip is walked up its west half and down its east half, so that both
# ends of the chain lie at the south edge, where the scan pins are.
proc loop_walk {items band} {
    set items [lsort -real -index 1 $items]
    set half [expr {[llength $items] / 2}]
    concat [serpentine [lrange $items 0 $half-1] $band] [lreverse [serpentine [lrange $items $half end] $band]]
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

# LOCKUP LATCHES
# A chain that changes clock passes a negative-level latch clocked by the
# launching segment's clock, so the next segment takes the bit half a period
# later and the two clock trees may differ by up to half a period in shift.
set lockup_master DLLx1_ASAP7_75t_L
set lockup_detour 10.0                   ;# um a latch may add to the link it sits on

proc lockup_count {count} {
    expr {$count == 1 ? "1 lockup latch" : "$count lockup latches"}
}

proc is_latch {inst} {
    regexp {^D[HL]Lx} [[$inst getMaster] getName]
}

proc is_lockup_master {inst} {
    string match DLLx* [[$inst getMaster] getName]
}

# CHAIN TRACE
# From a net, the next stops of a chain: SI pins of scan flops, D pins of
# latches and scan_out ports, through buffers, inverters and delay cells.
# Timing repair also uses the clock inverters (CKINVDC) on data nets.
proc passes {inst} {
    regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]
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
            set pin [[$iterm getMTerm] getName]
            if {([is_scan_flop $inst] && $pin eq "SI") || ([is_latch $inst] && $pin eq "D")} {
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

proc stop_output {inst} {
    if {[is_latch $inst]} { return [[$inst findITerm Q] getNet] }
    [$inst findITerm QN] getNet
}

# Follows chain i from its scan_in port. Returns the flops and latches in
# order, the stop it ended on ("" where it breaks) and a fault, if any.
proc trace_chain {index} {
    set block [ord::get_db_block]
    set port [$block findBTerm "$::scan_in_port\[$index\]"]
    if {$port eq "NULL"} { return [list {} "" "port $::scan_in_port\[$index\] is missing"] }
    set stops [next_stops [$port getNet]]
    set chain {}
    set seen [dict create]
    while {1} {
        if {[llength $stops] == 0} { return [list $chain "" "chain $index breaks after [llength $chain] cells"] }
        if {[llength $stops] > 1} { return [list $chain "" "chain $index branches after [llength $chain] cells"] }
        set stop [lindex $stops 0]
        if {[string match "$::scan_out_port*" $stop]} { return [list $chain $stop ""] }
        if {[dict exists $seen $stop]} { return [list $chain "" "chain $index meets [$stop getName] twice"] }
        dict set seen $stop 1
        lappend chain $stop
        set net [stop_output $stop]
        if {$net eq "NULL"} { return [list $chain "" "chain $index breaks after [llength $chain] cells"] }
        set stops [next_stops $net]
    }
}
