source flow/common.tcl
source flow/scan_common.tcl
open_stage 5_grid
set block [ord::get_db_block]
set db [ord::get_db]

# SWAP TO SCAN FLOPS
# Each plain flop is rebuilt under its own name as the scan flop of the same
# drive and threshold voltage, keeping the nets of D, CLK and QN. The
# database refuses a plain master swap, since the pin counts differ. SE goes
# to the scan enable here; SI is stitched after the first placement.
proc rebuild {inst master} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend pins [[$iterm getMTerm] getName] $net }
    }
    set name [$inst getName]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    foreach {pin net} $pins { [$inst findITerm $pin] connect $net }
    return $inst
}

set enable [[$block findBTerm $scan_enable] getNet]
set swapped 0
set unscanned {}
foreach inst [$block getInsts] {
    if {![is_register $inst]} continue
    set name [[$inst getMaster] getName]
    set scan ""
    foreach {plain twin} $scan_swap {
        if {[regsub "^${plain}(\\d+_ASAP7_75t_\\w+)\$" $name "${twin}\\1" scan]} break
        set scan ""
    }
    if {$scan eq ""} {
        lappend unscanned [list [$inst getName] $name]
        continue
    }
    set inst [rebuild $inst [$db findMaster $scan]]
    [$inst findITerm SE] connect $enable
    incr swapped
}

# CLOCK GATE TEST ENABLES
# Gates written in the RTL have SE on scan_en already. Gates that synthesis
# inferred come with SE tied low, and are moved to scan_en here, so that
# every gate is open during shift.
set moved 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm SE]
    set net [$iterm getNet]
    if {$net eq $enable} continue
    set driver [expr {$net eq "NULL" ? "" : [driver_of $net]}]
    if {$driver eq "" || [$driver getTypeName] ne "dbITerm" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
        fail "clock gate [$inst getName] has SE on neither scan_en nor a tie"
    }
    $iterm connect $enable
    incr moved
}
puts "scan: $moved clock gates moved from a tie to $scan_enable"

# Registers with an asynchronous reset (the reset synchronizers) have no
# scan twin and stay out of the chains.
set channel [open $results/scan_unscanned.txt w]
foreach item $unscanned { puts $channel [join $item "  "] }
close $channel
puts "scan: $swapped flops swapped, [llength $unscanned] left out (scan_unscanned.txt)"

save_stage 6_scan
