.. made by scripts/sta_tables.tcl from the rows of scripts/flat_timing.tcl, run: partition 6_final, top 6_final

Flat timing
===========

.. csv-table::
   :header: "level", "mode", "corner", "setup WNS ps", "setup TNS ps", "hold WNS ps", "hold TNS ps", "result"

   "celestite flat", "func", "fast", "75.5", "0.0", "10.2", "0.0", "pass"
   "celestite flat", "func", "slow", "24.4", "0.0", "27.8", "0.0", "pass"
   "celestite flat", "shift", "fast", "4485.5", "0.0", "-10.8", "-75.8", "fail"
   "celestite flat", "shift", "slow", "4006.4", "0.0", "-13.3", "-34.2", "fail"
   "celestite with channel views", "func", "fast", "66.4", "0.0", "17.9", "0.0", "pass"
   "celestite with channel views", "func", "slow", "24.4", "0.0", "41.2", "0.0", "pass"
   "celestite with channel views", "shift", "fast", "4485.5", "0.0", "13.5", "0.0", "pass"
   "celestite with channel views", "shift", "slow", "4006.4", "0.0", "38.2", "0.0", "pass"
   "channel alone", "func", "fast", "102.6", "0.0", "11.7", "0.0", "pass"
   "channel alone", "func", "slow", "55.1", "0.0", "36.0", "0.0", "pass"
   "channel alone", "shift", "fast", "4843.2", "0.0", "6.6", "0.0", "pass"
   "channel alone", "shift", "slow", "4729.1", "0.0", "34.8", "0.0", "pass"

Worst paths across the partition boundary
------------------------------------------

