set clk_period 666.67
set axi_clk_period 1333.34
source constraints/clocks.tcl

# TEST PINS
# Scan shift and the reset bypass are off in functional use.
set_case_analysis 0 [get_ports {scan_en test_mode}]

# MEMORY BIST
# Synthesis reads this file without a mode, so that both sides of the macro muxes are built for speed.
# The select flop in each port steers its five macros to the data path (0) or to BIST (1). It stays 0 in
# functional use, so func holds it there. The mbist mode leaves it free, because the first March write
# reaches the macros in the cycle after the select rises, and the select's own path must be timed.
# The kit's flops drive QN alone, which carries the select inverted.
if {[info exists bist_select] && $bist_select == 0} {
    foreach pin [get_pins -of_objects [get_cells {*u_port.bist_sel_q*}] -filter "direction == output"] {
        set_case_analysis [expr {[string match *QN [get_full_name $pin]] ? 1 : 0}] $pin
    }
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the registers, which this helper finds in the current layout.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set axi_clock [at_mean_arrival axi_clk]

# LINKS
set link_inputs [get_ports -filter "direction == input" l*]
set link_outputs [get_ports -filter "direction == output" l*]
set_input_delay {*}$core_clock -min 0 $link_inputs
set_input_delay {*}$core_clock -max 267 $link_inputs
set_output_delay {*}$core_clock -min 0 $link_outputs
set_output_delay {*}$core_clock -max 267 $link_outputs

# FABRIC
set fabric_inputs [get_ports -filter "direction == input" fab_*]
set fabric_outputs [get_ports -filter "direction == output" fab_*]
set_input_delay {*}$core_clock -min 0 $fabric_inputs
set_input_delay {*}$core_clock -max 333 $fabric_inputs
set_output_delay {*}$core_clock -min 0 $fabric_outputs
set_output_delay {*}$core_clock -max 333 $fabric_outputs

# AXI4-LITE
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$axi_clock -min 0 $axi_inputs
set_input_delay {*}$axi_clock -max 667 $axi_inputs
set_output_delay {*}$axi_clock -min 0 $axi_outputs
set_output_delay {*}$axi_clock -max 667 $axi_outputs

# SCAN
# The scan pins carry nothing while scan_en is 0. They keep the share of the period that they have in shift (30%).
set scan_budget [expr {0.3 * $clk_period}]
set_input_delay {*}$core_clock -min 0 [get_ports scan_in*]
set_input_delay {*}$core_clock -max $scan_budget [get_ports scan_in*]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out*]
set_output_delay {*}$core_clock -max $scan_budget [get_ports scan_out*]

source constraints/resets.tcl
