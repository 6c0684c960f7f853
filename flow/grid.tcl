source flow/common.tcl
open_stage 4_taps
set block [ord::get_db_block]
set core [$block getCoreArea]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins

# M8 and M9 pairs are centred on the bump array, VDD a quarter pitch before a
# bump column or row and VSS a quarter pitch after it, so a strap of each
# net runs under every bump of the checkerboard.
dict for {layer strap} $straps {
    set width [dict get $strap width]
    set pitch [dict get $strap pitch]
    set offset [dict get $strap offset]
    if {$offset eq "bump"} {
        set direction [[[[ord::get_db] getTech] findLayer $layer] getDirection]
        set origin [microns [expr {$direction eq "VERTICAL" ? [$core xMin] : [$core yMin]}]]
        set offset [expr {$bump_offset - $pitch / 4 - $origin}]
        set offset [expr {$offset - floor($offset / $pitch) * $pitch}]
    }
    add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset -starts_with POWER
}

# EDGE STRAPS
# At each core edge one net's outermost strap lies half a pitch further in
# than the other's. On M6 that left the north rows 3.3 um of thin M5 from a
# VDD strap, on M7 the fab table macro at the east edge 10 um from a VSS
# strap, and on M5 the row ends at the east edge 4.8 um from a VSS strap.
# The net that is further in gets one more strap at that edge: on M6 midway
# between the two nets' outermost straps, on M5 and M7 where its next strap
# would fall, held inside the core. The pairs start with VDD at the south and
# west edges, so VSS is the one further in there.
foreach {layer net offset} [edge_straps [microns [$core dx]] [microns [$core dy]]] {
    set strap [dict get $straps $layer]
    add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -pitch [dict get $strap pitch] \
        -offset $offset -number_of_straps 1 -nets $net
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
set upper {M5 M6 M7 M8 M9}
foreach lower [lrange $upper 0 end-1] higher [lrange $upper 1 end] {
    if {[dict exists $cut_pitch $lower]} {
        add_pdn_connect -grid core -layers [list $lower $higher] -cut_pitch [dict get $cut_pitch $lower]
    } else {
        add_pdn_connect -grid core -layers [list $lower $higher]
    }
}

# MACRO GRID
# M5 straps over each macro land on its M4 supply stripes. No M4 ring is
# drawn there, since it would short those stripes. The grid's halo is half
# the rows' keep-out, so the core straps still reach the last rail beside
# the macro. A table macro draws about twice a buffer macro's current for
# its area, so its straps are twice as dense.
foreach {name master strap} [list buffers $buffer_macro $macro_strap tables $table_macro $table_strap] {
    define_pdn_grid -name $name -voltage_domains CORE -macro -cells $master \
        -halo [lrepeat 4 [expr {$macro_halo / 2}]] -grid_over_boundary
    add_pdn_stripe -grid $name -layer [dict get $strap layer] -width [dict get $strap width] \
        -pitch [dict get $strap pitch] -offset [dict get $strap offset]
    add_pdn_connect -grid $name -layers {M4 M5}
    add_pdn_connect -grid $name -layers {M5 M6}
}

pdngen

# CHANNEL STRAPS
source flow/channel_straps.tcl
foreach net {VDD VSS} { check_power_grid -net $net }

save_stage 5_grid
