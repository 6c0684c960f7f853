set clk_period 10000
set axi_clk_period 10000
source constraints/clocks.tcl

# TEST PINS
# test_mode is set before a test and kept through it, and bypasses the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]

# The tester holds both reset pins high from before the first shift to the end of the test. With
# test_mode at 1 they reach the flops' reset pins without a synchronizer, so they are held here
# instead of bounded. A release before the first load disturbs nothing that the load does not set.
set_case_analysis 1 [get_ports {rst_n axi_rst_n}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set axi_clock [at_mean_arrival axi_clk]

# SCAN
set tester_budget [expr {0.3 * $clk_period}]
set_input_delay {*}$core_clock -min 0 [get_ports scan_in*]
set_input_delay {*}$core_clock -max $tester_budget [get_ports scan_in*]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out*]
set_output_delay {*}$core_clock -max $tester_budget [get_ports scan_out*]

# scan_en falls one shift period before a capture edge and rises one before the next shift, so it
# is left free and timed here, with the scan pins' budget. Both sides of the scan muxes are timed too.
set_input_delay {*}$core_clock -min 0 [get_ports scan_en]
set_input_delay {*}$core_clock -max $tester_budget [get_ports scan_en]

# FUNCTIONAL PORTS
# The data ports are captured only in a capture cycle at the shift clock. They take the tester budget of the scan pins.
set core_inputs [get_ports -filter "direction == input" {l* fab_*}]
set core_outputs [get_ports -filter "direction == output" {l* fab_*}]
set_input_delay {*}$core_clock -min 0 $core_inputs
set_input_delay {*}$core_clock -max $tester_budget $core_inputs
set_output_delay {*}$core_clock -min 0 $core_outputs
set_output_delay {*}$core_clock -max $tester_budget $core_outputs

set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$axi_clock -min 0 $axi_inputs
set_input_delay {*}$axi_clock -max $tester_budget $axi_inputs
set_output_delay {*}$axi_clock -min 0 $axi_outputs
set_output_delay {*}$axi_clock -max $tester_budget $axi_outputs

