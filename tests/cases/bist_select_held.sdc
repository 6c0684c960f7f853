set_case_analysis 0 [get_pins -of_objects [get_cells {*u_port.bist_sel_q*}] -filter "direction == output"]
