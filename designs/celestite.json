{
 "top": "celestite",
 "files": [
  "rtl/celestite_pkg.sv",
  "rtl/channel/ecc_code_pkg.sv",
  "rtl/channel/lane_code_pkg.sv",
  "rtl/common/clock_gate.sv",
  "rtl/common/clock_invert.sv",
  "rtl/common/clock_mux.sv",
  "rtl/common/reset_sync.sv",
  "rtl/common/sram_128x64.sv",
  "rtl/common/sram_64x64.sv",
  "rtl/common/sync_bit.sv",
  "rtl/channel/cfg_regs.sv",
  "rtl/channel/channel.sv",
  "rtl/channel/ecc_dec.sv",
  "rtl/channel/ecc_enc.sv",
  "rtl/channel/rd_lane.sv",
  "rtl/channel/refresh.sv",
  "rtl/channel/req_in.sv",
  "rtl/channel/rsp_out.sv",
  "rtl/channel/wbuf.sv",
  "rtl/channel/window.sv",
  "rtl/channel/wr_lane.sv",
  "rtl/channel/write_sequencer.sv",
  "rtl/top/alloc.sv",
  "rtl/top/apb_regs.sv",
  "rtl/top/celestite.sv",
  "rtl/top/dequeue.sv",
  "rtl/top/init.sv",
  "rtl/top/link_cache.sv",
  "rtl/top/queue_engine.sv",
  "rtl/top/queue_table.sv",
  "rtl/top/req_spine.sv",
  "rtl/top/rob.sv",
  "rtl/top/rsp_merge.sv",
  "rtl/top/tm_egress.sv",
  "rtl/top/tm_ingress.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 1.111,
   "target_ns": 1.111
  },
  {
   "port": "pclk",
   "period_ns": 5.0,
   "target_ns": 5.0
  },
  {
   "port": "scan_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  },
  {
   "port": "ch0_rqk0",
   "period_ns": 1.111,
   "target_ns": 1.111
  },
  {
   "port": "ch0_rqk1",
   "period_ns": 1.111,
   "target_ns": 1.111
  },
  {
   "port": "ch1_rqk0",
   "period_ns": 1.111,
   "target_ns": 1.111
  },
  {
   "port": "ch1_rqk1",
   "period_ns": 1.111,
   "target_ns": 1.111
  },
  {
   "port": "ch2_rqk0",
   "period_ns": 1.111,
   "target_ns": 1.111
  },
  {
   "port": "ch2_rqk1",
   "period_ns": 1.111,
   "target_ns": 1.111
  },
  {
   "port": "ch3_rqk0",
   "period_ns": 1.111,
   "target_ns": 1.111
  },
  {
   "port": "ch3_rqk1",
   "period_ns": 1.111,
   "target_ns": 1.111
  },
  {
   "port": "ch4_rqk0",
   "period_ns": 1.111,
   "target_ns": 1.111
  },
  {
   "port": "ch4_rqk1",
   "period_ns": 1.111,
   "target_ns": 1.111
  },
  {
   "port": "ch5_rqk0",
   "period_ns": 1.111,
   "target_ns": 1.111
  },
  {
   "port": "ch5_rqk1",
   "period_ns": 1.111,
   "target_ns": 1.111
  },
  {
   "port": "ch6_rqk0",
   "period_ns": 1.111,
   "target_ns": 1.111
  },
  {
   "port": "ch6_rqk1",
   "period_ns": 1.111,
   "target_ns": 1.111
  },
  {
   "port": "ch7_rqk0",
   "period_ns": 1.111,
   "target_ns": 1.111
  },
  {
   "port": "ch7_rqk1",
   "period_ns": 1.111,
   "target_ns": 1.111
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "presetn",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "celestite_tb",
  "files": [
   "model/reference_model.sv",
   "tb/bench_pkg.sv",
   "tb/phy_model.sv",
   "tb/tm_agent.sv",
   "tb/apb_driver.sv",
   "tb/celestite_tb.sv"
  ],
  "inc": [],
  "plusargs": [
   "+test=workload +seed=1",
   "+test=fills +seed=2",
   "+test=one_queue +seed=3",
   "+test=order +seed=4",
   "+test=full +seed=5",
   "+test=errors +seed=6",
   "+test=refresh +seed=7",
   "+test=apb +seed=8 +write_latency=20",
   "+test=resets +seed=9",
   "+test=bridge +seed=10",
   "+test=mix +seed=11 +write_latency=4",
   "+test=mix +seed=12 +write_latency=12"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/reference_model.sv",
 "macros": [
  "fakeregfile_128x64",
  "fakeregfile_64x64",
  "channel"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/celestite/config.mk",
  "sdc": [
   "constraints/celestite.func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_enq_per_kcycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
