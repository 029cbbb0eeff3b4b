`verilator_config
// the assertion enables (checks_on) start at 0 in simulation and are set by the first reset
lint_off -rule PROCASSINIT -file "*rtl/*.sv"
