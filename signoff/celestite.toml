include = ["signoff/celestite.limits.toml", "flow/celestite/bumps.toml"]
design = "designs/celestite.json"
# the timing audit of the top with the 256-place order buffer ran past the
# time-out at a patience of 3 (run top-13-signoff)
patience = 8

[files]
synth = "build/celestite/synth/celestite.v"
def = "build/celestite/results/asap7/celestite/base/6_final.def"
gds = "build/celestite/results/asap7/celestite/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/celestite.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/celestite.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/sram/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/sram/fakeregfile_64x64.sv"]

[[macro]]
name = "channel"
lef = "build/channel/results/asap7/channel/base/channel.lef"
gds = "build/channel/results/asap7/channel/base/6_final.gds"
lib = { slow = "build/channel/results/asap7/channel/base/channel_slow.lib", typical = "build/channel/results/asap7/channel/base/channel_typ.lib", fast = "build/channel/results/asap7/channel/base/channel_fast.lib" }

# scan ports in functional operation, 40% of the period as at the partitions
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.444]

[[timing.port]]
name = "scan_clk"
modes = ["func"]
input_ns = [0.0, 0.444]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.444]

# write lanes keep the PHY's window around wck in shift too
[[timing.port]]
name = "ch*_wr*"
modes = ["shift"]
output_ns = [-0.4, 0.4]
load_ff = 4.0

# the tester's budget in shift, 40% of its period each way
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0, "u_ch*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flip-flops after the floorplan, and the chains are stitched after placement; each partition's scan inputs are registered in the top after placement and are read only while scan_en is high, so they are held in the functional comparison"

[[allow]]
what = "unread_input"
names = ["apb_addr[0]", "apb_addr[1]", "apb_enable"]
reason = "registers are word-addressed, so the byte offset is not read, and a transfer starts on apb_sel alone, as the interface specifies"

[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "DLLx1 lockup latches of the top's last chain where it passes between the clk_core tree and the pclk tree"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.req*", "u_apb_regs.ack*", "u_apb_regs.init_done_q*"]
reason = "the APB bridge's four-phase request and acknowledge, and the core's ready flag, each through two sync_bit stages"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.access_*", "u_apb_regs.core_rdata*"]
reason = "the bridge's address, write data and read data, held while the request or acknowledge that follows them is synchronized"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
to = ["u_core_reset_sync.*", "u_core_pclk_reset_sync.*", "u_apb_reset_sync.*", "u_apb_core_reset_sync.*"]
modes = ["func"]
reason = "rst_n and presetn assert each reset synchronizer at once and are released through its two stages"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
to = ["core_rst_n", "column_rst_n", "u_apb_regs.core_pclk_reg_n", "u_apb_regs.preset_reg_n"]
modes = ["func"]
reason = "the registers behind the reset synchronizers, reached through the synchronizers' test bypass, which synthesis merges with other logic so that the case analysis of test_mode does not close it; test_mode holds it on the second stage in func, so the reset reaches these registers only through the synchronizer"

[[crossing]]
scheme = "other"
from = ["column_rst_n"]
to = ["u_ch*.rst_n"]
modes = ["func"]
reason = "the synchronized core reset, from the copy of the core reset register in each column, asserts each partition's lane reset synchronizers at once, and they release it through two rqk stages"

[[crossing]]
scheme = "static"
from = ["u_ch*.cfg_rdata"]
to = ["u_apb_regs.chain"]
reason = "only bits 21 to 31 of each partition's register read data are found here, and those have no register behind them and read as zero; the other bits are timed on clk_core"
