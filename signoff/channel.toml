include = "signoff/channel.limits.toml"
design = "designs/channel.json"

[files]
synth = "build/channel/synth/channel.v"
def = "build/channel/results/asap7/channel/base/6_final.def"
gds = "build/channel/results/asap7/channel/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/channel.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/channel.shift.sdc"]

# top-side ports: 40% of the period each way, derived in the flow chapter of
# the specification from the spine register and the wire to the partition
[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.444]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rsp_*"
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "credit_*"
modes = ["func"]
output_ns = [0.0, 0.444]
load_ff = 4.0

[[timing.port]]
name = "stat_*"
modes = ["func"]
output_ns = [0.0, 0.444]
load_ff = 4.0

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.444]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.444]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.444]
load_ff = 4.0

[[timing.port]]
name = "clk_core"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_en"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "test_mode"
driver = "BUFx4_ASAP7_75t_R"

# the tester's budget in shift, 40% of its period each way
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flip-flops after the floorplan; the four chains are stitched by location after global placement and put in the order of the clock tree's leaves once it is built"

[[allow]]
what = "constant_output"
names = ["cfg_rdata[21]", "cfg_rdata[22]", "cfg_rdata[23]", "cfg_rdata[24]", "cfg_rdata[25]", "cfg_rdata[26]", "cfg_rdata[27]", "cfg_rdata[28]", "cfg_rdata[29]", "cfg_rdata[30]", "cfg_rdata[31]"]
reason = "the channel's registers hold 21 bits, and the register bus reads the bits above them as zero, as the interface specifies"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "the channel's registers hold 21 bits, so the register bus's write data above them is not read"

[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "DLLx1 lockup latches of the scan chain where it passes between the clk_core tree and a read lane's rqk tree"

[[crossing]]
scheme = "synchroniser"
from = ["u_rd_lane0.write_pointer*", "u_rd_lane1.write_pointer*"]
reason = "the lane FIFO's Gray write pointer, one bit a step, into two sync_bit stages on clk_core"

[[crossing]]
scheme = "qualified"
from = ["u_rd_lane0.entry*", "u_rd_lane1.entry*"]
reason = "FIFO words written on rqk and read on clk_core only once the synchronized write pointer shows them"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rd_lane0.u_reset_sync.*", "u_rd_lane1.u_reset_sync.*"]
modes = ["func"]
reason = "rst_n asserts each lane's reset synchronizer at once and is released through its two rqk stages"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_rd_lane*.write_select", "u_rd_lane*.write_pointer", "u_rd_lane*.beat_count", "u_rd_lane*.previous_valid"]
modes = ["func"]
reason = "the lane synchronizer's test bypass, which synthesis merges into the reset logic of the lane registers (an OA222 of test_mode, rst_n and the second stage); test_mode holds it on the second stage in func, so rst_n reaches these registers only through the synchronizer"
