set constraints [file dirname [info script]]
source $constraints/clocks.tcl
source $constraints/select_pins.tcl

# mode
# scan mode, with the register port on the group-0 clock and resets from the pins
set_case_analysis 1 [tap_select test_mode]
# no memory test
set_case_analysis 0 [tap_select mbist_select]
# scan_en stays free and is timed as an input

# test_mode already selects the group-0 clock at the register-port clock mux.
# The reg_clk arc of the mux is disabled as well, because check_setup ignores the select.
set_disable_timing -from A0 -to X [get_cells -hierarchical *u_reg_clock_mux*]

# interfaces
set pixel_input_clock clk
set pixel_output_clock clk
set register_clock clk
set register_budget 8.5
set scan_clocks {clk clk clk clk}
source $constraints/ports.tcl

set bist_clock clk
source $constraints/crossings.tcl

# register port under scan
# In scan mode the register file runs on the core clock, while the register-port
# pins keep their reg_clk budget. This holds because the tester applies these
# pins before the shift and holds them through capture, and strobes the outputs
# before the capture edge.
# The top-level testbench checks this in scan mode by reporting any s_axi input
# that changes within two clk cycles of a capture edge and any use of the
# register port while SCAN_MODE is loaded.
set_multicycle_path -setup 2 -from $axi_inputs -to [get_clocks clk]
set_multicycle_path -hold 1 -from $axi_inputs -to [get_clocks clk]
set_multicycle_path -setup -start 2 -from [get_clocks clk] -to $axi_outputs
set_multicycle_path -hold -start 1 -from [get_clocks clk] -to $axi_outputs
