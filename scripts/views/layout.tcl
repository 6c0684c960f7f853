set output $::env(VIEWS_OUT)
set problems 0
proc problem {text} {
    incr ::problems
    if {$::problems <= 10} { puts "views layout: $text" }
}

# The router reads its own database, and OpenROAD the DEF with the kit's LEF.
if {[info exists ::env(VIEWS_DB)]} {
    set source $::env(VIEWS_DB)
    if {![file readable $source]} { puts "views layout: cannot read $source"; exit 1 }
    read_db $source
} else {
    set source $::env(VIEWS_DEF)
    if {![file readable $source]} { puts "views layout: cannot read $source"; exit 1 }
    source flow/settings.tcl
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
    read_def $source
}
set block [ord::get_db_block]

# SUMMARY
# One line a die, pin, cell and net, in an order that does not depend on the
# reader, so that the two summaries can be compared line by line.
set lines {}
set die [$block getDieArea]
lappend lines "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

foreach bterm [$block getBTerms] {
    set boxes {}
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            lappend boxes "[[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
    }
    lappend lines "pin [$bterm getName] [$bterm getIoType] [lsort $boxes]"
}

set unplaced 0
set outside {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend outside [$inst getName]
    }
    # DEF knows neither locked nor firm cells, only fixed ones.
    set status [string map {LOCKED FIXED FIRM FIXED} [$inst getPlacementStatus]]
    if {$status ni {PLACED FIXED}} { incr unplaced }
    lappend lines "cell [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $status"
}
if {$unplaced} { problem "$unplaced cells are not placed" }
if {[llength $outside]} { problem "[llength $outside] cells reach outside the die, among them [lrange $outside 0 4]" }

set routed 0
set unrouted {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set terms [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    set wired [expr {[$net getWire] ne "NULL"}]
    if {$wired} { incr routed } elseif {$terms > 1} { lappend unrouted [$net getName] }
    lappend lines "net [$net getName] $terms $wired"
}
if {[llength $unrouted]} { problem "[llength $unrouted] nets with two or more pins have no wires, among them [lrange $unrouted 0 4]" }

set channel [open $output w]
puts $channel [join [lsort $lines] \n]
close $channel
puts "views layout: $source, [llength [$block getBTerms]] pins, [llength [$block getInsts]] cells, $routed routed nets"
if {$problems} {
    puts "views layout: FAIL, $problems problems"
    exit 1
}
