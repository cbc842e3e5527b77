# core clock
create_clock -name clk -period 8.51 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# register-port clock
# reg_clk is divided from clk outside the block and rises with every second
# clk edge at the pins, so both start at zero and are timed as one family.
create_clock -name reg_clk -period 17.02 [get_ports reg_clk]
set_clock_uncertainty -setup 0.5 [get_clocks reg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks reg_clk]

# test clock
create_clock -name tck -period 50.0 [get_ports tck]
set_clock_uncertainty -setup 0.5 [get_clocks tck]
set_clock_uncertainty -hold 0.05 [get_clocks tck]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
