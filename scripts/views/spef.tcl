set netlist $::env(VIEWS_NETLIST)
set spef $::env(VIEWS_SPEF)
set problems 0
proc problem {text} {
    incr ::problems
    if {$::problems <= 10} { puts "views spef: $text" }
}
foreach file [list $netlist $spef] {
    if {![file readable $file]} {
        puts "views spef: cannot read $file"
        exit 1
    }
}

source flow/settings.tcl
foreach lib $slow_libs { read_liberty $lib }
read_verilog $netlist
link_design pfu

# HEADER
set channel [open $spef]
set header [read $channel 4000]
close $channel
if {![regexp -line {^\*DESIGN "?pfu"?$} $header]} { problem "the SPEF is not of design pfu" }

# NAMES
# Every net and pin that the SPEF names must be in the netlist, so any
# message while it is read is a fault.
with_output_to_variable messages [list read_spef $spef]
foreach line [split [string trim $messages] \n] {
    if {$line ne ""} { problem $line }
}

# COVERAGE
# Every net from a driver to a load must carry parasitics. An output left
# open (the carry of a full adder whose sum alone is used) has no net, or a
# net without a load and without wires, and is passed over.
with_output_to_variable report [list report_parasitic_annotation -report_unannotated]
if {![regexp {Found (\d+) unannotated drivers} $report]} { problem "no annotation report: $report" }
set open_outputs 0
foreach line [split $report \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : "NULL"}]
    if {[llength $pin] && ($net in {"" NULL} || [llength [get_pins -quiet -of_objects $net]] < 2)} {
        incr open_outputs
        continue
    }
    problem "$name drives a net without parasitics"
}
if {[regexp {Found (\d+) partially unannotated drivers} $report -> partial] && $partial > 0} {
    problem "$partial drivers have partial parasitics"
}

puts "views spef: [llength [get_nets *]] nets in the netlist, $open_outputs open outputs passed over, $problems problems"
if {$problems} {
    puts "views spef: FAIL"
    exit 1
}
puts "views spef: pass"
