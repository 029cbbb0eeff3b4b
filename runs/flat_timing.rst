.. made by scripts/sta_tables.tcl from the rows of scripts/flat_timing.tcl, run: partition 6_final, top 6_final

Flat timing
===========

.. csv-table::
   :header: "level", "mode", "corner", "setup WNS ps", "setup TNS ps", "hold WNS ps", "hold TNS ps", "result"

   "celestite flat", "func", "fast", "75.8", "0.0", "13.3", "0.0", "pass"
   "celestite flat", "func", "slow", "34.7", "0.0", "34.8", "0.0", "pass"
   "celestite flat", "shift", "fast", "4464.2", "0.0", "10.5", "0.0", "pass"
   "celestite flat", "shift", "slow", "3974.8", "0.0", "34.8", "0.0", "pass"
   "celestite with channel views", "func", "fast", "66.4", "0.0", "16.5", "0.0", "pass"
   "celestite with channel views", "func", "slow", "18.9", "0.0", "43.0", "0.0", "pass"
   "celestite with channel views", "shift", "fast", "4464.2", "0.0", "16.5", "0.0", "pass"
   "celestite with channel views", "shift", "slow", "3974.8", "0.0", "43.7", "0.0", "pass"
   "channel alone", "func", "fast", "102.8", "0.0", "10.9", "0.0", "pass"
   "channel alone", "func", "slow", "62.9", "0.0", "34.8", "0.0", "pass"
   "channel alone", "shift", "fast", "4843.1", "0.0", "7.0", "0.0", "pass"
   "channel alone", "shift", "slow", "4729.4", "0.0", "34.7", "0.0", "pass"

Worst paths across the partition boundary
------------------------------------------

