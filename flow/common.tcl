source flow/settings.tcl
set results $::env(FLOW_RESULTS)
set_thread_count $::env(FLOW_THREADS)

# The stages up to placement time the slow corner alone. From the clock tree
# on, the fast corner is loaded beside it for hold.
proc read_libraries {{corners slow}} {
    read_lef $::tech_lef
    foreach lef [concat $::cell_lefs $::macro_lefs] { read_lef $lef }
    if {[llength $corners] == 1} {
        foreach lib [set ::[lindex $corners 0]_libs] { read_liberty $lib }
        return
    }
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [set ::${corner}_libs] { read_liberty -corner $corner $lib }
    }
}

proc open_stage {stage {corners slow}} {
    read_libraries $corners
    read_db $::results/$stage.odb
}

proc save_stage {stage} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
    write_db $::results/$stage.odb
    write_def $::results/$stage.def
}

proc read_timing {} {
    read_sdc $::env(FLOW_SDC)
    source $::platform_dir/setRC.tcl
    foreach {layer resistance} $::upper_layer_resistance {
        set_layer_rc -layer $layer -resistance $resistance -capacitance 0.0
    }
    set_dont_use $::dont_use_cells
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# Hold repair alone may use the delay cells. Setup repair took them as
# buffers on late paths when they were free for every step.
proc repair_hold {margin} {
    unset_dont_use $::hold_cells
    repair_timing -hold -hold_margin $margin
    set_dont_use $::hold_cells
}

# The flow times one set of constraints for all three modes. The functional
# mode's SDC holds the test pins and the BIST select flops by case analysis;
# taking those off lets repair see the shift paths (flop to scan input),
# scan_en, and the BIST select and both sides of the macro muxes, which the
# shift and mbist modes time.
proc free_mode_pins {} {
    unset_case_analysis [get_ports $::mode_ports]
    unset_case_analysis [get_pins -of_objects [get_cells $::mode_select_cells] -filter "direction == output"]

    # The shift mode times scan_en with no minimum delay, so hold repair
    # must see it too. Its setup is left to that mode's 10 ns period.
    set_input_delay {*}$::core_clock -min 0 [get_ports scan_en]
}

# The port budgets count from the register whose clock arrives nearest the
# mean, which the constraints pick as they are read. Read before a stage has
# its wires, they picked one that the wires then moved off the mean (14.8 ps
# late at the slow corner on route-8), and the flow timed the ports against
# another edge than sign-off did. Each stage reads them again once its
# parasitics are in.
proc read_port_budgets {{free_modes 1}} {
    read_sdc $::env(FLOW_SDC)
    if {$free_modes} { free_mode_pins }
    set_propagated_clock [all_clocks]
}

proc microns {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc snap {value grid} {
    expr {round($value / $grid) * $grid}
}

proc snap_down {value grid} {
    expr {floor($value / $grid + 1e-9) * $grid}
}

proc macro_instances {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend found $inst }
    }
    return $found
}

proc net_driver {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return $bterm }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Violations that the router left, from its report; the stage fails on any.
proc check_route {report} {
    set count 0
    if {[file exists $report]} {
        set channel [open $report]
        set count [regexp -all -line {^violation type:} [read $channel]]
        close $channel
    }
    puts "route: $count router violations"
    if {$count} { fail "the router left $count violations, listed in $report" }
}

proc fail {message} {
    puts stderr "FLOW-ERROR: $message"
    exit 1
}

proc report_timing_stage {stage} {
    set file $::results/$stage.timing.rpt
    report_worst_slack -max > $file
    report_tns >> $file
    report_worst_slack -min >> $file
    report_tns -min >> $file
    foreach scene [sta::scenes] {
        foreach {side option} {setup -max_delay hold -min_delay} {
            set channel [open $file a]
            puts $channel "\n[$scene name] corner, $side"
            close $channel
            report_check_types -scenes [$scene name] $option >> $file
        }
    }
    report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
        -fields {fanout cap slew} >> $file
    report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack > $::results/$stage.hold.rpt
    summarize_paths $file $::results/$stage.paths.rpt
}