.. csv-table::
   :header: "level", "mode", "corner", "boundary", "check", "slack ps", "startpoint", "endpoint"

   "channel alone", "func", "fast", "channel inputs", "setup", "366.0", "rd0_valid", "u_rd_lane0.entry[5][13]$_DFFE_PP_/D"
   "channel alone", "func", "fast", "channel inputs", "hold", "11.7", "req_wr_slot[5]", "u_req_in.write_slot[5]$_DFF_P_/D"
   "channel alone", "func", "fast", "channel outputs", "setup", "102.6", "u_wr_lane0.wr_data[12]$_DFF_P_/QN", "wr0_data[12]"
   "channel alone", "func", "fast", "channel outputs", "hold", "36.5", "u_rsp_out.rsp_data[13]$_DFF_P_/QN", "scan_out[2]"
   "channel alone", "func", "slow", "channel inputs", "setup", "115.1", "rst_n", "u_refresh.count[15]$_SDFF_PP0_/D"
   "channel alone", "func", "slow", "channel inputs", "hold", "38.7", "req_wr_slot[5]", "u_req_in.write_slot[5]$_DFF_P_/D"
   "channel alone", "func", "slow", "channel outputs", "setup", "91.4", "u_wr_lane0.wr_data[12]$_DFF_P_/QN", "wr0_data[12]"
   "channel alone", "func", "slow", "channel outputs", "hold", "89.9", "u_window.ca_cmd[1]$_SDFF_PP0_/QN", "ca_cmd[1]"
   "channel alone", "shift", "fast", "channel inputs", "setup", "5722.3", "rst_n", "u_refresh.count[15]$_SDFF_PP0_/D"
   "channel alone", "shift", "fast", "channel inputs", "hold", "6.6", "req_wr_slot[5]", "u_req_in.write_slot[5]$_DFF_P_/D"
   "channel alone", "shift", "fast", "channel outputs", "setup", "5830.0", "u_window.ca_bank[0]$_SDFF_PP0_/QN", "ca_bank[0]"
   "channel alone", "shift", "fast", "channel outputs", "hold", "27.3", "u_wr_lane0.wr_data[18]$_DFF_P_/QN", "wr0_data[18]"
   "channel alone", "shift", "slow", "channel inputs", "setup", "5456.9", "rst_n", "u_refresh.count[15]$_SDFF_PP0_/D"
   "channel alone", "shift", "slow", "channel inputs", "hold", "34.8", "req_wr_slot[5]", "u_req_in.write_slot[5]$_DFF_P_/D"
   "channel alone", "shift", "slow", "channel outputs", "setup", "5713.6", "u_window.ca_bank[0]$_SDFF_PP0_/QN", "ca_bank[0]"
   "channel alone", "shift", "slow", "channel outputs", "hold", "50.1", "u_wr_lane0.wr_data[18]$_DFF_P_/QN", "wr0_data[18]"
   "celestite flat", "func", "fast", "u_ch0", "setup", "76.4", "u_ch0/u_wr_lane0.wr_data[12]$_DFF_P_/QN", "ch0_wr0_data[12]"
   "celestite flat", "func", "fast", "u_ch0", "hold", "37.8", "u_ch0/u_rsp_out.rsp_data[47]$_DFF_P_/QN", "u_rsp_merge0.column_data[47]$_DFF_P_/D"
   "celestite flat", "func", "fast", "u_ch1", "setup", "76.0", "u_ch1/u_wr_lane0.wr_data[12]$_DFF_P_/QN", "ch1_wr0_data[12]"
   "celestite flat", "func", "fast", "u_ch1", "hold", "35.3", "u_ch1/u_rsp_out.rsp_data[62]$_DFF_P_/QN", "u_rsp_merge1.column_data[62]$_DFF_P_/D"
   "celestite flat", "func", "fast", "u_ch2", "setup", "75.9", "u_ch2/u_wr_lane0.wr_data[12]$_DFF_P_/QN", "ch2_wr0_data[12]"
   "celestite flat", "func", "fast", "u_ch2", "hold", "26.8", "u_ch2/u_rsp_out.rsp_data[251]$_DFF_P_/QN", "u_rsp_merge2.column_data[251]$_DFF_P_/D"
   "celestite flat", "func", "fast", "u_ch3", "setup", "75.5", "u_ch3/u_wr_lane0.wr_data[12]$_DFF_P_/QN", "ch3_wr0_data[12]"
   "celestite flat", "func", "fast", "u_ch3", "hold", "32.2", "u_ch3/u_cfg_regs.read_q[17]$_SDFFE_PP0P_/QN", "u_apb_regs.chain[3][17]$_DFF_P_/D"
   "celestite flat", "func", "fast", "u_ch4", "setup", "76.4", "u_ch4/u_wr_lane0.wr_data[12]$_DFF_P_/QN", "ch4_wr0_data[12]"
   "celestite flat", "func", "fast", "u_ch4", "hold", "32.6", "u_ch4/u_rsp_out.rsp_data[226]$_DFF_P_/QN", "u_rsp_merge0.column_data[226]$_DFF_P_/D"
   "celestite flat", "func", "fast", "u_ch5", "setup", "76.2", "u_ch5/u_wr_lane0.wr_data[12]$_DFF_P_/QN", "ch5_wr0_data[12]"
   "celestite flat", "func", "fast", "u_ch5", "hold", "38.7", "u_ch5/u_rsp_out.rsp_next[3]$_DFF_P_/QN", "u_rsp_merge1.column_next[3]$_DFF_P_/D"
   "celestite flat", "func", "fast", "u_ch6", "setup", "75.9", "u_ch6/u_wr_lane0.wr_data[12]$_DFF_P_/QN", "ch6_wr0_data[12]"
   "celestite flat", "func", "fast", "u_ch6", "hold", "26.8", "u_ch6/u_rsp_out.rsp_data[218]$_DFF_P_/QN", "u_rsp_merge2.column_data[218]$_DFF_P_/D"
   "celestite flat", "func", "fast", "u_ch7", "setup", "76.0", "u_ch7/u_wr_lane0.wr_data[12]$_DFF_P_/QN", "ch7_wr0_data[12]"
   "celestite flat", "func", "fast", "u_ch7", "hold", "32.0", "u_ch7/u_rsp_out.rsp_data[13]$_DFF_P_/QN", "scan_retime30/D"
   "celestite flat", "func", "slow", "u_ch0", "setup", "52.2", "u_ch0/u_wr_lane0.wr_data[12]$_DFF_P_/QN", "ch0_wr0_data[12]"
   "celestite flat", "func", "slow", "u_ch0", "hold", "61.4", "u_ch0/u_wr_lane1.wr_data[34]$_DFF_P_/QN", "ch0_wr1_data[34]"
   "celestite flat", "func", "slow", "u_ch1", "setup", "49.1", "u_ch1/u_wr_lane0.wr_data[12]$_DFF_P_/QN", "ch1_wr0_data[12]"
   "celestite flat", "func", "slow", "u_ch1", "hold", "60.7", "u_ch1/u_wr_lane1.wr_data[34]$_DFF_P_/QN", "ch1_wr1_data[34]"
   "celestite flat", "func", "slow", "u_ch2", "setup", "50.1", "u_ch2/u_wr_lane0.wr_data[12]$_DFF_P_/QN", "ch2_wr0_data[12]"
   "celestite flat", "func", "slow", "u_ch2", "hold", "62.7", "u_ch2/u_wr_lane1.wr_data[34]$_DFF_P_/QN", "ch2_wr1_data[34]"
   "celestite flat", "func", "slow", "u_ch3", "setup", "49.2", "u_ch3/u_wr_lane0.wr_data[12]$_DFF_P_/QN", "ch3_wr0_data[12]"
   "celestite flat", "func", "slow", "u_ch3", "hold", "62.7", "u_ch3/u_wr_lane1.wr_data[34]$_DFF_P_/QN", "ch3_wr1_data[34]"
   "celestite flat", "func", "slow", "u_ch4", "setup", "52.0", "u_ch4/u_wr_lane0.wr_data[12]$_DFF_P_/QN", "ch4_wr0_data[12]"
   "celestite flat", "func", "slow", "u_ch4", "hold", "61.2", "u_ch4/u_wr_lane1.wr_data[34]$_DFF_P_/QN", "ch4_wr1_data[34]"
   "celestite flat", "func", "slow", "u_ch5", "setup", "49.5", "u_ch5/u_wr_lane0.wr_data[12]$_DFF_P_/QN", "ch5_wr0_data[12]"
   "celestite flat", "func", "slow", "u_ch5", "hold", "59.9", "u_ch5/u_wr_lane1.wr_data[34]$_DFF_P_/QN", "ch5_wr1_data[34]"
   "celestite flat", "func", "slow", "u_ch6", "setup", "51.7", "u_ch6/u_wr_lane0.wr_data[12]$_DFF_P_/QN", "ch6_wr0_data[12]"
   "celestite flat", "func", "slow", "u_ch6", "hold", "60.6", "u_ch6/u_wr_lane1.wr_data[34]$_DFF_P_/QN", "ch6_wr1_data[34]"
   "celestite flat", "func", "slow", "u_ch7", "setup", "49.5", "u_ch7/u_wr_lane0.wr_data[12]$_DFF_P_/QN", "ch7_wr0_data[12]"
   "celestite flat", "func", "slow", "u_ch7", "hold", "62.1", "u_ch7/u_wr_lane1.wr_data[34]$_DFF_P_/QN", "ch7_wr1_data[34]"
   "celestite flat", "shift", "fast", "u_ch0", "setup", "4515.0", "u_ch0/u_wr_lane0.wr_data[12]$_DFF_P_/QN", "ch0_wr0_data[12]"
   "celestite flat", "shift", "fast", "u_ch0", "hold", "37.8", "u_ch0/u_rsp_out.rsp_data[47]$_DFF_P_/QN", "u_rsp_merge0.column_data[47]$_DFF_P_/D"
   "celestite flat", "shift", "fast", "u_ch1", "setup", "4514.5", "u_ch1/u_wr_lane0.wr_data[12]$_DFF_P_/QN", "ch1_wr0_data[12]"
   "celestite flat", "shift", "fast", "u_ch1", "hold", "35.3", "u_ch1/u_rsp_out.rsp_data[62]$_DFF_P_/QN", "u_rsp_merge1.column_data[62]$_DFF_P_/D"
   "celestite flat", "shift", "fast", "u_ch2", "setup", "4514.4", "u_ch2/u_wr_lane0.wr_data[12]$_DFF_P_/QN", "ch2_wr0_data[12]"
   "celestite flat", "shift", "fast", "u_ch2", "hold", "26.8", "u_ch2/u_rsp_out.rsp_data[251]$_DFF_P_/QN", "u_rsp_merge2.column_data[251]$_DFF_P_/D"
   "celestite flat", "shift", "fast", "u_ch3", "setup", "4514.0", "u_ch3/u_wr_lane0.wr_data[12]$_DFF_P_/QN", "ch3_wr0_data[12]"
   "celestite flat", "shift", "fast", "u_ch3", "hold", "32.2", "u_ch3/u_cfg_regs.read_q[17]$_SDFFE_PP0P_/QN", "u_apb_regs.chain[3][17]$_DFF_P_/D"
   "celestite flat", "shift", "fast", "u_ch4", "setup", "4515.0", "u_ch4/u_wr_lane0.wr_data[12]$_DFF_P_/QN", "ch4_wr0_data[12]"
   "celestite flat", "shift", "fast", "u_ch4", "hold", "32.6", "u_ch4/u_rsp_out.rsp_data[226]$_DFF_P_/QN", "u_rsp_merge0.column_data[226]$_DFF_P_/D"
   "celestite flat", "shift", "fast", "u_ch5", "setup", "4514.7", "u_ch5/u_wr_lane0.wr_data[12]$_DFF_P_/QN", "ch5_wr0_data[12]"
   "celestite flat", "shift", "fast", "u_ch5", "hold", "38.7", "u_ch5/u_rsp_out.rsp_next[3]$_DFF_P_/QN", "u_rsp_merge1.column_next[3]$_DFF_P_/D"
   "celestite flat", "shift", "fast", "u_ch6", "setup", "4514.4", "u_ch6/u_wr_lane0.wr_data[12]$_DFF_P_/QN", "ch6_wr0_data[12]"
   "celestite flat", "shift", "fast", "u_ch6", "hold", "26.8", "u_ch6/u_rsp_out.rsp_data[218]$_DFF_P_/QN", "u_rsp_merge2.column_data[218]$_DFF_P_/D"
   "celestite flat", "shift", "fast", "u_ch7", "setup", "4514.5", "u_ch7/u_wr_lane0.wr_data[12]$_DFF_P_/QN", "ch7_wr0_data[12]"
   "celestite flat", "shift", "fast", "u_ch7", "hold", "32.0", "u_ch7/u_rsp_out.rsp_data[13]$_DFF_P_/QN", "scan_retime30/D"
   "celestite flat", "shift", "slow", "u_ch0", "setup", "4484.6", "u_ch0/u_wr_lane0.wr_data[12]$_DFF_P_/QN", "ch0_wr0_data[12]"
   "celestite flat", "shift", "slow", "u_ch0", "hold", "101.9", "u_ch0/u_rsp_out.rsp_data[226]$_DFF_P_/QN", "u_rsp_merge0.column_data[226]$_DFF_P_/D"
   "celestite flat", "shift", "slow", "u_ch1", "setup", "4481.6", "u_ch1/u_wr_lane0.wr_data[12]$_DFF_P_/QN", "ch1_wr0_data[12]"
   "celestite flat", "shift", "slow", "u_ch1", "hold", "100.3", "u_ch1/u_req_in.credit_wbuf$_SDFF_PP0_/QN", "u_req_spine.credit_wbuf_q[1]$_SDFF_PP0_/D"
   "celestite flat", "shift", "slow", "u_ch2", "setup", "4482.5", "u_ch2/u_wr_lane0.wr_data[12]$_DFF_P_/QN", "ch2_wr0_data[12]"
   "celestite flat", "shift", "slow", "u_ch2", "hold", "79.9", "u_ch2/u_cfg_regs.read_q[19]$_SDFFE_PP0P_/QN", "u_apb_regs.chain[2][19]$_DFF_P_/D"
   "celestite flat", "shift", "slow", "u_ch3", "setup", "4481.7", "u_ch3/u_wr_lane0.wr_data[12]$_DFF_P_/QN", "ch3_wr0_data[12]"
   "celestite flat", "shift", "slow", "u_ch3", "hold", "99.6", "u_ch3/u_cfg_regs.read_q[17]$_SDFFE_PP0P_/QN", "u_apb_regs.chain[3][17]$_DFF_P_/D"
   "celestite flat", "shift", "slow", "u_ch4", "setup", "4484.4", "u_ch4/u_wr_lane0.wr_data[12]$_DFF_P_/QN", "ch4_wr0_data[12]"
   "celestite flat", "shift", "slow", "u_ch4", "hold", "80.9", "u_ch4/u_rsp_out.rsp_data[226]$_DFF_P_/QN", "u_rsp_merge0.column_data[226]$_DFF_P_/D"
   "celestite flat", "shift", "slow", "u_ch5", "setup", "4481.9", "u_ch5/u_wr_lane0.wr_data[12]$_DFF_P_/QN", "ch5_wr0_data[12]"
   "celestite flat", "shift", "slow", "u_ch5", "hold", "98.7", "u_ch5/u_rsp_out.rsp_next[3]$_DFF_P_/QN", "u_rsp_merge1.column_next[3]$_DFF_P_/D"
   "celestite flat", "shift", "slow", "u_ch6", "setup", "4484.1", "u_ch6/u_wr_lane0.wr_data[12]$_DFF_P_/QN", "ch6_wr0_data[12]"
   "celestite flat", "shift", "slow", "u_ch6", "hold", "82.9", "u_ch6/u_rsp_out.rsp_data[218]$_DFF_P_/QN", "u_rsp_merge2.column_data[218]$_DFF_P_/D"
   "celestite flat", "shift", "slow", "u_ch7", "setup", "4481.9", "u_ch7/u_wr_lane0.wr_data[12]$_DFF_P_/QN", "ch7_wr0_data[12]"
   "celestite flat", "shift", "slow", "u_ch7", "hold", "98.4", "u_ch7/u_rsp_out.rsp_data[13]$_DFF_P_/QN", "scan_retime30/D"
   "celestite with channel views", "func", "fast", "u_ch0", "setup", "67.1", "u_ch0/wr0_data[12]", "ch0_wr0_data[12]"
   "celestite with channel views", "func", "fast", "u_ch0", "hold", "37.9", "u_ch0/rsp_data[47]", "u_rsp_merge0.column_data[47]$_DFF_P_/D"
   "celestite with channel views", "func", "fast", "u_ch1", "setup", "67.0", "u_ch1/wr0_data[12]", "ch1_wr0_data[12]"
   "celestite with channel views", "func", "fast", "u_ch1", "hold", "35.5", "u_ch1/rsp_data[62]", "u_rsp_merge1.column_data[62]$_DFF_P_/D"
   "celestite with channel views", "func", "fast", "u_ch2", "setup", "66.4", "u_ch2/wr0_data[12]", "ch2_wr0_data[12]"
   "celestite with channel views", "func", "fast", "u_ch2", "hold", "26.7", "u_ch2/rsp_data[251]", "u_rsp_merge2.column_data[251]$_DFF_P_/D"
   "celestite with channel views", "func", "fast", "u_ch3", "setup", "66.4", "u_ch3/wr0_data[12]", "ch3_wr0_data[12]"
   "celestite with channel views", "func", "fast", "u_ch3", "hold", "32.4", "u_ch3/cfg_rdata[17]", "u_apb_regs.chain[3][17]$_DFF_P_/D"
   "celestite with channel views", "func", "fast", "u_ch4", "setup", "67.1", "u_ch4/wr0_data[12]", "ch4_wr0_data[12]"
   "celestite with channel views", "func", "fast", "u_ch4", "hold", "32.8", "u_ch4/rsp_data[226]", "u_rsp_merge0.column_data[226]$_DFF_P_/D"
   "celestite with channel views", "func", "fast", "u_ch5", "setup", "67.2", "u_ch5/wr0_data[12]", "ch5_wr0_data[12]"
   "celestite with channel views", "func", "fast", "u_ch5", "hold", "39.0", "u_ch5/rsp_next[3]", "u_rsp_merge1.column_next[3]$_DFF_P_/D"
   "celestite with channel views", "func", "fast", "u_ch6", "setup", "66.5", "u_ch6/wr0_data[12]", "ch6_wr0_data[12]"
   "celestite with channel views", "func", "fast", "u_ch6", "hold", "26.9", "u_ch6/rsp_data[218]", "u_rsp_merge2.column_data[218]$_DFF_P_/D"
   "celestite with channel views", "func", "fast", "u_ch7", "setup", "66.9", "u_ch7/wr0_data[12]", "ch7_wr0_data[12]"
   "celestite with channel views", "func", "fast", "u_ch7", "hold", "32.2", "u_ch7/scan_out[2]", "scan_retime30/D"
   "celestite with channel views", "func", "slow", "u_ch0", "setup", "36.5", "u_ch0/wr0_data[12]", "ch0_wr0_data[12]"
   "celestite with channel views", "func", "slow", "u_ch0", "hold", "45.6", "u_ch0/wr1_data[34]", "ch0_wr1_data[34]"
   "celestite with channel views", "func", "slow", "u_ch1", "setup", "33.9", "u_ch1/wr0_data[12]", "ch1_wr0_data[12]"
   "celestite with channel views", "func", "slow", "u_ch1", "hold", "45.5", "u_ch1/wr1_data[34]", "ch1_wr1_data[34]"
   "celestite with channel views", "func", "slow", "u_ch2", "setup", "34.3", "u_ch2/wr0_data[12]", "ch2_wr0_data[12]"
   "celestite with channel views", "func", "slow", "u_ch2", "hold", "46.9", "u_ch2/wr1_data[34]", "ch2_wr1_data[34]"
   "celestite with channel views", "func", "slow", "u_ch3", "setup", "33.8", "u_ch3/wr0_data[12]", "ch3_wr0_data[12]"
   "celestite with channel views", "func", "slow", "u_ch3", "hold", "47.1", "u_ch3/wr1_data[34]", "ch3_wr1_data[34]"
   "celestite with channel views", "func", "slow", "u_ch4", "setup", "36.4", "u_ch4/wr0_data[12]", "ch4_wr0_data[12]"
   "celestite with channel views", "func", "slow", "u_ch4", "hold", "45.5", "u_ch4/wr1_data[34]", "ch4_wr1_data[34]"
   "celestite with channel views", "func", "slow", "u_ch5", "setup", "34.1", "u_ch5/wr0_data[12]", "ch5_wr0_data[12]"
   "celestite with channel views", "func", "slow", "u_ch5", "hold", "44.4", "u_ch5/wr1_data[34]", "ch5_wr1_data[34]"
   "celestite with channel views", "func", "slow", "u_ch6", "setup", "36.0", "u_ch6/wr0_data[12]", "ch6_wr0_data[12]"
   "celestite with channel views", "func", "slow", "u_ch6", "hold", "44.9", "u_ch6/wr1_data[34]", "ch6_wr1_data[34]"
   "celestite with channel views", "func", "slow", "u_ch7", "setup", "34.1", "u_ch7/wr0_data[12]", "ch7_wr0_data[12]"
   "celestite with channel views", "func", "slow", "u_ch7", "hold", "46.5", "u_ch7/wr1_data[34]", "ch7_wr1_data[34]"
   "celestite with channel views", "shift", "fast", "u_ch0", "setup", "4505.6", "u_ch0/wr0_data[12]", "ch0_wr0_data[12]"
   "celestite with channel views", "shift", "fast", "u_ch0", "hold", "37.9", "u_ch0/rsp_data[47]", "u_rsp_merge0.column_data[47]$_DFF_P_/D"
   "celestite with channel views", "shift", "fast", "u_ch1", "setup", "4505.5", "u_ch1/wr0_data[12]", "ch1_wr0_data[12]"
   "celestite with channel views", "shift", "fast", "u_ch1", "hold", "35.5", "u_ch1/rsp_data[62]", "u_rsp_merge1.column_data[62]$_DFF_P_/D"
   "celestite with channel views", "shift", "fast", "u_ch2", "setup", "4505.0", "u_ch2/wr0_data[12]", "ch2_wr0_data[12]"
   "celestite with channel views", "shift", "fast", "u_ch2", "hold", "26.7", "u_ch2/rsp_data[251]", "u_rsp_merge2.column_data[251]$_DFF_P_/D"
   "celestite with channel views", "shift", "fast", "u_ch3", "setup", "4505.0", "u_ch3/wr0_data[12]", "ch3_wr0_data[12]"
   "celestite with channel views", "shift", "fast", "u_ch3", "hold", "32.4", "u_ch3/cfg_rdata[17]", "u_apb_regs.chain[3][17]$_DFF_P_/D"
   "celestite with channel views", "shift", "fast", "u_ch4", "setup", "4505.6", "u_ch4/wr0_data[12]", "ch4_wr0_data[12]"
   "celestite with channel views", "shift", "fast", "u_ch4", "hold", "32.8", "u_ch4/rsp_data[226]", "u_rsp_merge0.column_data[226]$_DFF_P_/D"
   "celestite with channel views", "shift", "fast", "u_ch5", "setup", "4505.7", "u_ch5/wr0_data[12]", "ch5_wr0_data[12]"
   "celestite with channel views", "shift", "fast", "u_ch5", "hold", "39.0", "u_ch5/rsp_next[3]", "u_rsp_merge1.column_next[3]$_DFF_P_/D"
   "celestite with channel views", "shift", "fast", "u_ch6", "setup", "4505.0", "u_ch6/wr0_data[12]", "ch6_wr0_data[12]"
   "celestite with channel views", "shift", "fast", "u_ch6", "hold", "26.9", "u_ch6/rsp_data[218]", "u_rsp_merge2.column_data[218]$_DFF_P_/D"
   "celestite with channel views", "shift", "fast", "u_ch7", "setup", "4505.5", "u_ch7/wr0_data[12]", "ch7_wr0_data[12]"
   "celestite with channel views", "shift", "fast", "u_ch7", "hold", "32.2", "u_ch7/scan_out[2]", "scan_retime30/D"
   "celestite with channel views", "shift", "slow", "u_ch0", "setup", "4468.9", "u_ch0/wr0_data[12]", "ch0_wr0_data[12]"
   "celestite with channel views", "shift", "slow", "u_ch0", "hold", "100.7", "u_ch0/ca_bank[2]", "ch0_ca_bank[2]"
   "celestite with channel views", "shift", "slow", "u_ch1", "setup", "4466.3", "u_ch1/wr0_data[12]", "ch1_wr0_data[12]"
   "celestite with channel views", "shift", "slow", "u_ch1", "hold", "100.4", "u_ch1/credit_wbuf", "u_req_spine.credit_wbuf_q[1]$_SDFF_PP0_/D"
   "celestite with channel views", "shift", "slow", "u_ch2", "setup", "4466.8", "u_ch2/wr0_data[12]", "ch2_wr0_data[12]"
   "celestite with channel views", "shift", "slow", "u_ch2", "hold", "80.2", "u_ch2/cfg_rdata[19]", "u_apb_regs.chain[2][19]$_DFF_P_/D"
   "celestite with channel views", "shift", "slow", "u_ch3", "setup", "4466.3", "u_ch3/wr0_data[12]", "ch3_wr0_data[12]"
   "celestite with channel views", "shift", "slow", "u_ch3", "hold", "100.0", "u_ch3/cfg_rdata[17]", "u_apb_regs.chain[3][17]$_DFF_P_/D"
   "celestite with channel views", "shift", "slow", "u_ch4", "setup", "4468.8", "u_ch4/wr0_data[12]", "ch4_wr0_data[12]"
   "celestite with channel views", "shift", "slow", "u_ch4", "hold", "81.1", "u_ch4/rsp_data[226]", "u_rsp_merge0.column_data[226]$_DFF_P_/D"
   "celestite with channel views", "shift", "slow", "u_ch5", "setup", "4466.5", "u_ch5/wr0_data[12]", "ch5_wr0_data[12]"
   "celestite with channel views", "shift", "slow", "u_ch5", "hold", "99.1", "u_ch5/rsp_next[3]", "u_rsp_merge1.column_next[3]$_DFF_P_/D"
   "celestite with channel views", "shift", "slow", "u_ch6", "setup", "4468.5", "u_ch6/wr0_data[12]", "ch6_wr0_data[12]"
   "celestite with channel views", "shift", "slow", "u_ch6", "hold", "83.0", "u_ch6/rsp_data[218]", "u_rsp_merge2.column_data[218]$_DFF_P_/D"
   "celestite with channel views", "shift", "slow", "u_ch7", "setup", "4466.5", "u_ch7/wr0_data[12]", "ch7_wr0_data[12]"
   "celestite with channel views", "shift", "slow", "u_ch7", "hold", "98.8", "u_ch7/scan_out[2]", "scan_retime30/D"

