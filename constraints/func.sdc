set constraints [file dirname [info script]]
source $constraints/clocks.tcl
source $constraints/select_pins.tcl

# mode
# no scan, so the register port runs on reg_clk and resets are synchronized
set_case_analysis 0 [tap_select test_mode]
# no memory test
set_case_analysis 0 [tap_select mbist_select]
# scan enable held low
set_case_analysis 0 [get_ports scan_en]
# The shift enable register is reset low and samples scan_en and test_mode,
# both held low here, so it stays low.
set_case_analysis 0 [shift_enable_pin]

# test_mode already selects reg_clk at the register-port clock mux. The clk arc
# of the mux is disabled as well, because check_setup ignores the select.
set_disable_timing -from A1 -to X [get_cells -hierarchical *u_reg_clock_mux*]

# interfaces
set pixel_input_clock clk
set pixel_output_clock clk
set register_clock reg_clk
set register_budget 8.5
set scan_clocks {clk clk clk clk}
source $constraints/ports.tcl

set bist_clock clk
source $constraints/crossings.tcl
