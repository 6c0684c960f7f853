set netlist $::env(VIEWS_NETLIST)
set sdc_file $::env(VIEWS_SDC)
set mode $::env(VIEWS_MODE)
set problems 0
proc problem {text} {
    incr ::problems
    puts "views sdc $::mode: $text"
}
foreach file [list $netlist $sdc_file] {
    if {![file readable $file]} {
        puts "views sdc: cannot read $file"
        exit 1
    }
}

# Periods of each mode, in ps.
set periods {
    func  {clk 666.67 axi_clk 1333.34}
    mbist {clk 666.67 axi_clk 1333.34}
    shift {clk 10000 axi_clk 10000}
}
if {![dict exists $periods $mode]} {
    puts "views sdc: no mode $mode"
    exit 1
}

source flow/settings.tcl
foreach lib $slow_libs { read_liberty $lib }
read_verilog $netlist
link_design pfu

# READ BACK
# Every message while the constraints are read is a fault: an object that
# matches nothing, a command the timer does not take, a bad value.
with_output_to_variable messages [list read_sdc $sdc_file]
foreach line [split [string trim $messages] \n] {
    if {$line ne ""} { problem $line }
}

# CLOCKS
dict for {clock period} [dict get $periods $mode] {
    set found [get_clocks -quiet $clock]
    if {![llength $found]} {
        problem "no clock $clock"
    } elseif {abs([get_property $found period] - $period) > 0.01} {
        problem "$clock has a period of [get_property $found period] ps, not $period"
    } elseif {[get_name [get_property $found sources]] ne $clock} {
        problem "$clock is not defined on its port"
    }
}

# PORT DELAYS
# Every port but the clocks gets an input or output delay of its own, or is
# held by case analysis, or bounded by a maximum delay from it.
set channel [open $sdc_file]
set text [string map [list "\\\n" " "] [read $channel]]
close $channel
set covered [dict create]
foreach {- command names} [regexp -all -inline -line {^(set_input_delay|set_output_delay)\s.*\[get_ports \{([^\}]*)\}\]$} $text] {
    foreach name $names { dict set covered $name $command }
}
foreach {- names} [regexp -all -inline -line {^set_case_analysis\s.*\[get_ports \{([^\}]*)\}\]$} $text] {
    foreach name $names { dict set covered $name case }
}
foreach {- names} [regexp -all -inline -line {^set_max_delay\s.*-from \[get_ports \{([^\}]*)\}\]} $text] {
    foreach name $names { if {![dict exists $covered $name]} { dict set covered $name bound } }
}
set missing {}
foreach port [get_ports *] {
    set name [get_name $port]
    if {$name in [dict keys [dict get $periods $mode]]} continue
    set wanted [expr {[get_property $port direction] eq "input" ? "set_input_delay" : "set_output_delay"}]
    if {![dict exists $covered $name] || [dict get $covered $name] ni [list $wanted case bound]} { lappend missing $name }
}
if {[llength $missing]} {
    problem "[llength $missing] ports have no delay, case or bound, among them [lrange $missing 0 4]"
}

puts "views sdc $mode: [llength [all_clocks]] clocks, [dict size $covered] ports constrained, [llength [get_ports *]] ports"
if {$problems} {
    puts "views sdc $mode: FAIL, $problems problems"
    exit 1
}
puts "views sdc $mode: pass"
