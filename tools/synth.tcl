lassign $argv out_dir pool_entries
set sources [lrange $argv 2 end]
set started [clock milliseconds]
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out_dir

# LIBRARIES
# The first library sets the units (ps, fF), so LVT comes first and the macros, in ns and pF, come last.
set lib_dir $platform/lib/NLDM
set libraries {}
foreach vt {LVT SLVT} {
    lappend libraries \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
lappend libraries $lib_dir/fakeregfile_64x64.lib $lib_dir/fakeram7_64x21.lib
foreach library $libraries {
    read_liberty $library
}

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $platform/lef/fakeram7_64x21.lef

# CELLS
# Scan insertion swaps every flop for SDFH or SDFL, so flops without such a twin (Q output only) are barred,
# and the scan cells are kept for that step. The platform bars the fractional sizes for layout.
# DFFASRHQNx1 stays usable for the two reset synchronizers, which clear without a clock; it is checked below.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF*}

# DESIGN
set_thread_count 4
read_rtl -top pfu -parameter POOL_ENTRIES=$pool_entries {*}$sources
set_reset_inputs {rst_n axi_rst_n}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CLOCK GATES
# A gate that the RTL places is kept even where its enable is constant.
set_dont_touch [get_cells *u_icg]
set_clock_gating -cells ICGx1_ASAP7_75t_L

# CONSTRAINTS
# The functional constraints without a mode time the data path and the BIST side of the macro muxes together.
read_sdc -read_dir /opt/signoff constraints/functional.tcl

# The port budgets count from the mean clock arrival at the registers, not from the clock pin. A given
# latency tells synthesis so: ports then keep their whole budget, and only the tree behind clock gates counts.
set_clock_latency 1 [all_clocks]

# SYNTHESIS
synthesize -stages $out_dir/stages
write_netlist $out_dir/pfu.v
write_hints $out_dir/hints
write_reference -findings $out_dir/reference.findings $out_dir/reference.v
write_cell_models $out_dir/cells.v

# REPORTS
report_results > $out_dir/results.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_checks -path_count 20 > $out_dir/checks.rpt
report_cell_usage -flat > $out_dir/cells.rpt

set cells 0
set logic_cells 0
set slvt_cells 0
set macros 0
set cell_area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[get_property $cell is_macro]} {
        incr macros
        set macro_area [expr {$macro_area + [get_property $cell area]}]
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + [get_property $cell area]}]
    if {![get_property $cell is_buffer] && ![string match TIE* $master]} {
        incr logic_cells
    }
    if {[string match *_ASAP7_75t_SL $master]} {
        incr slvt_cells
    }
}

set flops 0
set gated_flops 0
foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} continue
    incr flops
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] && [string match ICG* [get_property [get_cells -of_objects $driver] ref_name]]} {
        incr gated_flops
    }
}

# The asynchronous-clear flop has no scan twin, so it may stand only in the reset synchronizers.
set clear_flops [get_cells -filter "ref_name =~ DFFASRHQN*" *]
foreach cell $clear_flops {
    if {![string match *_reset_sync.stage_q* [get_full_name $cell]]} {
        error "[get_full_name $cell]: a flop with asynchronous clear outside a reset synchronizer"
    }
}

set slvt_share [expr {100.0 * $slvt_cells / $cells}]
if {$slvt_share >= 28.0} {
    flow_warning [format "SLVT cells are %.1f%% of all cells, against a limit under 28%%" $slvt_share]
}

set summary [open $out_dir/summary.txt w]
puts $summary "pool_entries $pool_entries"
puts $summary "cells $cells"
puts $summary "logic_cells $logic_cells"
puts $summary "macros $macros"
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "macro_area_um2 %.1f" $macro_area]
puts $summary "flops $flops"
puts $summary [format "gated_flops %d (%.1f%%)" $gated_flops [expr {100.0 * $gated_flops / $flops}]]
puts $summary [format "slvt_cells %d (%.1f%%)" $slvt_cells $slvt_share]
puts $summary "clear_flops [llength $clear_flops]"
puts $summary [format "wall_s %.0f" [expr {([clock milliseconds] - $started) / 1000.0}]]
close $summary

# EQUIVALENCE JOB
# The checker runs one folder above the outputs and reads no environment, so the job names them from there.
set folder [file tail $out_dir]
set job [open $out_dir/eqcheck.yaml w]
puts $job "input_paths:"
puts $job "  - \['$folder/reference.v', '$folder/reference.v.boxes'\]"
puts $job "  - \['$folder/pfu.v', '$folder/reference.v.boxes'\]"
puts $job "verilog_design1_top: 'pfu'"
puts $job "verilog_design2_top: 'pfu'"
puts $job "liberty_files: \[[join [lmap library $libraries { format '%s' $library }] {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: \['clk', 'axi_clk'\]"
puts $job "control_rule: off"
puts $job "clock_gates: as_enables"
puts $job "constants: {scan_en: 0}"
puts $job "hints: \['$folder/hints'\]"
puts $job "threads: 4"
puts $job "budget_wall_s: 3600"
puts $job "report_json: '$folder/eqcheck.json'"
puts $job "log_file: '$folder/eqcheck.log'"
close $job
