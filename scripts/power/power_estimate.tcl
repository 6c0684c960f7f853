source scripts/power/common.tcl
source scripts/power/parasitics.tcl

# A layout trial read with another layout's activity: the cells that both
# share take the file's activity, and the timer propagates the rest from
# their inputs. It ranks trials without a bench run of their own.
set saif [need_file [env_value POWER_SAIF]]
set spef [expr {[info exists ::env(POWER_SPEF)] ? $::env(POWER_SPEF) : ""}]
read_design [env_value POWER_DEF] [concat $typical_libs $macro_libs]
read_sdc [need_file [env_value POWER_SDC]]
set parasitics [read_parasitics $spef]
read_saif -scope [env_value POWER_SCOPE] $saif

# CLASSES BY NAME
proc estimate_class {name master} {
    if {[string match hold* $name]} { return hold }
    if {[string match ICG* $master]} { return gates }
    if {[regexp {^(clkbuf|clock_macro|axi_clock)} $name]} { return tree }
    if {[regexp {^(SDF|DFF|DLL)} $master]} { return registers }
    if {[string match port_buffer* $name]} { return ports }
    if {[regexp {^(BUF|INV)} $master]} { return buffers }
    return logic
}

set classes {hold gates tree registers ports buffers logic}
foreach class $classes {
    set count($class) 0
    set power($class) 0.0
}
set scene [sta::cmd_scene]
foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    if {$master in [list $buffer_macro $table_macro]} continue
    set class [estimate_class [get_name $inst] $master]
    lassign [sta::instance_power $inst $scene] internal switching leakage
    incr count($class)
    set power($class) [expr {$power($class) + $internal + $switching + $leakage}]
}
lassign [sta::design_power $scene] - - - total
set macro [lindex [sta::design_power $scene] 19]
if {!($total > 0)} { fail "no power reported" }
puts [format "estimate: standard cells %.3f mW with the activity of %s, parasitics %s" \
    [expr {1e3 * ($total - $macro)}] $saif $parasitics]
foreach class $classes {
    puts [format "estimate: %-10s %7d cells %8.3f mW" $class $count($class) [expr {1e3 * $power($class)}]]
}
