# Celestite channel partition: the specification's limits.
kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.111

[[timing.clock]]
name = "rqk*"
modes = ["func"]
period_ns = 1.111

[[timing.clock]]
name = "wck*"
modes = ["func"]
period_ns = 1.111

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = "rd*"
modes = ["func"]
input_ns = [0.15, 0.6]
against = "pin"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rqk*"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "wr*"
modes = ["func"]
output_ns = [-0.4, 0.4]
against = "pin"
load_ff = 4.0

[[timing.port]]
name = "wck*"
load_ff = 4.0

[[timing.port]]
name = "ca_*"
modes = ["func"]
output_ns = [0.0, 0.45]
load_ff = 4.0

# outline at 58% utilization, frozen with the RTL
[[goal]]
figure = "die_area_um2"
max = 5434
