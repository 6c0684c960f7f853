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