# Latency and skew of each clock at each corner, and the worst slew at a
# register clock pin.
proc report_clock_stage {stage} {
    set file $::results/$stage.clock.rpt
    set channel [open $file w]
    foreach corner [sta::scenes] {
        set name [$corner name]
        puts $channel "corner $name"
        with_output_to_variable text { report_clock_latency -scenes $name }
        puts $channel $text
        with_output_to_variable text { report_clock_skew -scenes $name }
        puts $channel $text
    }
    set worst 0.0
    set worst_pin ""
    foreach pin [get_pins -of_objects [all_registers] -filter "is_register_clock"] {
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
    puts $channel [format "worst register clock pin slew %.1f ps at %s, over the corners loaded" $worst $worst_pin]
    close $channel
}

# One line a path (slack, cells on the path, start and end) for the RTL owners.
proc summarize_paths {from to} {
    set input [open $from]
    set output [open $to w]
    puts $output [format "%9s %6s  %s" slack cells "startpoint -> endpoint"]
    set insts {}
    while {[gets $input line] >= 0} {
        if {[regexp {^Startpoint: (\S+)} $line -> start]} { set insts {} }
        if {[regexp {^Endpoint: (\S+)} $line -> end]} continue
        if {[regexp {[v^] (\S+)/[^/ ]+ \(\S+\)$} $line -> inst]} { lappend insts $inst }
        if {[regexp {^\s+(-?[\d.]+)\s+slack} $line -> slack]} {
            set cells [expr {[llength [lsort -unique $insts]] - 1}]
            puts $output [format "%9.2f %6d  %s -> %s" $slack $cells $start $end]
        }
    }
    close $input
    close $output
}

# The extra strap of each net at the core edges of M5, M6 and M7, as layer,
# net and offset from the core origin. The pin placement keeps off them too.
proc edge_straps {core_width core_height} {
    set result {}
    foreach {layer placement} {M6 between M7 beyond} {
        set strap [dict get $::straps $layer]
        set width [dict get $strap width]
        set pitch [dict get $strap pitch]
        set first [dict get $strap offset]
        set vertical [expr {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "VERTICAL"}]
        set room [expr {($vertical ? $core_width : $core_height) - $width}]
        set last_power [expr {$first + floor(($room - $first) / $pitch) * $pitch}]
        set last_ground [expr {$first + $pitch / 2 + floor(($room - $first - $pitch / 2) / $pitch) * $pitch}]
        if {$last_power < $last_ground} {
            lassign [list VDD $last_power $last_ground] far_net inner outer
        } else {
            lassign [list VSS $last_ground $last_power] far_net inner outer
        }
        if {$placement eq "between"} {
            set far [expr {($inner + $outer) / 2}]
            set near [expr {$first + $pitch / 4}]
        } else {
            set far [expr {min($inner + $pitch, $room)}]
            set near [expr {max($first - $pitch / 2, $width / 2)}]
        }
        lappend result $layer $far_net $far $layer VSS $near
    }

    # On M5 a row end at the east or west edge must lie within the channel
    # straps' reach of a strap of each net. A net whose outermost strap is
    # further gets one at the edge, clear of the other net by two strap widths.
    set strap [dict get $::straps M5]
    set width [dict get $strap width]
    set pitch [dict get $strap pitch]
    set room [expr {$core_width - $width}]
    set step [expr {3 * $width}]
    set low [expr {$width / 2}]
    set high $room
    set first [dict create VDD [dict get $strap offset] VSS [expr {[dict get $strap offset] + $pitch / 2}]]
    foreach net {VSS VDD} other {VDD VSS} {
        set start [dict get $first $net]
        set last [expr {$start + floor(($room - $start) / $pitch) * $pitch}]
        set other_first [dict get $first $other]
        set other_last [expr {$other_first + floor(($room - $other_first) / $pitch) * $pitch}]
        if {$start > $::channel_strap_reach} {
            set offset [expr {abs($low - $other_first) < $step ? $other_first + $step : $low}]
            if {$offset > $::channel_strap_reach} { fail "no room for an M5 edge strap of $net at the west edge" }
            lappend result M5 $net $offset
            set low [expr {$offset + $step}]
        }
        if {$core_width - $last > $::channel_strap_reach} {
            set offset [expr {abs($high - $other_last) < $step ? $other_last - $step : $high}]
            if {$core_width - $offset > $::channel_strap_reach} { fail "no room for an M5 edge strap of $net at the east edge" }
            lappend result M5 $net $offset
            set high [expr {$offset - $step}]
        }
    }
    foreach {layer net offset} $result {
        if {$layer ne "M5"} continue
        foreach other {VDD VSS} start [list [dict get $strap offset] [expr {[dict get $strap offset] + $pitch / 2}]] {
            if {$other eq $net} continue
            set nearest [expr {$start + round(($offset - $start) / $pitch) * $pitch}]
            if {abs($nearest - $offset) < $step - 1e-6} { fail [format "the M5 edge strap of %s at %.3f um lies on a strap of %s" $net $offset $other] }
        }
    }
    return $result
}
