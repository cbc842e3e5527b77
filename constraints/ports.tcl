# drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# pixel input
set pixel_inputs [get_ports -filter "direction == input" in_*]
set outside [at_mean_arrival $pixel_input_clock]
set_input_delay {*}$outside -min 0.0 $pixel_inputs
set_input_delay {*}$outside -max 3.4 $pixel_inputs
set_output_delay {*}$outside -min 0.0 [get_ports in_ready]
set_output_delay {*}$outside -max 3.4 [get_ports in_ready]

# pixel output
set pixel_outputs [get_ports -filter "direction == output" out_*]
set outside [at_mean_arrival $pixel_output_clock]
set_output_delay {*}$outside -min 0.0 $pixel_outputs
set_output_delay {*}$outside -max 3.8 $pixel_outputs
set_input_delay {*}$outside -min 0.0 [get_ports out_ready]
set_input_delay {*}$outside -max 3.8 [get_ports out_ready]

# register port
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set outside [at_mean_arrival $register_clock]
set_input_delay {*}$outside -min 0.0 $axi_inputs
set_input_delay {*}$outside -max $register_budget $axi_inputs
set_output_delay {*}$outside -min 0.0 $axi_outputs
set_output_delay {*}$outside -max $register_budget $axi_outputs

# test access port
set outside [at_mean_arrival tck]
set budget [expr {0.4 * [get_property [get_clocks tck] period]}]
set_input_delay {*}$outside -min 0.0 [get_ports {tms tdi}]
set_input_delay {*}$outside -max $budget [get_ports {tms tdi}]
set_output_delay {*}$outside -min 0.0 [get_ports tdo]
set_output_delay {*}$outside -max $budget [get_ports tdo]

# scan enable
set outside [at_mean_arrival clk]
set budget [expr {0.4 * [get_property [get_clocks clk] period]}]
set_input_delay {*}$outside -min 0.0 [get_ports scan_en]
set_input_delay {*}$outside -max $budget [get_ports scan_en]

# scan chains, four to a shift group
foreach group {0 1 2 3} {
  set clock [lindex $scan_clocks $group]
  set outside [at_mean_arrival $clock]
  set budget [expr {0.4 * [get_property [get_clocks $clock] period]}]
  set chains [lmap k {0 1 2 3} {expr {4 * $group + $k}}]
  set chain_inputs [get_ports [lmap chain $chains {format "scan_in\[%d\]" $chain}]]
  set chain_outputs [get_ports [lmap chain $chains {format "scan_out\[%d\]" $chain}]]
  set_input_delay {*}$outside -min 0.0 $chain_inputs
  set_input_delay {*}$outside -max $budget $chain_inputs
  set_output_delay {*}$outside -min 0.0 $chain_outputs
  set_output_delay {*}$outside -max $budget $chain_outputs
}
