`verilator_config

lint_off -file "/opt/pdk/*"
lint_off -rule UNUSEDSIGNAL -file "*/krems_regfile.sv" -match "*s_axi_awaddr*"
lint_off -rule UNUSEDSIGNAL -file "*/krems_regfile.sv" -match "*s_axi_araddr*"
