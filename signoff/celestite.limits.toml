# Celestite top level: the specification's limits.
kind = "block"
kit = "asap7"
cells = 30000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeregfile_128x64 = 2.5
fakeregfile_64x64 = 1.5

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.111

[[timing.clock]]
name = "ch*_rqk*"
modes = ["func"]
period_ns = 1.111

[[timing.clock]]
name = "ch*_wck*"
modes = ["func"]
period_ns = 1.111

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 5.0

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = "tm_*"
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8.0

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "ch*_rd*"
modes = ["func"]
input_ns = [0.15, 0.6]
against = "pin"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "ch*_wr*"
modes = ["func"]
output_ns = [-0.4, 0.4]
against = "pin"
load_ff = 4.0

[[timing.port]]
name = "ch*_ca_*"
modes = ["func"]
output_ns = [0.0, 0.45]
load_ff = 4.0

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_enq_per_kcycle"
min = 750

[[goal]]
figure = "bench_deq_per_kcycle"
min = 750

# rate with the buffer near full
[[goal]]
figure = "bench_fill3500_enq_per_kcycle"
min = 750

[[goal]]
figure = "bench_fill3500_deq_per_kcycle"
min = 750

# outline of the eight partitions, their channels and the middle strip, frozen with the RTL
[[goal]]
figure = "die_area_um2"
max = 89516
