`verilator_config

lint_off -file "/opt/pdk/*"
lint_off -rule UNUSEDSIGNAL -file "*/krems_regfile.sv" -match "*s_axi_awaddr*"
lint_off -rule UNUSEDSIGNAL -file "*/krems_regfile.sv" -match "*s_axi_araddr*"
// the register-port reset is also sampled, so that the settings take it on a clock edge
lint_off -rule SYNCASYNCNET -file "*/krems_regfile.sv" -match "*rst_n*"
