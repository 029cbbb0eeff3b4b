`verilator_config
lint_off -rule UNUSEDSIGNAL -file "*rtl/channel/channel.sv" -match "*scan_in*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/channel/channel.sv" -match "*cfg_wdata*"
lint_off -rule SYNCASYNCNET -file "*rtl/channel/channel.sv" -match "*rst_n*"
lint_off -rule UNUSEDPARAM -file "*rtl/celestite_pkg.sv"
lint_off -rule DECLFILENAME -file "*tests/unit/channel/icg_model.sv"
lint_off -rule DECLFILENAME -file "*tests/unit/channel/inverter_model.sv"

// the assertion enables (checks_on) start at 0 in simulation and are set by the first reset
lint_off -rule PROCASSINIT -file "*rtl/*.sv"