Sessions
--------

* celestite flat at the fast corner: 6_final.v with 6_final.spef, partition asap7/channel/base/6_final.spef
* celestite flat at the slow corner: 6_final.v with 6_final.spef, partition asap7/channel/base/6_final.spef
* celestite with channel views at the fast corner: 6_final.v with 6_final.spef, partition asap7/channel/base/channel_fast.lib
* celestite with channel views at the slow corner: 6_final.v with 6_final.spef, partition asap7/channel/base/channel_slow.lib
* channel alone at the fast corner: 6_final.v with 6_final.spef
* channel alone at the slow corner: 6_final.v with 6_final.spef

::

   flat_timing: PASS, channel alone func fast: setup 102.6 ps (TNS 0.0), hold 11.7 ps (TNS 0.0), boundary setup 102.6 hold 11.7
   flat_timing: PASS, channel alone func slow: setup 55.1 ps (TNS 0.0), hold 36.0 ps (TNS 0.0), boundary setup 91.4 hold 38.7
   flat_timing: PASS, channel alone shift fast: setup 4843.2 ps (TNS 0.0), hold 6.6 ps (TNS 0.0), boundary setup 5722.3 hold 6.6
   flat_timing: PASS, channel alone shift slow: setup 4729.1 ps (TNS 0.0), hold 34.8 ps (TNS 0.0), boundary setup 5456.9 hold 34.8
   flat_timing: PASS, celestite flat func fast: setup 75.5 ps (TNS 0.0), hold 10.2 ps (TNS 0.0), boundary setup 75.5 hold 26.8
   flat_timing: PASS, celestite flat func slow: setup 24.4 ps (TNS 0.0), hold 27.8 ps (TNS 0.0), boundary setup 49.1 hold 59.9
   flat_timing: FAIL, celestite flat shift fast: setup 4485.5 ps (TNS 0.0), hold -10.8 ps (TNS -75.8), boundary setup 4514.0 hold 26.8
   flat_timing: FAIL, celestite flat shift slow: setup 4006.4 ps (TNS 0.0), hold -13.3 ps (TNS -34.2), boundary setup 4481.6 hold 79.9
   flat_timing: PASS, celestite with channel views func fast: setup 66.4 ps (TNS 0.0), hold 17.9 ps (TNS 0.0), boundary setup 66.4 hold 26.7
   flat_timing: PASS, celestite with channel views func slow: setup 24.4 ps (TNS 0.0), hold 41.2 ps (TNS 0.0), boundary setup 33.8 hold 44.4
   flat_timing: PASS, celestite with channel views shift fast: setup 4485.5 ps (TNS 0.0), hold 13.5 ps (TNS 0.0), boundary setup 4505.0 hold 26.7
   flat_timing: PASS, celestite with channel views shift slow: setup 4006.4 ps (TNS 0.0), hold 38.2 ps (TNS 0.0), boundary setup 4466.3 hold 80.2
