# CLOCKS
create_clock -name clk -period $clk_period [get_ports clk]

# axi_clk is divided from the clk source outside the block and rises on every other clk rising edge, so the pair is timed as synchronous.
create_clock -name axi_clk -period $axi_clk_period [get_ports axi_clk]

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical Liberty view only, so they carry 10% instead of 5%.
set sram_cells [get_lib_cells {*/fakeregfile_64x64 */fakeram7_64x21}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