.. csv-table::
   :header: "level", "mode", "corner", "boundary", "check", "slack ps", "startpoint", "endpoint"

   "channel alone", "func", "fast", "channel inputs", "setup", "367.2", "rd0_valid", "u_rd_lane0.entry[5][13]$_DFFE_PP_/D"
   "channel alone", "func", "fast", "channel inputs", "hold", "10.9", "req_wr_slot[5]", "u_req_in.write_slot[5]$_DFF_P_/D"
   "channel alone", "func", "fast", "channel outputs", "setup", "102.8", "u_wr_lane0.wr_data[12]$_DFF_P_/QN", "wr0_data[12]"
   "channel alone", "func", "fast", "channel outputs", "hold", "34.9", "u_rsp_out.rsp_data[13]$_DFF_P_/QN", "scan_out[2]"
   "channel alone", "func", "slow", "channel inputs", "setup", "121.2", "rst_n", "u_refresh.count[15]$_SDFF_PP0_/D"
   "channel alone", "func", "slow", "channel inputs", "hold", "39.2", "req_wr_slot[5]", "u_req_in.write_slot[5]$_DFF_P_/D"
   "channel alone", "func", "slow", "channel outputs", "setup", "91.8", "u_wr_lane0.wr_data[12]$_DFF_P_/QN", "wr0_data[12]"
   "channel alone", "func", "slow", "channel outputs", "hold", "88.3", "u_window.ca_cmd[1]$_SDFF_PP0_/QN", "ca_cmd[1]"
   "channel alone", "shift", "fast", "channel inputs", "setup", "5725.1", "rst_n", "u_refresh.count[15]$_SDFF_PP0_/D"
   "channel alone", "shift", "fast", "channel inputs", "hold", "7.0", "req_wr_slot[5]", "u_req_in.write_slot[5]$_DFF_P_/D"
   "channel alone", "shift", "fast", "channel outputs", "setup", "5831.4", "u_window.ca_bank[0]$_SDFF_PP0_/QN", "ca_bank[0]"
   "channel alone", "shift", "fast", "channel outputs", "hold", "27.4", "u_wr_lane0.wr_data[18]$_DFF_P_/QN", "wr0_data[18]"
   "channel alone", "shift", "slow", "channel inputs", "setup", "5461.8", "rst_n", "u_refresh.count[15]$_SDFF_PP0_/D"
   "channel alone", "shift", "slow", "channel inputs", "hold", "34.7", "req_wr_slot[5]", "u_req_in.write_slot[5]$_DFF_P_/D"
   "channel alone", "shift", "slow", "channel outputs", "setup", "5717.3", "u_window.ca_bank[0]$_SDFF_PP0_/QN", "ca_bank[0]"
   "channel alone", "shift", "slow", "channel outputs", "hold", "49.0", "u_wr_lane0.wr_data[18]$_DFF_P_/QN", "wr0_data[18]"
   "celestite flat", "func", "fast", "u_ch0", "setup", "76.2", "u_ch0/u_wr_lane0.wr_data[12]$_DFF_P_/QN", "ch0_wr0_data[12]"
   "celestite flat", "func", "fast", "u_ch0", "hold", "29.8", "u_ch0/u_cfg_regs.read_q[15]$_SDFFE_PP0P_/QN", "u_apb_regs.chain[0][15]$_DFF_P_/D"
   "celestite flat", "func", "fast", "u_ch1", "setup", "76.2", "u_ch1/u_wr_lane0.wr_data[12]$_DFF_P_/QN", "ch1_wr0_data[12]"
   "celestite flat", "func", "fast", "u_ch1", "hold", "45.9", "u_ch1/u_rsp_out.rsp_data[123]$_DFF_P_/QN", "u_rsp_merge1.column_data[123]$_DFF_P_/D"
   "celestite flat", "func", "fast", "u_ch2", "setup", "76.2", "u_ch2/u_wr_lane0.wr_data[12]$_DFF_P_/QN", "ch2_wr0_data[12]"
   "celestite flat", "func", "fast", "u_ch2", "hold", "26.8", "u_ch2/u_rsp_out.rsp_next[5]$_DFF_P_/QN", "u_rsp_merge2.column_next[5]$_DFF_P_/D"
   "celestite flat", "func", "fast", "u_ch3", "setup", "76.2", "u_ch3/u_wr_lane0.wr_data[12]$_DFF_P_/QN", "ch3_wr0_data[12]"
   "celestite flat", "func", "fast", "u_ch3", "hold", "27.5", "u_ch3/u_req_in.write_burst[189]$_DFF_P_/QN", "scan_retime13/D"
   "celestite flat", "func", "fast", "u_ch4", "setup", "76.5", "u_ch4/u_wr_lane0.wr_data[12]$_DFF_P_/QN", "ch4_wr0_data[12]"
   "celestite flat", "func", "fast", "u_ch4", "hold", "31.5", "u_ch4/u_rsp_out.rsp_data[89]$_DFF_P_/QN", "u_rsp_merge0.column_data[89]$_DFF_P_/D"
   "celestite flat", "func", "fast", "u_ch5", "setup", "75.9", "u_ch5/u_wr_lane0.wr_data[12]$_DFF_P_/QN", "ch5_wr0_data[12]"
   "celestite flat", "func", "fast", "u_ch5", "hold", "42.2", "u_ch5/u_rsp_out.rsp_data[147]$_DFF_P_/QN", "u_rsp_merge1.column_data[147]$_DFF_P_/D"
   "celestite flat", "func", "fast", "u_ch6", "setup", "76.3", "u_ch6/u_wr_lane0.wr_data[12]$_DFF_P_/QN", "ch6_wr0_data[12]"
   "celestite flat", "func", "fast", "u_ch6", "hold", "27.9", "u_ch6/u_rsp_out.rsp_data[219]$_DFF_P_/QN", "u_rsp_merge2.column_data[219]$_DFF_P_/D"
   "celestite flat", "func", "fast", "u_ch7", "setup", "75.8", "u_ch7/u_wr_lane0.wr_data[12]$_DFF_P_/QN", "ch7_wr0_data[12]"
   "celestite flat", "func", "fast", "u_ch7", "hold", "25.3", "u_ch7/u_req_in.write_burst[111]$_DFF_P_/QN", "scan_retime28/D"
   "celestite flat", "func", "slow", "u_ch0", "setup", "48.4", "u_ch0/u_wr_lane0.wr_data[12]$_DFF_P_/QN", "ch0_wr0_data[12]"
   "celestite flat", "func", "slow", "u_ch0", "hold", "61.2", "u_ch0/u_wr_lane1.wr_data[26]$_DFF_P_/QN", "ch0_wr1_data[26]"
   "celestite flat", "func", "slow", "u_ch1", "setup", "47.5", "u_ch1/u_wr_lane0.wr_data[12]$_DFF_P_/QN", "ch1_wr0_data[12]"
   "celestite flat", "func", "slow", "u_ch1", "hold", "58.4", "u_ch1/u_wr_lane1.wr_data[34]$_DFF_P_/QN", "ch1_wr1_data[34]"
   "celestite flat", "func", "slow", "u_ch2", "setup", "47.2", "u_ch2/u_wr_lane0.wr_data[12]$_DFF_P_/QN", "ch2_wr0_data[12]"
   "celestite flat", "func", "slow", "u_ch2", "hold", "62.4", "u_ch2/u_wr_lane1.wr_data[26]$_DFF_P_/QN", "ch2_wr1_data[26]"
   "celestite flat", "func", "slow", "u_ch3", "setup", "49.0", "u_ch3/u_wr_lane0.wr_data[12]$_DFF_P_/QN", "ch3_wr0_data[12]"
   "celestite flat", "func", "slow", "u_ch3", "hold", "61.3", "u_ch3/u_wr_lane1.wr_data[26]$_DFF_P_/QN", "ch3_wr1_data[26]"
   "celestite flat", "func", "slow", "u_ch4", "setup", "48.8", "u_ch4/u_wr_lane0.wr_data[12]$_DFF_P_/QN", "ch4_wr0_data[12]"
   "celestite flat", "func", "slow", "u_ch4", "hold", "60.6", "u_ch4/u_wr_lane1.wr_data[26]$_DFF_P_/QN", "ch4_wr1_data[26]"
   "celestite flat", "func", "slow", "u_ch5", "setup", "47.2", "u_ch5/u_wr_lane0.wr_data[12]$_DFF_P_/QN", "ch5_wr0_data[12]"
   "celestite flat", "func", "slow", "u_ch5", "hold", "58.6", "u_ch5/u_wr_lane1.wr_data[34]$_DFF_P_/QN", "ch5_wr1_data[34]"
   "celestite flat", "func", "slow", "u_ch6", "setup", "48.4", "u_ch6/u_wr_lane0.wr_data[12]$_DFF_P_/QN", "ch6_wr0_data[12]"
   "celestite flat", "func", "slow", "u_ch6", "hold", "59.4", "u_ch6/u_wr_lane1.wr_data[26]$_DFF_P_/QN", "ch6_wr1_data[26]"
   "celestite flat", "func", "slow", "u_ch7", "setup", "48.9", "u_ch7/u_wr_lane0.wr_data[12]$_DFF_P_/QN", "ch7_wr0_data[12]"
   "celestite flat", "func", "slow", "u_ch7", "hold", "60.9", "u_ch7/u_wr_lane1.wr_data[34]$_DFF_P_/QN", "ch7_wr1_data[34]"
   "celestite flat", "shift", "fast", "u_ch0", "setup", "4514.0", "u_ch0/u_wr_lane0.wr_data[12]$_DFF_P_/QN", "ch0_wr0_data[12]"
   "celestite flat", "shift", "fast", "u_ch0", "hold", "29.8", "u_ch0/u_cfg_regs.read_q[15]$_SDFFE_PP0P_/QN", "u_apb_regs.chain[0][15]$_DFF_P_/D"
   "celestite flat", "shift", "fast", "u_ch1", "setup", "4514.0", "u_ch1/u_wr_lane0.wr_data[12]$_DFF_P_/QN", "ch1_wr0_data[12]"
   "celestite flat", "shift", "fast", "u_ch1", "hold", "45.9", "u_ch1/u_rsp_out.rsp_data[123]$_DFF_P_/QN", "u_rsp_merge1.column_data[123]$_DFF_P_/D"
   "celestite flat", "shift", "fast", "u_ch2", "setup", "4514.0", "u_ch2/u_wr_lane0.wr_data[12]$_DFF_P_/QN", "ch2_wr0_data[12]"
   "celestite flat", "shift", "fast", "u_ch2", "hold", "26.8", "u_ch2/u_rsp_out.rsp_next[5]$_DFF_P_/QN", "u_rsp_merge2.column_next[5]$_DFF_P_/D"
   "celestite flat", "shift", "fast", "u_ch3", "setup", "4514.0", "u_ch3/u_wr_lane0.wr_data[12]$_DFF_P_/QN", "ch3_wr0_data[12]"
   "celestite flat", "shift", "fast", "u_ch3", "hold", "27.5", "u_ch3/u_req_in.write_burst[189]$_DFF_P_/QN", "scan_retime13/D"
   "celestite flat", "shift", "fast", "u_ch4", "setup", "4514.3", "u_ch4/u_wr_lane0.wr_data[12]$_DFF_P_/QN", "ch4_wr0_data[12]"
   "celestite flat", "shift", "fast", "u_ch4", "hold", "31.5", "u_ch4/u_rsp_out.rsp_data[89]$_DFF_P_/QN", "u_rsp_merge0.column_data[89]$_DFF_P_/D"
   "celestite flat", "shift", "fast", "u_ch5", "setup", "4513.8", "u_ch5/u_wr_lane0.wr_data[12]$_DFF_P_/QN", "ch5_wr0_data[12]"
   "celestite flat", "shift", "fast", "u_ch5", "hold", "42.2", "u_ch5/u_rsp_out.rsp_data[147]$_DFF_P_/QN", "u_rsp_merge1.column_data[147]$_DFF_P_/D"
   "celestite flat", "shift", "fast", "u_ch6", "setup", "4514.2", "u_ch6/u_wr_lane0.wr_data[12]$_DFF_P_/QN", "ch6_wr0_data[12]"
   "celestite flat", "shift", "fast", "u_ch6", "hold", "27.9", "u_ch6/u_rsp_out.rsp_data[219]$_DFF_P_/QN", "u_rsp_merge2.column_data[219]$_DFF_P_/D"
   "celestite flat", "shift", "fast", "u_ch7", "setup", "4513.7", "u_ch7/u_wr_lane0.wr_data[12]$_DFF_P_/QN", "ch7_wr0_data[12]"
   "celestite flat", "shift", "fast", "u_ch7", "hold", "25.3", "u_ch7/u_req_in.write_burst[111]$_DFF_P_/QN", "scan_retime28/D"
   "celestite flat", "shift", "slow", "u_ch0", "setup", "4479.8", "u_ch0/u_wr_lane0.wr_data[12]$_DFF_P_/QN", "ch0_wr0_data[12]"
   "celestite flat", "shift", "slow", "u_ch0", "hold", "81.4", "u_ch0/u_cfg_regs.read_q[15]$_SDFFE_PP0P_/QN", "u_apb_regs.chain[0][15]$_DFF_P_/D"
   "celestite flat", "shift", "slow", "u_ch1", "setup", "4478.9", "u_ch1/u_wr_lane0.wr_data[12]$_DFF_P_/QN", "ch1_wr0_data[12]"
   "celestite flat", "shift", "slow", "u_ch1", "hold", "108.2", "u_ch1/u_cfg_regs.read_q[19]$_SDFFE_PP0P_/QN", "u_apb_regs.chain[1][19]$_DFF_P_/D"
   "celestite flat", "shift", "slow", "u_ch2", "setup", "4478.6", "u_ch2/u_wr_lane0.wr_data[12]$_DFF_P_/QN", "ch2_wr0_data[12]"
   "celestite flat", "shift", "slow", "u_ch2", "hold", "85.3", "u_ch2/u_rsp_out.rsp_data[13]$_DFF_P_/QN", "u_rsp_merge2.column_data[13]$_DFF_P_/D"
   "celestite flat", "shift", "slow", "u_ch3", "setup", "4480.4", "u_ch3/u_wr_lane0.wr_data[12]$_DFF_P_/QN", "ch3_wr0_data[12]"
   "celestite flat", "shift", "slow", "u_ch3", "hold", "80.2", "u_ch3/u_rsp_out.rsp_data[234]$_DFF_P_/QN", "u_rsp_merge3.column_data[234]$_DFF_P_/D"
   "celestite flat", "shift", "slow", "u_ch4", "setup", "4480.2", "u_ch4/u_wr_lane0.wr_data[12]$_DFF_P_/QN", "ch4_wr0_data[12]"
   "celestite flat", "shift", "slow", "u_ch4", "hold", "80.1", "u_ch4/u_rsp_out.rsp_data[89]$_DFF_P_/QN", "u_rsp_merge0.column_data[89]$_DFF_P_/D"
   "celestite flat", "shift", "slow", "u_ch5", "setup", "4478.7", "u_ch5/u_wr_lane0.wr_data[12]$_DFF_P_/QN", "ch5_wr0_data[12]"
   "celestite flat", "shift", "slow", "u_ch5", "hold", "104.3", "u_ch5/u_rsp_out.rsp_data[75]$_DFF_P_/QN", "u_rsp_merge1.column_data[75]$_DFF_P_/D"
   "celestite flat", "shift", "slow", "u_ch6", "setup", "4479.8", "u_ch6/u_wr_lane0.wr_data[12]$_DFF_P_/QN", "ch6_wr0_data[12]"
   "celestite flat", "shift", "slow", "u_ch6", "hold", "84.5", "u_ch6/u_rsp_out.rsp_data[219]$_DFF_P_/QN", "u_rsp_merge2.column_data[219]$_DFF_P_/D"
   "celestite flat", "shift", "slow", "u_ch7", "setup", "4480.4", "u_ch7/u_wr_lane0.wr_data[12]$_DFF_P_/QN", "ch7_wr0_data[12]"
   "celestite flat", "shift", "slow", "u_ch7", "hold", "75.1", "u_ch7/u_rsp_out.rsp_data[74]$_DFF_P_/QN", "u_rsp_merge3.column_data[74]$_DFF_P_/D"
   "celestite with channel views", "func", "fast", "u_ch0", "setup", "66.9", "u_ch0/wr0_data[12]", "ch0_wr0_data[12]"
   "celestite with channel views", "func", "fast", "u_ch0", "hold", "30.3", "u_ch0/cfg_rdata[15]", "u_apb_regs.chain[0][15]$_DFF_P_/D"
   "celestite with channel views", "func", "fast", "u_ch1", "setup", "66.8", "u_ch1/wr0_data[12]", "ch1_wr0_data[12]"
   "celestite with channel views", "func", "fast", "u_ch1", "hold", "46.2", "u_ch1/rsp_data[123]", "u_rsp_merge1.column_data[123]$_DFF_P_/D"
   "celestite with channel views", "func", "fast", "u_ch2", "setup", "66.5", "u_ch2/wr0_data[12]", "ch2_wr0_data[12]"
   "celestite with channel views", "func", "fast", "u_ch2", "hold", "26.8", "u_ch2/rsp_next[5]", "u_rsp_merge2.column_next[5]$_DFF_P_/D"
   "celestite with channel views", "func", "fast", "u_ch3", "setup", "66.4", "u_ch3/wr0_data[12]", "ch3_wr0_data[12]"
   "celestite with channel views", "func", "fast", "u_ch3", "hold", "28.9", "u_ch3/scan_out[1]", "scan_retime13/D"
   "celestite with channel views", "func", "fast", "u_ch4", "setup", "67.2", "u_ch4/wr0_data[12]", "ch4_wr0_data[12]"
   "celestite with channel views", "func", "fast", "u_ch4", "hold", "31.4", "u_ch4/rsp_data[89]", "u_rsp_merge0.column_data[89]$_DFF_P_/D"
   "celestite with channel views", "func", "fast", "u_ch5", "setup", "66.5", "u_ch5/wr0_data[12]", "ch5_wr0_data[12]"
   "celestite with channel views", "func", "fast", "u_ch5", "hold", "42.4", "u_ch5/rsp_data[75]", "u_rsp_merge1.column_data[75]$_DFF_P_/D"
   "celestite with channel views", "func", "fast", "u_ch6", "setup", "66.8", "u_ch6/wr0_data[12]", "ch6_wr0_data[12]"
   "celestite with channel views", "func", "fast", "u_ch6", "hold", "27.8", "u_ch6/rsp_data[219]", "u_rsp_merge2.column_data[219]$_DFF_P_/D"
   "celestite with channel views", "func", "fast", "u_ch7", "setup", "66.4", "u_ch7/wr0_data[12]", "ch7_wr0_data[12]"
   "celestite with channel views", "func", "fast", "u_ch7", "hold", "26.8", "u_ch7/scan_out[0]", "scan_retime28/D"
   "celestite with channel views", "func", "slow", "u_ch0", "setup", "32.5", "u_ch0/wr0_data[12]", "ch0_wr0_data[12]"
   "celestite with channel views", "func", "slow", "u_ch0", "hold", "46.0", "u_ch0/wr1_data[34]", "ch0_wr1_data[34]"
   "celestite with channel views", "func", "slow", "u_ch1", "setup", "31.5", "u_ch1/wr0_data[12]", "ch1_wr0_data[12]"
   "celestite with channel views", "func", "slow", "u_ch1", "hold", "43.0", "u_ch1/wr1_data[34]", "ch1_wr1_data[34]"
   "celestite with channel views", "func", "slow", "u_ch2", "setup", "31.0", "u_ch2/wr0_data[12]", "ch2_wr0_data[12]"
   "celestite with channel views", "func", "slow", "u_ch2", "hold", "47.0", "u_ch2/wr1_data[34]", "ch2_wr1_data[34]"
   "celestite with channel views", "func", "slow", "u_ch3", "setup", "32.8", "u_ch3/wr0_data[12]", "ch3_wr0_data[12]"
   "celestite with channel views", "func", "slow", "u_ch3", "hold", "45.8", "u_ch3/wr1_data[34]", "ch3_wr1_data[34]"
   "celestite with channel views", "func", "slow", "u_ch4", "setup", "32.9", "u_ch4/wr0_data[12]", "ch4_wr0_data[12]"
   "celestite with channel views", "func", "slow", "u_ch4", "hold", "45.5", "u_ch4/wr1_data[34]", "ch4_wr1_data[34]"
   "celestite with channel views", "func", "slow", "u_ch5", "setup", "31.3", "u_ch5/wr0_data[12]", "ch5_wr0_data[12]"
   "celestite with channel views", "func", "slow", "u_ch5", "hold", "43.3", "u_ch5/wr1_data[34]", "ch5_wr1_data[34]"
   "celestite with channel views", "func", "slow", "u_ch6", "setup", "32.3", "u_ch6/wr0_data[12]", "ch6_wr0_data[12]"
   "celestite with channel views", "func", "slow", "u_ch6", "hold", "44.0", "u_ch6/wr1_data[34]", "ch6_wr1_data[34]"
   "celestite with channel views", "func", "slow", "u_ch7", "setup", "33.0", "u_ch7/wr0_data[12]", "ch7_wr0_data[12]"
   "celestite with channel views", "func", "slow", "u_ch7", "hold", "45.8", "u_ch7/wr1_data[34]", "ch7_wr1_data[34]"
   "celestite with channel views", "shift", "fast", "u_ch0", "setup", "4504.7", "u_ch0/wr0_data[12]", "ch0_wr0_data[12]"
   "celestite with channel views", "shift", "fast", "u_ch0", "hold", "30.3", "u_ch0/cfg_rdata[15]", "u_apb_regs.chain[0][15]$_DFF_P_/D"
   "celestite with channel views", "shift", "fast", "u_ch1", "setup", "4504.6", "u_ch1/wr0_data[12]", "ch1_wr0_data[12]"
   "celestite with channel views", "shift", "fast", "u_ch1", "hold", "46.2", "u_ch1/rsp_data[123]", "u_rsp_merge1.column_data[123]$_DFF_P_/D"
   "celestite with channel views", "shift", "fast", "u_ch2", "setup", "4504.4", "u_ch2/wr0_data[12]", "ch2_wr0_data[12]"
   "celestite with channel views", "shift", "fast", "u_ch2", "hold", "26.8", "u_ch2/rsp_next[5]", "u_rsp_merge2.column_next[5]$_DFF_P_/D"
   "celestite with channel views", "shift", "fast", "u_ch3", "setup", "4504.3", "u_ch3/wr0_data[12]", "ch3_wr0_data[12]"
   "celestite with channel views", "shift", "fast", "u_ch3", "hold", "28.9", "u_ch3/scan_out[1]", "scan_retime13/D"
   "celestite with channel views", "shift", "fast", "u_ch4", "setup", "4505.0", "u_ch4/wr0_data[12]", "ch4_wr0_data[12]"
   "celestite with channel views", "shift", "fast", "u_ch4", "hold", "31.4", "u_ch4/rsp_data[89]", "u_rsp_merge0.column_data[89]$_DFF_P_/D"
   "celestite with channel views", "shift", "fast", "u_ch5", "setup", "4504.4", "u_ch5/wr0_data[12]", "ch5_wr0_data[12]"
   "celestite with channel views", "shift", "fast", "u_ch5", "hold", "42.4", "u_ch5/rsp_data[75]", "u_rsp_merge1.column_data[75]$_DFF_P_/D"
   "celestite with channel views", "shift", "fast", "u_ch6", "setup", "4504.6", "u_ch6/wr0_data[12]", "ch6_wr0_data[12]"
   "celestite with channel views", "shift", "fast", "u_ch6", "hold", "27.8", "u_ch6/rsp_data[219]", "u_rsp_merge2.column_data[219]$_DFF_P_/D"
   "celestite with channel views", "shift", "fast", "u_ch7", "setup", "4504.2", "u_ch7/wr0_data[12]", "ch7_wr0_data[12]"
   "celestite with channel views", "shift", "fast", "u_ch7", "hold", "26.8", "u_ch7/scan_out[0]", "scan_retime28/D"
   "celestite with channel views", "shift", "slow", "u_ch0", "setup", "4463.9", "u_ch0/wr0_data[12]", "ch0_wr0_data[12]"
   "celestite with channel views", "shift", "slow", "u_ch0", "hold", "83.0", "u_ch0/cfg_rdata[15]", "u_apb_regs.chain[0][15]$_DFF_P_/D"
   "celestite with channel views", "shift", "slow", "u_ch1", "setup", "4462.9", "u_ch1/wr0_data[12]", "ch1_wr0_data[12]"
   "celestite with channel views", "shift", "slow", "u_ch1", "hold", "109.1", "u_ch1/cfg_rdata[19]", "u_apb_regs.chain[1][19]$_DFF_P_/D"
   "celestite with channel views", "shift", "slow", "u_ch2", "setup", "4462.4", "u_ch2/wr0_data[12]", "ch2_wr0_data[12]"
   "celestite with channel views", "shift", "slow", "u_ch2", "hold", "86.6", "u_ch2/rsp_data[13]", "u_rsp_merge2.column_data[13]$_DFF_P_/D"
   "celestite with channel views", "shift", "slow", "u_ch3", "setup", "4464.2", "u_ch3/wr0_data[12]", "ch3_wr0_data[12]"
   "celestite with channel views", "shift", "slow", "u_ch3", "hold", "80.5", "u_ch3/rsp_data[234]", "u_rsp_merge3.column_data[234]$_DFF_P_/D"
   "celestite with channel views", "shift", "slow", "u_ch4", "setup", "4464.3", "u_ch4/wr0_data[12]", "ch4_wr0_data[12]"
   "celestite with channel views", "shift", "slow", "u_ch4", "hold", "80.4", "u_ch4/rsp_data[89]", "u_rsp_merge0.column_data[89]$_DFF_P_/D"
   "celestite with channel views", "shift", "slow", "u_ch5", "setup", "4462.7", "u_ch5/wr0_data[12]", "ch5_wr0_data[12]"
   "celestite with channel views", "shift", "slow", "u_ch5", "hold", "104.9", "u_ch5/rsp_data[75]", "u_rsp_merge1.column_data[75]$_DFF_P_/D"
   "celestite with channel views", "shift", "slow", "u_ch6", "setup", "4463.8", "u_ch6/wr0_data[12]", "ch6_wr0_data[12]"
   "celestite with channel views", "shift", "slow", "u_ch6", "hold", "84.9", "u_ch6/rsp_data[219]", "u_rsp_merge2.column_data[219]$_DFF_P_/D"
   "celestite with channel views", "shift", "slow", "u_ch7", "setup", "4464.4", "u_ch7/wr0_data[12]", "ch7_wr0_data[12]"
   "celestite with channel views", "shift", "slow", "u_ch7", "hold", "75.8", "u_ch7/rsp_data[74]", "u_rsp_merge3.column_data[74]$_DFF_P_/D"

