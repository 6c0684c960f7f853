# PLATFORM
set platform_dir $::env(FLOW_PLATFORM)
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {L SL} { string cat $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set buffer_macro fakeregfile_64x64
set table_macro fakeram7_64x21
set macro_lefs [lmap name [list $buffer_macro $table_macro] { string cat $platform_dir/lef/$name.lef }]
foreach {corner tag} {slow SS fast FF typical TT} {
    set ${corner}_libs {}
    foreach vt {LVT SLVT} {
        foreach group {AO_*_@_nldm_211120.lib.gz INVBUF_*_@_nldm_220122.lib.gz OA_*_@_nldm_211120.lib.gz
                       SIMPLE_*_@_nldm_211120.lib.gz SEQ_*_@_nldm_220123.lib} {
            lappend ${corner}_libs $platform_dir/lib/NLDM/asap7sc7p5t_[string map [list * $vt @ $tag] $group]
        }
    }
    # The SRAMs have one (typical) view, which serves every corner.
    lappend ${corner}_libs $platform_dir/lib/NLDM/$buffer_macro.lib $platform_dir/lib/NLDM/$table_macro.lib
}
set design_top pfu
set site asap7sc7p5t

# FLOORPLAN
set core_utilization 0.56
set die_aspect 2.5                       ;# width over height
set core_margin 1.08
set macro_row_grid 2.16                  ;# common multiple of the row height and the M4 pitch

# PINS
set pin_file flow/pfu.pins
set north_ports {l0 l1 l2 l3 fab}
set pin_layers_north {M5 M7}
set pin_layers_south {M5}
set pin_min_tracks 2
set south_pin_pitch 0.384
set strap_clearance 0.048                ;# kept between a pin's track and a supply strap on the same layer

# MACROS
set macro_halo 0.54
set north_band_share 0.36                ;# core height above the macro row
# Spare width of a slice given to the two buffer channels and the table
# channel. Global route overflowed at the mouths of the B channels of l1 and
# l2, so B takes width from the table channel, which has pins on one side.
set channel_shares {0.34 0.40 0.26}
set channel_min_width 2.7
set pair_gap 0.054                       ;# added between the backs of banks 2 and 1, past the M1 to M3 spacing

# TAPS
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# POWER GRID
set rail_width 0.018
set straps {
    M5 {width 0.12  pitch 5.4  offset 0.3}
    M6 {width 0.288 pitch 5.4  offset 0.513}
    M7 {width 0.544 pitch 10.8 offset 2.7}
    M8 {width 2.0   pitch 6.25 offset bump}
    M9 {width 2.0   pitch 6.25 offset bump}
}
set macro_strap {layer M5 width 0.12 pitch 2.16 offset 0.54}
set table_strap {layer M5 width 0.12 pitch 1.08 offset 0.27}
set cut_pitch {M6 0.078 M8 0.114}        ;# lower layer of the pair, and the pitch of its cuts
set upper_layer_resistance {M8 8.4e-3 M9 8.9e-3}
set bump_pitch 50.0
set bump_offset 25.0
set bump_pad 16.0                        ;# side of a bump's pad on M9
set channel_strap_reach 1.75             ;# rail end beside a macro to the nearest M5 strap of its net
set channel_strap_step 0.216             ;# between channel straps at one row end

# SCAN
set scan_chains 16
set scan_enable scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_swap {DFFHQNx SDFHx DFFLQNx SDFLx}
set scan_buffer BUFx2_ASAP7_75t_L
set scan_clocks {clk axi_clk}
set sync_first_stages {*.stage_q*}     ;# first stage of pfu_sync and pfu_reset_sync

# PLACEMENT
set place_density 0.62
# A port drives 5 fF outside, and a BUFx2 has half the switching energy of
# the BUFx4 that the ports had up to route-8 (trial layout-c3).
set port_buffer BUFx2_ASAP7_75t_L
# The rx data registers are clocked 12 to 20 ps after the mean arrival, which
# the input delay counts from, so each needed a hold cell behind its port
# buffer (trial layout-mc). A delay cell at the port gives about 30 ps at the
# fast corner alone.
set port_delay_buffer HB3xp67_ASAP7_75t_L
set clock_ports {clk axi_clk}
set mode_ports {scan_en test_mode}
set reset_ports {rst_n axi_rst_n}
set reset_synchronizers {u_core_reset_sync u_axi_reset_sync}
set mode_select_cells {*u_port.bist_sel_q*}
set mouth_depth 5.4                      ;# below and above the macro row
set mouth_overhang 2.16                  ;# past the macro edges on each side
set mouth_density 0.4
set channel_density 0.35
set mouth_keepout 0.54                    ;# rows kept empty at each mouth, through every stage
set keep_under_tables 0                  ;# 1 keeps the space under each table macro empty (trial layout-u1)
set dont_use_cells {}
lappend dont_use_cells *x1p*_ASAP7*      ;# fractional drives (NAND2x1p5): dense pins, left out to ease congestion
lappend dont_use_cells *xp*_ASAP7*       ;# fractional drives (xp25 to xp75), for the same reason
lappend dont_use_cells DFFHQx4* DFFLQx4* ;# flops without a scan twin
lappend dont_use_cells DFFHQN* DFFLQN*   ;# every register is a scan flop once swapped, so repair must not add a plain one
# The kit's delay cells, which hold repair alone may use. Each gives 11 to
# 30 ps at the fast corner for a fifth of the switching energy of a BUFx2,
# which gives 12 ps.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# SPARE CELLS
# The plan is flow/spares.plan; these settings say where its clusters go.
set spare_plan flow/spares.plan
set spare_band_clearance 2.16            ;# um kept between the grid's rows and the macro row's edges
set spare_reach 1.08                     ;# um of rows above and below a cluster's point searched first for free sites

# CLOCK TREE
set branch_depth 1.08                    ;# slice gates below the macro row's keep-out
set macro_clock_pins {wclk rclk clk}
set clock_wire_layer M5
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set macro_clock_buffer BUFx12f_ASAP7_75t_L
# Fed from two levels above the leaf, a macro is clocked about a buffer stage
# before its registers. Its inputs need 50 ps of hold, which costs delay cells
# on every pin, and its reads (the table read above all) are late, while its
# inputs have 34 ps of setup slack or more at one level (route-8).
set macro_clock_levels 2
set axi_delay_buffer BUFx4_ASAP7_75t_L
set axi_delay_step 15                    ;# ps, about one delay buffer at the slow corner
set clock_max_skew 30                    ;# ps
set clock_max_slew 50                    ;# ps at the slow corner, against 60 at typical
set setup_margin 15                      ;# ps; the grant loop lost 9 ps from global to detailed route
set hold_margin 4                        ;# ps; covers the change from placement to routed wires

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7
set route_threads 8
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set layer_adjustments {M2 0.35 M3 0.3 M4 0.1 M5 0.15 M6 0.1 M7 0.15}

# ECO ON THE ROUTED LAYOUT
set eco_setup_margin 5                   ;# ps; a round runs where slack is below these
set eco_hold_margin 2                    ;# ps; flow and sign-off hold agreed within 0.7 ps from route-3 on
set eco_rounds 3
