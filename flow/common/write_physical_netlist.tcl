read_db $::env(RESULTS_DIR)/6_final.odb

# the netlist with every physical-only cell (taps, fill, decaps) and the
# supply connections, for layout-versus-schematic at the chip
write_verilog -include_pwr_gnd $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_physical.v
