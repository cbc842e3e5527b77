set constraints [file dirname [info script]]
source $constraints/clocks.tcl

# Leave scan_en, test_mode and mbist_select free, so that one set of constraints
# covers the functional, shift and capture paths during placement and repair.

# interfaces
set pixel_input_clock clk
set pixel_output_clock clk
set register_clock reg_clk
set register_budget 8.5
set scan_clocks {clk clk clk clk}
source $constraints/ports.tcl

set bist_clock clk
source $constraints/crossings.tcl

# transition
# The kit's own limit is 2.5 ns, which let fanout repair leave weak buffers on
# long wires with 1.5 to 2.2 ns edges (run P7). The flow holds every net to
# 0.75 ns instead; sign-off keeps the kit's limit.
set_max_transition 0.75 [current_design]

# test selects into the core
# test_mode and mbist_select change only while the core is held in reset. They
# are bounded to one core period so that their wide fanout stays buffered.
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks {clk reg_clk}]
set_false_path -hold -from [get_clocks tck] -to [get_clocks {clk reg_clk}]

# register port under scan
# With test_mode free the register file also sees clk, where its pins have two
# core cycles (the tester holds them through capture).
# The top-level testbench checks this in scan mode by reporting any s_axi input
# that changes within two clk cycles of a capture edge and any use of the
# register port while SCAN_MODE is loaded.
set_multicycle_path -setup 2 -from $axi_inputs -to [get_clocks clk]
set_multicycle_path -hold 1 -from $axi_inputs -to [get_clocks clk]
set_multicycle_path -setup -start 2 -from [get_clocks clk] -to $axi_outputs
set_multicycle_path -hold -start 1 -from [get_clocks clk] -to $axi_outputs
