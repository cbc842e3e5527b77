set constraints [file dirname [info script]]
source $constraints/clocks.tcl
source $constraints/select_pins.tcl

# mode
# scan mode, with the register port on the group-0 clock and resets from the pins
set_case_analysis 1 [tap_select test_mode]
# no memory test
set_case_analysis 0 [tap_select mbist_select]
# shifting, so each group gate opens on one core edge in four
set_case_analysis 1 [get_ports scan_en]
# The shift enable register holds the sampled scan_en. It is 1 on every shift
# edge, and the edges where it changes are those of capture mode.
set_case_analysis 1 [shift_enable_pin]

# test_mode already selects the group-0 clock at the register-port clock mux.
# The reg_clk arc of the mux is disabled as well, because check_setup ignores the select.
set_disable_timing -from A0 -to X [get_cells -hierarchical *u_reg_clock_mux*]

# shift clocks
foreach gate [get_pins -hierarchical *u_clocking*gen_group*/GCLK] {
  regexp {gen_group\[(\d)\]} [get_full_name $gate] -> group
  set edges [list [expr {2 * $group + 1}] [expr {2 * $group + 2}] [expr {2 * $group + 9}]]
  # group gate output: rises on core edge 4n + group
  create_generated_clock -name shift_clk$group -source [get_ports clk] -edges $edges $gate
  # The gated core clock must not also pass the gate, or every register would be
  # timed on clk as well as on its own shift clock. It is stopped at the loads
  # of the gate's output, not at the output itself: stopped there, clk no
  # longer reached the generated clock's pin (STA-1062), each shift clock
  # started with no latency at the gate, and the tree from the clock pin to the
  # four gates was left out. The groups' trees are balanced against that part
  # (group 0's gate sits early and has nine delay buffers behind it), so B7's
  # shift timing read 1.3 ns of skew between groups 0 and 1 that the clock
  # does not have (-1.08 ns setup; -0.26 ns with the tree counted).
  set_sense -type clock -stop_propagation -clocks [get_clocks clk] \
    [get_pins -of_objects [get_nets -of_objects $gate] -filter "direction==input"]
  set_clock_uncertainty -setup 0.25 [get_clocks shift_clk$group]
  set_clock_uncertainty -hold 0.05 [get_clocks shift_clk$group]
}

# interfaces
# ingress and the register port are in group 0, egress in group 1
set pixel_input_clock shift_clk0
set pixel_output_clock shift_clk1
set register_clock shift_clk0
set register_budget 8.5
set scan_clocks {shift_clk0 shift_clk1 shift_clk2 shift_clk3}
source $constraints/ports.tcl

set bist_clock shift_clk0
source $constraints/crossings.tcl
