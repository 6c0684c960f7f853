source flow/common.tcl
read_libraries
read_verilog $::env(FLOW_NETLIST)
link_design $design_top

# AREA FROM SYNTHESIS
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# OUTLINE
# The die, not the core, has the 2.5 ratio, so the core height solves
# ratio * (h + 2m) - 2m = core area / h.
foreach lib [[ord::get_db] getLibs] {
    if {[set site_master [$lib findSite $site]] ne "NULL"} break
}
set site_width [microns [$site_master getWidth]]
set row_height [microns [$site_master getHeight]]
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set a $die_aspect
set m $core_margin
set b [expr {2 * $m * ($a - 1)}]
set core_height [expr {(-$b + sqrt($b * $b + 4 * $a * $core_area)) / (2 * $a)}]
set core_height [snap $core_height $row_height]
set core_width [expr {$core_area / $core_height}]
set core_width [snap $core_width [expr {5 * $site_width}]]
set die_width [expr {$core_width + 2 * $m}]
set die_height [expr {$core_height + 2 * $m}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $m $m [expr {$m + $core_width}] [expr {$m + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height]
puts [format "floorplan: utilization %.2f %%, die ratio %.3f" \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}] [expr {$die_width / $die_height}]]
save_stage 1_floorplan
