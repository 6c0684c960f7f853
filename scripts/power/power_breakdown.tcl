source scripts/power/common.tcl
source scripts/power/parasitics.tcl
set runs [env_value POWER_RUNS]
set saif_dir [env_value POWER_SAIF_DIR]
set report [env_value POWER_BREAKDOWN]
set spef [expr {[info exists ::env(POWER_SPEF)] ? $::env(POWER_SPEF) : ""}]

# Every SAIF file must be there before the long read of the layout.
foreach run $runs { need_file $saif_dir/$run.saif }

read_design [env_value POWER_DEF] [concat $typical_libs $macro_libs]
read_sdc [need_file [env_value POWER_SDC]]
set parasitics [read_parasitics $spef]
set block [ord::get_db_block]

# CELL ROLES
set roles {}
foreach lib_cell [get_lib_cells */*] {
    set name [get_name $lib_cell]
    if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
        dict set roles $name repeater
        continue
    }
    foreach pin [get_lib_pins -of_objects $lib_cell] {
        if {[get_property $pin is_register_clock]} {
            dict set roles $name register
            break
        }
        if {[get_property $pin is_clock]} { dict set roles $name gate }
    }
}

proc role {inst} {
    set master [[$inst getMaster] getName]
    if {[dict exists $::roles $master]} { return [dict get $::roles $master] }
    return logic
}

# CLOCK NETWORK
# Walks from the clock ports through repeaters and gates. A cell reached before
# any gate, and a gate whose clock comes from such a cell, belong to the trunk.
set clock_part {}
foreach port {clk axi_clk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} { fail "no clock port $port" }
    set queue [list [list [$bterm getNet] trunk]]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net part
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set role [role $inst]
            if {$role ni {repeater gate}} continue
            set master [[$inst getMaster] getName]
            if {$role eq "gate" && ![get_property [get_lib_pins */$master/[[$iterm getMTerm] getName]] is_clock]} continue
            dict set clock_part [$inst getName] $part
            set next [expr {$role eq "gate" ? "gated" : $part}]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [list [$output getNet] $next]
                }
            }
        }
    }
}
if {![dict size $clock_part]} { fail "no clock tree found" }

proc net_driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# UNITS BY NAME
# Registers and macros keep their RTL names. Cells that synthesis and the
# layout added take the unit of the nearest named cell or port that they feed.
set port_names {l0 l1 l2 l3 fab}
proc named_unit {name} {
    set name [string map {\\ {}} $name]
    if {[regexp {^g_port\[(\d)\]\.u_port\.u_(ingress|egress)[._]} $name -> port side]} {
        return "[lindex $::port_names $port] $side"
    }
    if {[regexp {^g_port\[(\d)\]\.u_port\.(ingress|egress)_enable} $name -> port side]} {
        return "[lindex $::port_names $port] $side"
    }
    if {[regexp {^g_port\[\d\]\.u_port\.bist_} $name]} { return control }
    if {[string match u_allocator.* $name]} { return allocator }
    if {[string match u_crossbar.* $name]} { return crossbar }
    if {[regexp {^(u_csr|u_axi_slave|u_mbist|u_core_reset_sync|u_axi_reset_sync)\.} $name]} { return control }
    if {[regexp {^(port_reset_q|release_q|switch_reset_q|reset_stage_q|control_reset_q)} $name]} { return control }
    return ""
}

set unit {}
set queue {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
    set name [$inst getName]
    if {[dict exists $clock_part $name]} {
        dict set unit $name "clock [dict get $clock_part $name]"
        continue
    }
    set found [named_unit $name]
    if {$found eq "" && [role $inst] eq "register"} { set found control }
    if {$found ne ""} {
        dict set unit $name $found
        lappend queue $inst
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
    if {![regexp {^([a-z0-9]+)_tx_} [$bterm getName] -> port]} continue
    set driver [net_driver_inst [$bterm getNet]]
    if {$driver ne "" && ![dict exists $unit [$driver getName]]} {
        dict set unit [$driver getName] "$port egress"
        lappend queue $driver
    }
}

# Backward, breadth first, so a cell takes the unit of its nearest sink.
while {[llength $queue]} {
    set next_queue {}
    foreach inst $queue {
        set sink_unit [dict get $unit [$inst getName]]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            if {[[$iterm getNet] getSigType] in {POWER GROUND CLOCK}} continue
            set driver [net_driver_inst [$iterm getNet]]
            if {$driver eq "" || [dict exists $unit [$driver getName]]} continue
            if {[[$driver getMaster] isBlock]} continue
            dict set unit [$driver getName] $sink_unit
            lappend next_queue $driver
        }
    }
    set queue $next_queue
}

