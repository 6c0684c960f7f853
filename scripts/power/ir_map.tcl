source scripts/power/common.tcl
source scripts/power/parasitics.tcl
source scripts/power/ir_picture.tcl
set results [env_value POWER_IR_DIR]
set scale [env_value POWER_IR_SCALE]
set limit_pct [env_value POWER_IR_MAX_PCT]
set supply [env_value POWER_SUPPLY_V]
set spef [expr {[info exists ::env(POWER_SPEF)] ? $::env(POWER_SPEF) : ""}]
file mkdir $results

# TOML VALUES
# Only the few keys needed here are read, one a line.
proc toml_lines {path pattern} {
    set channel [open [need_file $path]]
    set found {}
    while {[gets $channel line] >= 0} {
        if {[regexp $pattern $line -> key value]} { lappend found $key $value }
    }
    close $channel
    return $found
}
set sources [toml_lines [env_value POWER_SOURCES] {^\s*sources\.(\w+)\s*=\s*(\[.*\])\s*$}]

# MACRO LOAD
# Either each macro's estimate in mW by master name, or "liberty" for the
# macros' own Liberty power from the activity, which is sign-off's load.
set macro_mw [env_value POWER_MACRO_MW]
set macro_liberty [expr {$macro_mw eq "liberty"}]
if {!$macro_liberty} {
    if {[llength $macro_mw] % 2} { fail "POWER_MACRO_MW is not a list of macro and mW" }
    dict for {name value} $macro_mw {
        if {![string is double -strict $value] || $value <= 0} { fail "no power estimate in mW for macro $name" }
    }
}

# SOURCES
# One feed point a bump, on the top strap of its net, as a square of the strap's width.
set points {}
foreach net {VDD VSS} {
    if {![dict exists $sources $net]} { fail "no sources.$net in [env_value POWER_SOURCES]" }
    set volts [expr {$net eq "VDD" ? $supply : 0.0}]
    set channel [open $results/$net.sources w]
    set values [string map {[ " " ] " " , " " \" ""} [dict get $sources $net]]
    if {![llength $values] || [llength $values] % 3} { fail "sources.$net is not a list of layer, x, y" }
    foreach {layer x y} $values {
        if {$layer ne "M9"} { fail "a source of $net is on $layer, not on the top supply layer M9" }
        puts $channel "$x, $y, [dict get $straps M9 width], $volts"
        lappend points $net $x $y
    }
    close $channel
}

# With estimates the macros are read without their Liberty, so that their
# power is the estimate alone and not the estimate on top of the model's own.
read_design [env_value POWER_DEF] [expr {$macro_liberty ? [concat $typical_libs $macro_libs] : $typical_libs}]
read_sdc [need_file [env_value POWER_SDC]]
set parasitics [read_parasitics $spef]
read_saif -scope [env_value POWER_SCOPE] [need_file [env_value POWER_SAIF]]
set block [ord::get_db_block]

# The kit gives M8 and M9 no resistance. They take M7's sheet resistance, as
# sign-off's drop check does, rather than the flow's lower estimate.
set tech [ord::get_db_tech]
foreach layer {M8 M9} {
    [$tech findLayer $layer] setResistance [[$tech findLayer M7] getResistance]
}
puts [format "ir: M7 to M9 at %.3f ohm a square" [[$tech findLayer M7] getResistance]]

# CURRENT AT 1.25 TIMES
# Static drop is linear in current. Each cell gets a user power of (scale - 1)
# times its own, which the grid analysis adds to the power it finds, and each
# macro gets scale times its estimate.
set scene [sta::cmd_scene]
set cell_w 0.0
set macro_w 0.0
set macro_powers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || $macro_liberty} continue
    if {![dict exists $macro_mw [$master getName]]} { fail "no power estimate for macro [$master getName]" }
    set power [expr {1e-3 * [dict get $macro_mw [$master getName]]}]
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$scale * $power}]
    set macro_w [expr {$macro_w + $power}]
}
foreach cell [get_cells *] {
    set power [lindex [sta::instance_power $cell $scene] 3]
    if {!($power > 0)} continue
    set inst [sta::sta_to_db_inst $cell]
    if {$scale != 1.0} {
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {($scale - 1.0) * $power}]
    }
    if {[[$inst getMaster] isBlock]} {
        set macro_w [expr {$macro_w + $power}]
        dict lappend macro_powers [[$inst getMaster] getName] $power
    } else {
        set cell_w [expr {$cell_w + $power}]
    }
}
if {!($cell_w > 0)} { fail "no cell power from the activity" }
if {!($macro_w > 0)} { fail "no macro power" }
if {$macro_liberty} {
    dict for {master powers} $macro_powers {
        puts [format "ir: %d %s from %.3f to %.3f mW" [llength $powers] $master \
            [expr {1e3 * [tcl::mathfunc::min {*}$powers]}] [expr {1e3 * [tcl::mathfunc::max {*}$powers]}]]
    }
}
puts [format "ir: full load is %.3f mW of cells and %.3f mW of macros (%s), analysed at %.2f times, %.3f mW" \
    [expr {1e3 * $cell_w}] [expr {1e3 * $macro_w}] [expr {$macro_liberty ? "Liberty" : "estimate"}] \
    $scale [expr {1e3 * $scale * ($cell_w + $macro_w)}]]

# ANALYSIS
# The worst drop is at a cell or macro pin, where the current is drawn, so the
# pin voltages give it.
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
set status 0
set summary [open $results/ir.txt w]
set panels {}
foreach net {VDD VSS} {
    analyze_power_grid -net $net -vsrc $results/$net.sources -voltage_file $results/$net.voltage.csv \
        -error_file $results/$net.errors
    set worst 0.0
    set where {}
    set pins {}
    set channel [open $results/$net.voltage.csv]
    gets $channel
    while {[gets $channel line] >= 0} {
        lassign [split $line ,] instance terminal layer x y volts
        set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
        lappend pins $x $y [expr {1e3 * $drop}]
        if {$drop > $worst} {
            set worst $drop
            set where "[string map {\\ {}} $instance] at ($x, $y)"
        }
    }
    close $channel
    if {$where eq ""} { fail "no pin voltages for $net in $results/$net.voltage.csv" }
    set worst_pct [expr {100.0 * $worst / $supply}]
    set line [format "ir: %s worst drop %.2f mV, %.2f%% of %.2f V at %.2f times full load (limit %s%%), at %s" \
        $net [expr {1e3 * $worst}] $worst_pct $supply $scale $limit_pct $where]
    puts $line
    puts $summary $line
    lappend panels $net $pins [expr {1e3 * $worst}]
    if {$worst_pct > $limit_pct} {
        puts "IR FAIL: $net"
        set status 1
    }
}
close $summary
puts "ir: parasitics $parasitics"

# PICTURE
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macros [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { microns $value }]
}
write_ir_svg $results/ir_map.svg [microns [$die dx]] [microns [$die dy]] $macros $points $panels \
    [expr {10.0 * $limit_pct * $supply}] \
    [format "Static IR drop at %.2f times full load (workload window), %.2f V supply" $scale $supply]
if {!$status} { puts "IR PASS" }
exit $status
