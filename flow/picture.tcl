source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(FLOW_PICTURE_DEF)

# Supply nets and the shapes inside cells (M1 to M4) would cover the
# placement at this scale, so the picture shows cell outlines, macros and the
# pins on M5 and M7.
set options {}
foreach layer {M1 M2 M3 M4 V1 V2 V3 V4 V5 V6 V7 V8 V9} {
    lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
save_image -width $::env(FLOW_PICTURE_WIDTH) {*}$options $::env(FLOW_PICTURE)
