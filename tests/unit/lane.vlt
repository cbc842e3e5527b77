`verilator_config

lint_off -file "/opt/pdk/*"
lint_off -rule SYNCASYNCNET -file "*/krems_fit_lane.sv" -match "*rst_n*"
lint_off -rule SYNCASYNCNET -file "*/krems_screen.sv" -match "*rst_n*"