# CROSSBAR
# The multiplexers lie between each ingress's read data register (beat_out)
# and the egress registers, so an added cell forward of a read data register
# or a multiplexer select that feeds an egress is crossbar logic.
set queue {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {u_ingress\.beat_out\[} $name] || [string match u_crossbar.mux_select_q* $name]} {
        lappend queue $inst
    }
}
if {![llength $queue]} { fail "no read data or select register found for the crossbar" }
set crossbar_cells 0
set seen {}
while {[llength $queue]} {
    set next_queue {}
    foreach inst $queue {
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            foreach sink [[$output getNet] getITerms] {
                if {![$sink isInputSignal]} continue
                set sink_inst [$sink getInst]
                set name [$sink_inst getName]
                if {[dict exists $seen $name] || [named_unit $name] ne ""} continue
                if {[[$sink_inst getMaster] isBlock] || ![dict exists $unit $name]} continue
                dict set seen $name 1
                if {[string match "* egress" [dict get $unit $name]]} {
                    dict set unit $name crossbar
                    incr crossbar_cells
                }
                lappend next_queue $sink_inst
            }
        }
    }
    set queue $next_queue
}

# CLASSES
# Clock tree cells first, then registers, then the repeaters off the clock,
# which are the layout's buffers and hold delays, then all other logic.
set class {}
set unassigned 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
    set name [$inst getName]
    if {![dict exists $unit $name]} {
        dict set unit $name unassigned
        incr unassigned
    }
    set role [role $inst]
    if {[dict exists $clock_part $name]} {
        dict set class $name clock
    } elseif {$role eq "register"} {
        dict set class $name registers
    } elseif {$role eq "repeater" && [string match BUF* [$master getName]] || [string match HB* [$master getName]]} {
        if {[string match hold* $name]} {
            dict set class $name hold
        } elseif {[string match port_buffer_* $name] || [regexp {^scan_(in|out)_buffer_} $name]} {
            dict set class $name ports
        } else {
            dict set class $name repair
        }
    } else {
        dict set class $name logic
    }
}
puts "breakdown: [dict size $class] cells, $crossbar_cells crossbar cells, $unassigned without a unit"

# HOLD BUFFERS BY ENDPOINT
# Each hold buffer is followed forward, through other hold buffers and up to
# five levels of logic, to the pins that it delays: a scan input, a register's
# data or enable, a macro pin or an output port. A buffer that reaches more
# than one kind is counted as mixed.
proc endpoint_kinds {inst} {
    set kinds {}
    set queue [list $inst]
    set seen {}
    set depth 0
    while {[llength $queue] && [incr depth] <= 12} {
        set next_queue {}
        foreach current $queue {
            foreach output [$current getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                if {[llength [[$output getNet] getBTerms]]} { dict set kinds "output port" 1 }
                foreach sink [[$output getNet] getITerms] {
                    if {![$sink isInputSignal]} continue
                    set sink_inst [$sink getInst]
                    set master [$sink_inst getMaster]
                    if {[$master isBlock]} {
                        dict set kinds "macro pin" 1
                    } elseif {[role $sink_inst] eq "register"} {
                        dict set kinds [expr {[[$sink getMTerm] getName] eq "SI" ? "scan input" : "register data"}] 1
                    } elseif {[role $sink_inst] eq "gate"} {
                        dict set kinds "register data" 1
                    } elseif {![dict exists $seen [$sink_inst getName]]} {
                        dict set seen [$sink_inst getName] 1
                        if {[string match hold* [$sink_inst getName]] || $depth <= 5} { lappend next_queue $sink_inst }
                    }
                }
            }
        }
        set queue $next_queue
    }
    set kinds [dict keys $kinds]
    if {[llength $kinds] == 1} { return [lindex $kinds 0] }
    if {[llength $kinds] == 0} { return other }
    return mixed
}
set hold_kind {}
set kind_order {"scan input" "register data" "macro pin" "output port" mixed other}
foreach kind $kind_order { set hold_count($kind) 0 }
dict for {name cell_class} $class {
    if {$cell_class ne "hold"} continue
    set kind [endpoint_kinds [$block findInst $name]]
    dict set hold_kind $name $kind
    incr hold_count($kind)
}
puts "breakdown: [dict size $hold_kind] hold buffers, [join [lmap kind $kind_order { format "%d %s" $hold_count($kind) $kind }] {, }]"