Cell output valid against its ready
-----------------------------------

Timing paths, constrained or not, from the ready input to the valid output of the cell output port.

.. csv-table::
   :header: "level", "mode", "corner", "from", "to", "paths", "result"

   "celestite flat", "func", "fast", "tm_cell_ready", "tm_cell_valid", "0", "pass"
   "celestite flat", "func", "slow", "tm_cell_ready", "tm_cell_valid", "0", "pass"
   "celestite flat", "shift", "fast", "tm_cell_ready", "tm_cell_valid", "0", "pass"
   "celestite flat", "shift", "slow", "tm_cell_ready", "tm_cell_valid", "0", "pass"
   "celestite with channel views", "func", "fast", "tm_cell_ready", "tm_cell_valid", "0", "pass"
   "celestite with channel views", "func", "slow", "tm_cell_ready", "tm_cell_valid", "0", "pass"
   "celestite with channel views", "shift", "fast", "tm_cell_ready", "tm_cell_valid", "0", "pass"
   "celestite with channel views", "shift", "slow", "tm_cell_ready", "tm_cell_valid", "0", "pass"

Sessions
--------

* celestite flat at the fast corner: 6_final.v with FF.spef, partition signoff/channel/parasitics/FF.spef
* celestite flat at the slow corner: 6_final.v with SS.spef, partition signoff/channel/parasitics/SS.spef
* celestite with channel views at the fast corner: 6_final.v with FF.spef, partition asap7/channel/base/channel_fast.lib
* celestite with channel views at the slow corner: 6_final.v with SS.spef, partition asap7/channel/base/channel_slow.lib
* channel alone at the fast corner: 6_final.v with FF.spef
* channel alone at the slow corner: 6_final.v with SS.spef

