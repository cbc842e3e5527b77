# reset pins
# Every reset asserts asynchronously and is released through a two-flop
# synchronizer (in test modes straight from the pin, with the clocks stopped),
# so each pin keeps only a bound on its spread and no hold check.
set_max_delay 8.51 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 8.51 -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]
# In test modes reg_rst_n also reaches the data input of the settings reset
# synchronizer straight from the pin. The pin is given a clock there so that
# the bound above applies to that input too.
set_input_delay 0.0 -clock [get_clocks $register_clock] [get_ports reg_rst_n]
set_max_delay 25.0 -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# bist status into the tap
# DONE passes the tap's two-flop synchronizer and the fail bits are captured
# only once DONE is seen, so the crossing needs a bound of one core period.
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks $bist_clock] -to [get_clocks tck]
set_false_path -hold -from [get_clocks $bist_clock] -to [get_clocks tck]
