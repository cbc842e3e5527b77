read_lef @KIT@/lef/sg13g2_tech.lef
read_lef @KIT@/lef/sg13g2_stdcell.lef
read_liberty @LIB@
read_verilog @NETLIST@
link_design @TOP@

create_clock -name clk -period 8.51 [get_ports clk]
set_clock_uncertainty 0.25 [all_clocks]
set_input_delay 0 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 0 -clock clk [all_outputs]
set_wire_rc -resistance 0.0001 -capacitance 0.0001

# loads of every signal net, clock and reset trees excluded
set most 0
set most_net ""
set crowded 0
set flops 0
foreach net [[ord::get_db_block] getNets] {
  set loads 0
  set tree 0
  foreach iterm [$net getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin == "CLK" || $pin == "GATE" || $pin == "RESET_B"} {
      set tree 1
    }
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {!$tree && $loads > 16} {
    incr crowded
  }
  if {!$tree && $loads > $most} {
    set most $loads
    set most_net [$net getName]
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isSequential]} {
    incr flops
  }
}
puts "fanout $most $most_net"
puts "nets above 16 loads $crowded"
puts "flops $flops"

# placement only gives the fanout repair its load positions, the wires carry almost no delay
initialize_floorplan -utilization 40 -aspect_ratio 1 -core_space 10 -site CoreSite
make_tracks
place_pins -hor_layers Metal3 -ver_layers Metal2
global_placement -density 0.6
estimate_parasitics -placement

set_max_fanout 16 [current_design]
repair_design
estimate_parasitics -placement
report_checks -from [all_registers -clock_pins] -to [all_registers -data_pins] -fields {fanout} -digits 2 
report_checks -from [all_registers -clock_pins] -to [all_registers -data_pins] -group_path_count 5000 \
  -format end -digits 2 