::

   flat_timing: PASS, channel alone func fast: setup 102.8 ps (TNS 0.0), hold 10.9 ps (TNS 0.0), boundary setup 102.8 hold 10.9
   flat_timing: PASS, channel alone func slow: setup 62.9 ps (TNS 0.0), hold 34.8 ps (TNS 0.0), boundary setup 91.8 hold 39.2
   flat_timing: PASS, channel alone shift fast: setup 4843.1 ps (TNS 0.0), hold 7.0 ps (TNS 0.0), boundary setup 5725.1 hold 7.0
   flat_timing: PASS, channel alone shift slow: setup 4729.4 ps (TNS 0.0), hold 34.7 ps (TNS 0.0), boundary setup 5461.8 hold 34.7
   flat_timing: PASS, celestite flat func fast: setup 75.8 ps (TNS 0.0), hold 13.3 ps (TNS 0.0), boundary setup 75.8 hold 25.3
   flat_timing: PASS, celestite flat func slow: setup 34.7 ps (TNS 0.0), hold 34.8 ps (TNS 0.0), boundary setup 47.2 hold 58.4
   flat_timing: PASS, celestite flat shift fast: setup 4464.2 ps (TNS 0.0), hold 10.5 ps (TNS 0.0), boundary setup 4513.7 hold 25.3
   flat_timing: PASS, celestite flat shift slow: setup 3974.8 ps (TNS 0.0), hold 34.8 ps (TNS 0.0), boundary setup 4478.6 hold 75.1
   flat_timing: PASS, celestite with channel views func fast: setup 66.4 ps (TNS 0.0), hold 16.5 ps (TNS 0.0), boundary setup 66.4 hold 26.8
   flat_timing: PASS, celestite with channel views func slow: setup 18.9 ps (TNS 0.0), hold 43.0 ps (TNS 0.0), boundary setup 31.0 hold 43.0
   flat_timing: PASS, celestite with channel views shift fast: setup 4464.2 ps (TNS 0.0), hold 16.5 ps (TNS 0.0), boundary setup 4504.2 hold 26.8
   flat_timing: PASS, celestite with channel views shift slow: setup 3974.8 ps (TNS 0.0), hold 43.7 ps (TNS 0.0), boundary setup 4462.4 hold 75.8
