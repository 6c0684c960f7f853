set lib_file $::env(VIEWS_LIB)
set lef_file $::env(VIEWS_LEF)
set work $::env(VIEWS_WORK)
set corner [file rootname [string range [file tail $lib_file] 4 end]]
set problems 0
proc problem {text} {
    incr ::problems
    puts "views liberty $::corner: $text"
}
foreach file [list $lib_file $lef_file $::env(VIEWS_DRIVER_LIB)] {
    if {![file readable $file]} {
        puts "views liberty: cannot read $file"
        exit 1
    }
}

# BUDGETS
# Port budgets of the specification, in ps, against each port's clock.
set periods {clk 666.67 axi_clk 1333.34}
set budgets {
    links  clk     267 {l0_* l1_* l2_* l3_*}
    fabric clk     333 {fab_*}
    AXI    axi_clk 667 {s_axi_*}
}
# No register field lies above bit 20 on writes or bit 24 on reads, and a
# response is OKAY or SLVERR, so these ports have no arc.
set untimed_ports {s_axi_bresp[0] s_axi_rresp[0]}
for {set bit 21} {$bit < 32} {incr bit} { lappend untimed_ports "s_axi_wdata\[$bit\]" }
for {set bit 25} {$bit < 32} {incr bit} { lappend untimed_ports "s_axi_rdata\[$bit\]" }
set setup_uncertainty 20
set hold_uncertainty 8
set driver BUFx4_ASAP7_75t_L
set load 5

read_liberty $lib_file
read_liberty $::env(VIEWS_DRIVER_LIB)
set library [get_name [lindex [get_libs pfu_*] 0]]

# PINS AGAINST THE LEF
set lef_pins [dict create]
set channel [open $lef_file]
set name ""
while {[gets $channel line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        PIN { set name [lindex $words 1] }
        DIRECTION { if {$name ne ""} { dict set lef_pins $name direction [string tolower [lindex $words 1]] } }
        USE { if {$name ne ""} { dict set lef_pins $name use [lindex $words 1] } }
        END { if {[lindex $words 1] eq $name} { set name "" } }
    }
}
close $channel

set ports {}
set widths [dict create]
set lib_pins [dict create]
foreach pin [get_lib_pins $library/pfu/*] {
    set name [get_name $pin]
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
        dict lappend widths $base $bit
        dict set lib_pins $name [get_property $pin direction]
    } else {
        lappend ports $name [get_property $pin direction]
    }
}
foreach {name direction} $ports {
    if {![dict exists $widths $name]} { dict set lib_pins $name $direction }
}
dict for {name pin} $lef_pins {
    if {[dict get $pin use] in {POWER GROUND}} continue
    if {![dict exists $lib_pins $name]} {
        problem "$name is in the LEF but not in the Liberty"
    } elseif {[dict get $lib_pins $name] ne [dict get $pin direction]} {
        problem "$name is [dict get $pin direction] in the LEF and [dict get $lib_pins $name] in the Liberty"
    }
}
dict for {name direction} $lib_pins {
    if {![dict exists $lef_pins $name]} { problem "$name is in the Liberty but not in the LEF" }
}
puts "views liberty $corner: [dict size $lib_pins] pins, [dict size $lef_pins] in the LEF with the supplies"

# WRAPPER
# The model is placed in a top of its own so that the timer can see its
# ports from outside, as the chip will.
set declarations {}
set connections {}
foreach {name direction} $ports {
    set range ""
    if {[dict exists $widths $name]} {
        set bits [lsort -integer [dict get $widths $name]]
        set range "\[[lindex $bits end]:[lindex $bits 0]\] "
    }
    lappend declarations "  $direction $range$name;"
    lappend connections "    .$name\($name\)"
}
file mkdir $work
set wrapper $work/pfu_budget_$corner.v
set channel [open $wrapper w]
puts $channel "module pfu_budget ([join [dict keys $ports] {, }]);"
puts $channel [join $declarations \n]
puts $channel "  pfu u_pfu (\n[join $connections ,\n]\n  );"
puts $channel "endmodule"
close $channel
read_verilog $wrapper
link_design pfu_budget

# CLOCKS
dict for {clock period} $periods {
    if {[llength [get_lib_pins -quiet $library/pfu/$clock]] == 0} {
        problem "the model has no clock pin $clock"
        continue
    }
    create_clock -name $clock -period $period [get_ports $clock]
}
set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]
set_driving_cell -lib_cell $driver -pin Y [all_inputs]
set_load $load [all_outputs]

# With ideal clocks the timer takes the model's arcs from its registers'
# clock, removing the clock tree path that the model gives for each clock
# pin (early at capture, late at launch). The specification counts the
# budgets from there, so they are set as they stand.
set channel [open $lib_file]
set text [read $channel]
close $channel
dict for {clock period} $periods {
    set start [string first "pin(\"$clock\")" $text]
    set end [string first "    pin(" $text [expr {$start + 10}]]
    set group [string range $text $start $end]
    foreach kind {min max} {
        if {$start < 0 || [string first "timing_type : ${kind}_clock_tree_path;" $group] < 0} {
            problem "$clock has no $kind clock tree path, so its arcs would count from the pin"
        }
    }
}

foreach {group clock budget patterns} $budgets {
    set inputs [get_ports -filter "direction == input" $patterns]
    set outputs [get_ports -filter "direction == output" $patterns]
    set_input_delay -clock $clock -max $budget $inputs
    set_input_delay -clock $clock -min 0 $inputs
    set_output_delay -clock $clock -max $budget $outputs
    set_output_delay -clock $clock -min 0 $outputs
}

# SLACK AT THE PORTS
# Every port of a group must have a timed path, and none may have negative
# slack.
proc worst {option ports side} {
    set paths [find_timing_paths $option $ports -path_delay $side -group_path_count 1]
    if {![llength $paths]} { return "" }
    get_property [lindex $paths 0] slack
}
foreach {group clock budget patterns} $budgets {
    foreach {kind option} {inputs -from outputs -to} {
        set direction [string range $kind 0 end-1]
        set selected [get_ports -filter "direction == $direction" $patterns]
        set untimed {}
        foreach port $selected {
            if {[get_name $port] in $untimed_ports} continue
            if {![llength [find_timing_paths $option $port -path_delay max]]} { lappend untimed [get_name $port] }
        }
        if {[llength $untimed]} {
            problem "[llength $untimed] $group $kind have no timed path, among them [lrange $untimed 0 4]"
        }
        set setup [worst $option $selected max]
        set hold [worst $option $selected min]
        if {$setup eq "" || $hold eq ""} {
            problem "$group $kind have no timed path"
            continue
        }
        puts [format "views liberty %s: %-6s %-7s %4d ports, budget %d ps, worst setup slack %+.1f ps, hold %+.1f ps" \
                  $corner $group $kind [llength $selected] $budget $setup $hold]
        if {$setup < 0} { problem "$group $kind miss setup by [format %.1f [expr {-$setup}]] ps" }
        if {$hold < 0} { problem "$group $kind miss hold by [format %.1f [expr {-$hold}]] ps" }
    }
}

if {$problems} {
    puts "views liberty $corner: FAIL, $problems problems"
    exit 1
}
puts "views liberty $corner: pass"