# POWER OF EACH RUN
set unit_order {}
foreach port $port_names { lappend unit_order "$port ingress" "$port egress" }
lappend unit_order allocator crossbar control "clock trunk" "clock gated" unassigned
set class_order {clock registers logic hold repair ports leakage}
set scene [sta::cmd_scene]
set hold_rows {}
set channel [open $report w]
puts $channel "# standard-cell power in mW by run, unit and class ($parasitics)"
puts $channel "run\tunit\t[join $class_order \t]\ttotal"
foreach run $runs {
    read_saif -scope [env_value POWER_SCOPE] $saif_dir/$run.saif
    array unset sums
    array unset hold_sums
    foreach inst [get_cells *] {
        set name [[sta::sta_to_db_inst $inst] getName]
        if {![dict exists $class $name]} continue
        lassign [sta::instance_power $inst $scene] internal switching leakage
        set owner [dict get $unit $name]
        if {[dict exists $hold_kind $name]} {
            set kind [dict get $hold_kind $name]
            if {![info exists hold_sums($kind)]} { set hold_sums($kind) 0.0 }
            set hold_sums($kind) [expr {$hold_sums($kind) + $internal + $switching + $leakage}]
        }
        foreach key [list [list $owner [dict get $class $name]] [list $owner leakage]] \
                value [list [expr {$internal + $switching}] $leakage] {
            if {![info exists sums($key)]} { set sums($key) 0.0 }
            set sums($key) [expr {$sums($key) + $value}]
        }
    }
    lassign [sta::design_power $scene] - - - total
    set macro [lindex [sta::design_power $scene] 19]
    set cells_total 0.0
    foreach unit_name $unit_order {
        set row [list $run $unit_name]
        set row_total 0.0
        foreach class_name $class_order {
            set key [list $unit_name $class_name]
            set value [expr {[info exists sums($key)] ? 1e3 * $sums($key) : 0.0}]
            lappend row [format %.3f $value]
            set row_total [expr {$row_total + $value}]
        }
        lappend row [format %.3f $row_total]
        puts $channel [join $row \t]
        set cells_total [expr {$cells_total + $row_total}]
    }
    foreach kind $kind_order {
        set value [expr {[info exists hold_sums($kind)] ? 1e3 * $hold_sums($kind) : 0.0}]
        lappend hold_rows [list $run $kind $hold_count($kind) [format %.3f $value]]
    }
    set expected [expr {1e3 * ($total - $macro)}]
    puts [format "breakdown: %s %.3f mW by cell, %.3f mW standard cells by the design total" $run $cells_total $expected]
    if {abs($cells_total - $expected) > 0.01 * $expected} {
        fail [format "%s: the cells add up to %.3f mW, not %.3f mW" $run $cells_total $expected]
    }
}
puts $channel "\n# hold buffers by the kind of pin that they delay: cells and mW, leakage included"
puts $channel "run\tendpoint\tcells\tpower"
foreach row $hold_rows { puts $channel [join $row \t] }
close $channel
puts "breakdown: written to $report"
