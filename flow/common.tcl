source flow/settings.tcl
set results $::env(FLOW_RESULTS)
set_thread_count $::env(FLOW_THREADS)

proc read_libraries {} {
    read_lef $::tech_lef
    foreach lef [concat $::cell_lefs $::macro_lefs] { read_lef $lef }
    foreach lib $::slow_libs { read_liberty $lib }
}

proc open_stage {stage} {
    read_libraries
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

proc fail {message} {
    puts stderr "FLOW-ERROR: $message"
    exit 1
}

proc report_timing_stage {stage} {
    set file $::results/$stage.timing.rpt
    report_worst_slack -max > $file
    report_tns >> $file
    report_worst_slack -min >> $file
    report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
        -fields {fanout cap slew} >> $file
    summarize_paths $file $::results/$stage.paths.rpt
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
