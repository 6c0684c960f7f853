source flow/common.tcl
open_stage 13_final {slow fast}
set ::clock_tree_built 1
read_timing
set_propagated_clock [all_clocks]
foreach scene [sta::scenes] { read_spef -corner [$scene name] $results/pfu.spef }
read_port_budgets 0

# A copy of the mode as it was before the select was timed must fail here.
if {[info exists ::env(BIST_SELECT_EXTRA_SDC)]} { read_sdc $::env(BIST_SELECT_EXTRA_SDC) }

# SELECT TO MACRO PATHS
# Every macro must be reached from its port's select flop in this mode, at
# both corners, with no negative setup or hold slack.
set selects [get_cells {*u_port.bist_sel_q*}]
if {[llength $selects] != 5} { fail "[llength $selects] select flops found, 5 expected" }
set macros [concat [macro_instances $buffer_macro] [macro_instances $table_macro]]
set report $results/bist_select.rpt
set channel [open $report w]
set status 0
foreach {side delay} {setup max hold min} {
    set reached {}
    set worst ""
    set count 0
    foreach path [find_timing_paths -from $selects -path_delay $delay -group_path_count 100000 \
                      -endpoint_path_count 1] {
        set pin [get_property $path endpoint]
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell ref_name] ni [list $buffer_macro $table_macro]} continue
        incr count
        dict set reached [get_full_name $cell] 1
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set worst_pin [get_full_name $pin]
        }
    }
    set missing [expr {[llength $macros] - [dict size $reached]}]
    if {$worst eq ""} {
        puts $channel "$side: no timed path from a select flop to a macro pin"
        set status 1
        continue
    }
    puts $channel [format "%s: %d macro pins of %d macros timed from the select flops, worst slack %.2f ps at %s" \
        $side $count [dict size $reached] $worst $worst_pin]
    if {$missing} {
        puts $channel "$side: $missing macros not reached from a select flop"
        set status 1
    }
    if {$worst < 0} { set status 1 }
}
close $channel
report_checks -from $selects -path_delay max -format full_clock_expanded >> $report

set channel [open $report]
puts [read $channel]
close $channel
if {$status} { fail "select to macro timing in this mode failed; see $report" }
puts "bist select: timed and met"
