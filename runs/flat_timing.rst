.. made by scripts/sta_tables.tcl from the rows of scripts/flat_timing.tcl, run: partition 6_final, top 6_final

Flat timing
===========

.. csv-table::
   :header: "level", "mode", "corner", "setup WNS ps", "setup TNS ps", "hold WNS ps", "hold TNS ps", "result"

   "celestite flat", "func", "fast", "67.4", "0.0", "13.1", "0.0", "pass"
   "celestite flat", "func", "slow", "26.5", "0.0", "34.7", "0.0", "pass"
   "celestite flat", "shift", "fast", "1658.4", "0.0", "13.1", "0.0", "pass"
   "celestite flat", "shift", "slow", "1329.3", "0.0", "34.7", "0.0", "pass"
   "celestite with channel views", "func", "fast", "57.2", "0.0", "15.7", "0.0", "pass"
   "celestite with channel views", "func", "slow", "9.1", "0.0", "39.6", "0.0", "pass"
   "celestite with channel views", "shift", "fast", "1657.8", "0.0", "15.7", "0.0", "pass"
   "celestite with channel views", "shift", "slow", "1323.9", "0.0", "39.6", "0.0", "pass"
   "channel alone", "func", "fast", "92.6", "0.0", "13.1", "0.0", "pass"
   "channel alone", "func", "slow", "65.0", "0.0", "34.8", "0.0", "pass"
   "channel alone", "shift", "fast", "4836.3", "0.0", "9.4", "0.0", "pass"
   "channel alone", "shift", "slow", "4714.8", "0.0", "34.8", "0.0", "pass"

Worst paths across the partition boundary
------------------------------------------

.. csv-table::
   :header: "level", "mode", "corner", "boundary", "check", "slack ps", "startpoint", "endpoint"

   "channel alone", "func", "fast", "channel inputs", "setup", "372.2", "rd1_valid", "u_rd_lane1.entry[1][12]$_DFFE_PP_/D"
   "channel alone", "func", "fast", "channel inputs", "hold", "13.1", "req_wr_slot[3]", "u_req_in.write_slot[3]$_DFF_P_/D"
   "channel alone", "func", "fast", "channel outputs", "setup", "92.6", "u_wr_lane1.wr_data[14]$_DFF_P_/QN", "wr1_data[14]"
   "channel alone", "func", "fast", "channel outputs", "hold", "36.9", "u_rsp_out.rsp_data[231]$_DFF_P_/QN", "rsp_data[231]"
   "channel alone", "func", "slow", "channel inputs", "setup", "143.6", "rst_n", "u_rd_lane0.write_pointer[2]$_DFFE_PP_/D"
   "channel alone", "func", "slow", "channel inputs", "hold", "43.3", "req_wr_slot[3]", "u_req_in.write_slot[3]$_DFF_P_/D"
   "channel alone", "func", "slow", "channel outputs", "setup", "65.0", "u_wr_lane1.wr_data[14]$_DFF_P_/QN", "wr1_data[14]"
   "channel alone", "func", "slow", "channel outputs", "hold", "91.0", "u_rsp_out.rsp_data[231]$_DFF_P_/QN", "rsp_data[231]"
   "channel alone", "shift", "fast", "channel inputs", "setup", "5728.5", "rst_n", "u_rd_lane0.write_pointer[2]$_DFFE_PP_/D"
   "channel alone", "shift", "fast", "channel inputs", "hold", "9.4", "req_wr_slot[3]", "u_req_in.write_slot[3]$_DFF_P_/D"
   "channel alone", "shift", "fast", "channel outputs", "setup", "5832.3", "u_window.ca_bank[2]$_SDFF_PP0_/QN", "ca_bank[2]"
   "channel alone", "shift", "fast", "channel outputs", "hold", "31.4", "u_wr_lane0.wr_data[32]$_DFF_P_/QN", "wr0_data[32]"
   "channel alone", "shift", "slow", "channel inputs", "setup", "5491.3", "rst_n", "u_cfg_regs.read_q[2]$_SDFFE_PP0P_/D"
   "channel alone", "shift", "slow", "channel inputs", "hold", "40.7", "req_wr_slot[3]", "u_req_in.write_slot[3]$_DFF_P_/D"
   "channel alone", "shift", "slow", "channel outputs", "setup", "5728.3", "u_window.ca_bank[3]$_SDFF_PP0_/QN", "ca_bank[3]"
   "channel alone", "shift", "slow", "channel outputs", "hold", "60.1", "u_wr_lane0.wr_data[32]$_DFF_P_/QN", "wr0_data[32]"
   "celestite flat", "func", "fast", "u_ch0", "setup", "67.4", "u_ch0/u_wr_lane1.wr_data[14]$_DFF_P_/QN", "ch0_wr1_data[14]"
   "celestite flat", "func", "fast", "u_ch0", "hold", "27.6", "u_ch0/u_cfg_regs.read_q[9]$_SDFFE_PP0P_/QN", "u_apb_regs.chain[0][9]$_DFF_P_/D"
   "celestite flat", "func", "fast", "u_ch1", "setup", "67.9", "u_ch1/u_wr_lane1.wr_data[14]$_DFF_P_/QN", "ch1_wr1_data[14]"
   "celestite flat", "func", "fast", "u_ch1", "hold", "35.1", "u_ch1/u_rsp_out.rsp_next[10]$_DFF_P_/QN", "u_rsp_merge1.column_next[10]$_DFF_P_/D"
   "celestite flat", "func", "fast", "u_ch2", "setup", "67.5", "u_ch2/u_wr_lane1.wr_data[14]$_DFF_P_/QN", "ch2_wr1_data[14]"
   "celestite flat", "func", "fast", "u_ch2", "hold", "29.1", "u_ch2/u_cfg_regs.read_q[15]$_SDFFE_PP0P_/QN", "u_apb_regs.chain[2][15]$_DFF_P_/D"
   "celestite flat", "func", "fast", "u_ch3", "setup", "67.5", "u_ch3/u_wr_lane1.wr_data[14]$_DFF_P_/QN", "ch3_wr1_data[14]"
   "celestite flat", "func", "fast", "u_ch3", "hold", "27.8", "u_ch3/u_window.bank[0][2]$_DFFE_PP_/QN", "scan_retime13/D"
   "celestite flat", "func", "fast", "u_ch4", "setup", "67.7", "u_ch4/u_wr_lane1.wr_data[14]$_DFF_P_/QN", "ch4_wr1_data[14]"
   "celestite flat", "func", "fast", "u_ch4", "hold", "32.1", "u_ch4/u_rsp_out.rsp_data[244]$_DFF_P_/QN", "u_rsp_merge0.column_data[244]$_DFF_P_/D"
   "celestite flat", "func", "fast", "u_ch5", "setup", "68.5", "u_ch5/u_wr_lane1.wr_data[14]$_DFF_P_/QN", "ch5_wr1_data[14]"
   "celestite flat", "func", "fast", "u_ch5", "hold", "39.3", "u_ch5/u_rsp_out.rsp_data[101]$_DFF_P_/QN", "u_rsp_merge1.column_data[101]$_DFF_P_/D"
   "celestite flat", "func", "fast", "u_ch6", "setup", "67.7", "u_ch6/u_wr_lane1.wr_data[14]$_DFF_P_/QN", "ch6_wr1_data[14]"
   "celestite flat", "func", "fast", "u_ch6", "hold", "31.0", "u_ch6/u_rsp_out.rsp_next[9]$_DFF_P_/QN", "u_rsp_merge2.column_next[9]$_DFF_P_/D"
   "celestite flat", "func", "fast", "u_ch7", "setup", "67.7", "u_ch7/u_wr_lane1.wr_data[14]$_DFF_P_/QN", "ch7_wr1_data[14]"
   "celestite flat", "func", "fast", "u_ch7", "hold", "36.4", "u_ch7/u_window.bank[0][2]$_DFFE_PP_/QN", "scan_retime29/D"
   "celestite flat", "func", "slow", "u_ch0", "setup", "26.5", "u_ch0/u_wr_lane1.wr_data[14]$_DFF_P_/QN", "ch0_wr1_data[14]"
   "celestite flat", "func", "slow", "u_ch0", "hold", "74.8", "u_ch0/u_cfg_regs.read_q[9]$_SDFFE_PP0P_/QN", "u_apb_regs.chain[0][9]$_DFF_P_/D"
   "celestite flat", "func", "slow", "u_ch1", "setup", "27.8", "u_ch1/u_wr_lane1.wr_data[14]$_DFF_P_/QN", "ch1_wr1_data[14]"
   "celestite flat", "func", "slow", "u_ch1", "hold", "77.2", "u_ch1/u_wr_lane1.wr_data[32]$_DFF_P_/QN", "ch1_wr1_data[32]"
   "celestite flat", "func", "slow", "u_ch2", "setup", "28.6", "u_ch2/u_wr_lane1.wr_data[14]$_DFF_P_/QN", "ch2_wr1_data[14]"
   "celestite flat", "func", "slow", "u_ch2", "hold", "78.5", "u_ch2/u_wr_lane1.wr_data[32]$_DFF_P_/QN", "ch2_wr1_data[32]"
   "celestite flat", "func", "slow", "u_ch3", "setup", "26.5", "u_ch3/u_wr_lane1.wr_data[14]$_DFF_P_/QN", "ch3_wr1_data[14]"
   "celestite flat", "func", "slow", "u_ch3", "hold", "65.7", "u_ch3/u_window.bank[0][2]$_DFFE_PP_/QN", "scan_retime13/D"
   "celestite flat", "func", "slow", "u_ch4", "setup", "26.9", "u_ch4/u_wr_lane1.wr_data[14]$_DFF_P_/QN", "ch4_wr1_data[14]"
   "celestite flat", "func", "slow", "u_ch4", "hold", "76.5", "u_ch4/u_rsp_out.rsp_data[244]$_DFF_P_/QN", "u_rsp_merge0.column_data[244]$_DFF_P_/D"
   "celestite flat", "func", "slow", "u_ch5", "setup", "28.5", "u_ch5/u_wr_lane1.wr_data[14]$_DFF_P_/QN", "ch5_wr1_data[14]"
   "celestite flat", "func", "slow", "u_ch5", "hold", "75.8", "u_ch5/u_wr_lane1.wr_data[32]$_DFF_P_/QN", "ch5_wr1_data[32]"
   "celestite flat", "func", "slow", "u_ch6", "setup", "28.3", "u_ch6/u_wr_lane1.wr_data[14]$_DFF_P_/QN", "ch6_wr1_data[14]"
   "celestite flat", "func", "slow", "u_ch6", "hold", "73.4", "u_ch6/u_rsp_out.rsp_next[9]$_DFF_P_/QN", "u_rsp_merge2.column_next[9]$_DFF_P_/D"
   "celestite flat", "func", "slow", "u_ch7", "setup", "27.9", "u_ch7/u_wr_lane1.wr_data[14]$_DFF_P_/QN", "ch7_wr1_data[14]"
   "celestite flat", "func", "slow", "u_ch7", "hold", "76.1", "u_ch7/u_wr_lane1.wr_data[32]$_DFF_P_/QN", "ch7_wr1_data[32]"
   "celestite flat", "shift", "fast", "u_ch0", "setup", "4505.6", "u_ch0/u_wr_lane1.wr_data[14]$_DFF_P_/QN", "ch0_wr1_data[14]"
   "celestite flat", "shift", "fast", "u_ch0", "hold", "27.6", "u_ch0/u_cfg_regs.read_q[9]$_SDFFE_PP0P_/QN", "u_apb_regs.chain[0][9]$_DFF_P_/D"
   "celestite flat", "shift", "fast", "u_ch1", "setup", "4506.1", "u_ch1/u_wr_lane1.wr_data[14]$_DFF_P_/QN", "ch1_wr1_data[14]"
   "celestite flat", "shift", "fast", "u_ch1", "hold", "35.1", "u_ch1/u_rsp_out.rsp_next[10]$_DFF_P_/QN", "u_rsp_merge1.column_next[10]$_DFF_P_/D"
   "celestite flat", "shift", "fast", "u_ch2", "setup", "4505.7", "u_ch2/u_wr_lane1.wr_data[14]$_DFF_P_/QN", "ch2_wr1_data[14]"
   "celestite flat", "shift", "fast", "u_ch2", "hold", "29.1", "u_ch2/u_cfg_regs.read_q[15]$_SDFFE_PP0P_/QN", "u_apb_regs.chain[2][15]$_DFF_P_/D"
   "celestite flat", "shift", "fast", "u_ch3", "setup", "4505.7", "u_ch3/u_wr_lane1.wr_data[14]$_DFF_P_/QN", "ch3_wr1_data[14]"
   "celestite flat", "shift", "fast", "u_ch3", "hold", "27.8", "u_ch3/u_window.bank[0][2]$_DFFE_PP_/QN", "scan_retime13/D"
   "celestite flat", "shift", "fast", "u_ch4", "setup", "4506.0", "u_ch4/u_wr_lane1.wr_data[14]$_DFF_P_/QN", "ch4_wr1_data[14]"
   "celestite flat", "shift", "fast", "u_ch4", "hold", "32.1", "u_ch4/u_rsp_out.rsp_data[244]$_DFF_P_/QN", "u_rsp_merge0.column_data[244]$_DFF_P_/D"
   "celestite flat", "shift", "fast", "u_ch5", "setup", "4506.7", "u_ch5/u_wr_lane1.wr_data[14]$_DFF_P_/QN", "ch5_wr1_data[14]"
   "celestite flat", "shift", "fast", "u_ch5", "hold", "39.3", "u_ch5/u_rsp_out.rsp_data[101]$_DFF_P_/QN", "u_rsp_merge1.column_data[101]$_DFF_P_/D"
   "celestite flat", "shift", "fast", "u_ch6", "setup", "4505.9", "u_ch6/u_wr_lane1.wr_data[14]$_DFF_P_/QN", "ch6_wr1_data[14]"
   "celestite flat", "shift", "fast", "u_ch6", "hold", "31.0", "u_ch6/u_rsp_out.rsp_next[9]$_DFF_P_/QN", "u_rsp_merge2.column_next[9]$_DFF_P_/D"
   "celestite flat", "shift", "fast", "u_ch7", "setup", "4505.9", "u_ch7/u_wr_lane1.wr_data[14]$_DFF_P_/QN", "ch7_wr1_data[14]"
   "celestite flat", "shift", "fast", "u_ch7", "hold", "36.4", "u_ch7/u_window.bank[0][2]$_DFFE_PP_/QN", "scan_retime29/D"
   "celestite flat", "shift", "slow", "u_ch0", "setup", "4458.2", "u_ch0/u_wr_lane1.wr_data[14]$_DFF_P_/QN", "ch0_wr1_data[14]"
   "celestite flat", "shift", "slow", "u_ch0", "hold", "74.8", "u_ch0/u_cfg_regs.read_q[9]$_SDFFE_PP0P_/QN", "u_apb_regs.chain[0][9]$_DFF_P_/D"
   "celestite flat", "shift", "slow", "u_ch1", "setup", "4459.6", "u_ch1/u_wr_lane1.wr_data[14]$_DFF_P_/QN", "ch1_wr1_data[14]"
   "celestite flat", "shift", "slow", "u_ch1", "hold", "99.2", "u_ch1/u_rsp_out.rsp_next[10]$_DFF_P_/QN", "u_rsp_merge1.column_next[10]$_DFF_P_/D"
   "celestite flat", "shift", "slow", "u_ch2", "setup", "4460.4", "u_ch2/u_wr_lane1.wr_data[14]$_DFF_P_/QN", "ch2_wr1_data[14]"
   "celestite flat", "shift", "slow", "u_ch2", "hold", "83.7", "u_ch2/u_cfg_regs.read_q[15]$_SDFFE_PP0P_/QN", "u_apb_regs.chain[2][15]$_DFF_P_/D"
   "celestite flat", "shift", "slow", "u_ch3", "setup", "4458.3", "u_ch3/u_wr_lane1.wr_data[14]$_DFF_P_/QN", "ch3_wr1_data[14]"
   "celestite flat", "shift", "slow", "u_ch3", "hold", "65.7", "u_ch3/u_window.bank[0][2]$_DFFE_PP_/QN", "scan_retime13/D"
   "celestite flat", "shift", "slow", "u_ch4", "setup", "4458.6", "u_ch4/u_wr_lane1.wr_data[14]$_DFF_P_/QN", "ch4_wr1_data[14]"
   "celestite flat", "shift", "slow", "u_ch4", "hold", "76.5", "u_ch4/u_rsp_out.rsp_data[244]$_DFF_P_/QN", "u_rsp_merge0.column_data[244]$_DFF_P_/D"
   "celestite flat", "shift", "slow", "u_ch5", "setup", "4460.3", "u_ch5/u_wr_lane1.wr_data[14]$_DFF_P_/QN", "ch5_wr1_data[14]"
   "celestite flat", "shift", "slow", "u_ch5", "hold", "98.8", "u_ch5/u_rsp_out.rsp_data[75]$_DFF_P_/QN", "u_rsp_merge1.column_data[75]$_DFF_P_/D"
   "celestite flat", "shift", "slow", "u_ch6", "setup", "4460.0", "u_ch6/u_wr_lane1.wr_data[14]$_DFF_P_/QN", "ch6_wr1_data[14]"
   "celestite flat", "shift", "slow", "u_ch6", "hold", "73.4", "u_ch6/u_rsp_out.rsp_next[9]$_DFF_P_/QN", "u_rsp_merge2.column_next[9]$_DFF_P_/D"
   "celestite flat", "shift", "slow", "u_ch7", "setup", "4459.7", "u_ch7/u_wr_lane1.wr_data[14]$_DFF_P_/QN", "ch7_wr1_data[14]"
   "celestite flat", "shift", "slow", "u_ch7", "hold", "81.2", "u_ch7/u_window.bank[0][2]$_DFFE_PP_/QN", "scan_retime29/D"
   "celestite with channel views", "func", "fast", "u_ch0", "setup", "57.3", "u_ch0/wr1_data[14]", "ch0_wr1_data[14]"
   "celestite with channel views", "func", "fast", "u_ch0", "hold", "28.7", "u_ch0/cfg_rdata[9]", "u_apb_regs.chain[0][9]$_DFF_P_/D"
   "celestite with channel views", "func", "fast", "u_ch1", "setup", "57.4", "u_ch1/wr1_data[14]", "ch1_wr1_data[14]"
   "celestite with channel views", "func", "fast", "u_ch1", "hold", "35.8", "u_ch1/rsp_next[10]", "u_rsp_merge1.column_next[10]$_DFF_P_/D"
   "celestite with channel views", "func", "fast", "u_ch2", "setup", "57.2", "u_ch2/wr1_data[14]", "ch2_wr1_data[14]"
   "celestite with channel views", "func", "fast", "u_ch2", "hold", "30.1", "u_ch2/cfg_rdata[15]", "u_apb_regs.chain[2][15]$_DFF_P_/D"
   "celestite with channel views", "func", "fast", "u_ch3", "setup", "57.5", "u_ch3/wr1_data[14]", "ch3_wr1_data[14]"
   "celestite with channel views", "func", "fast", "u_ch3", "hold", "28.3", "u_ch3/scan_out[1]", "scan_retime13/D"
   "celestite with channel views", "func", "fast", "u_ch4", "setup", "57.7", "u_ch4/wr1_data[14]", "ch4_wr1_data[14]"
   "celestite with channel views", "func", "fast", "u_ch4", "hold", "32.5", "u_ch4/rsp_data[244]", "u_rsp_merge0.column_data[244]$_DFF_P_/D"
   "celestite with channel views", "func", "fast", "u_ch5", "setup", "57.9", "u_ch5/wr1_data[14]", "ch5_wr1_data[14]"
   "celestite with channel views", "func", "fast", "u_ch5", "hold", "40.7", "u_ch5/rsp_data[101]", "u_rsp_merge1.column_data[101]$_DFF_P_/D"
   "celestite with channel views", "func", "fast", "u_ch6", "setup", "57.3", "u_ch6/wr1_data[14]", "ch6_wr1_data[14]"
   "celestite with channel views", "func", "fast", "u_ch6", "hold", "31.6", "u_ch6/rsp_next[9]", "u_rsp_merge2.column_next[9]$_DFF_P_/D"
   "celestite with channel views", "func", "fast", "u_ch7", "setup", "57.6", "u_ch7/wr1_data[14]", "ch7_wr1_data[14]"
   "celestite with channel views", "func", "fast", "u_ch7", "hold", "37.1", "u_ch7/scan_out[1]", "scan_retime29/D"
   "celestite with channel views", "func", "slow", "u_ch0", "setup", "9.1", "u_ch0/wr1_data[14]", "ch0_wr1_data[14]"
   "celestite with channel views", "func", "slow", "u_ch0", "hold", "63.9", "u_ch0/wr1_data[32]", "ch0_wr1_data[32]"
   "celestite with channel views", "func", "slow", "u_ch1", "setup", "9.9", "u_ch1/wr1_data[14]", "ch1_wr1_data[14]"
   "celestite with channel views", "func", "slow", "u_ch1", "hold", "60.6", "u_ch1/wr1_data[32]", "ch1_wr1_data[32]"
   "celestite with channel views", "func", "slow", "u_ch2", "setup", "10.8", "u_ch2/wr1_data[14]", "ch2_wr1_data[14]"
   "celestite with channel views", "func", "slow", "u_ch2", "hold", "61.9", "u_ch2/wr1_data[32]", "ch2_wr1_data[32]"
   "celestite with channel views", "func", "slow", "u_ch3", "setup", "9.3", "u_ch3/wr1_data[14]", "ch3_wr1_data[14]"
   "celestite with channel views", "func", "slow", "u_ch3", "hold", "62.7", "u_ch3/wr1_data[32]", "ch3_wr1_data[32]"
   "celestite with channel views", "func", "slow", "u_ch4", "setup", "9.5", "u_ch4/wr1_data[14]", "ch4_wr1_data[14]"
   "celestite with channel views", "func", "slow", "u_ch4", "hold", "63.2", "u_ch4/wr1_data[32]", "ch4_wr1_data[32]"
   "celestite with channel views", "func", "slow", "u_ch5", "setup", "10.4", "u_ch5/wr1_data[14]", "ch5_wr1_data[14]"
   "celestite with channel views", "func", "slow", "u_ch5", "hold", "59.1", "u_ch5/wr1_data[32]", "ch5_wr1_data[32]"
   "celestite with channel views", "func", "slow", "u_ch6", "setup", "10.4", "u_ch6/wr1_data[14]", "ch6_wr1_data[14]"
   "celestite with channel views", "func", "slow", "u_ch6", "hold", "61.3", "u_ch6/wr1_data[32]", "ch6_wr1_data[32]"
   "celestite with channel views", "func", "slow", "u_ch7", "setup", "10.2", "u_ch7/wr1_data[14]", "ch7_wr1_data[14]"
   "celestite with channel views", "func", "slow", "u_ch7", "hold", "59.7", "u_ch7/wr1_data[32]", "ch7_wr1_data[32]"
   "celestite with channel views", "shift", "fast", "u_ch0", "setup", "4495.6", "u_ch0/wr1_data[14]", "ch0_wr1_data[14]"
   "celestite with channel views", "shift", "fast", "u_ch0", "hold", "28.7", "u_ch0/cfg_rdata[9]", "u_apb_regs.chain[0][9]$_DFF_P_/D"
   "celestite with channel views", "shift", "fast", "u_ch1", "setup", "4495.6", "u_ch1/wr1_data[14]", "ch1_wr1_data[14]"
   "celestite with channel views", "shift", "fast", "u_ch1", "hold", "35.8", "u_ch1/rsp_next[10]", "u_rsp_merge1.column_next[10]$_DFF_P_/D"
   "celestite with channel views", "shift", "fast", "u_ch2", "setup", "4495.4", "u_ch2/wr1_data[14]", "ch2_wr1_data[14]"
   "celestite with channel views", "shift", "fast", "u_ch2", "hold", "30.1", "u_ch2/cfg_rdata[15]", "u_apb_regs.chain[2][15]$_DFF_P_/D"
   "celestite with channel views", "shift", "fast", "u_ch3", "setup", "4495.7", "u_ch3/wr1_data[14]", "ch3_wr1_data[14]"
   "celestite with channel views", "shift", "fast", "u_ch3", "hold", "28.3", "u_ch3/scan_out[1]", "scan_retime13/D"
   "celestite with channel views", "shift", "fast", "u_ch4", "setup", "4495.9", "u_ch4/wr1_data[14]", "ch4_wr1_data[14]"
   "celestite with channel views", "shift", "fast", "u_ch4", "hold", "32.5", "u_ch4/rsp_data[244]", "u_rsp_merge0.column_data[244]$_DFF_P_/D"
   "celestite with channel views", "shift", "fast", "u_ch5", "setup", "4496.1", "u_ch5/wr1_data[14]", "ch5_wr1_data[14]"
   "celestite with channel views", "shift", "fast", "u_ch5", "hold", "40.7", "u_ch5/rsp_data[101]", "u_rsp_merge1.column_data[101]$_DFF_P_/D"
   "celestite with channel views", "shift", "fast", "u_ch6", "setup", "4495.5", "u_ch6/wr1_data[14]", "ch6_wr1_data[14]"
   "celestite with channel views", "shift", "fast", "u_ch6", "hold", "31.6", "u_ch6/rsp_next[9]", "u_rsp_merge2.column_next[9]$_DFF_P_/D"
   "celestite with channel views", "shift", "fast", "u_ch7", "setup", "4495.8", "u_ch7/wr1_data[14]", "ch7_wr1_data[14]"
   "celestite with channel views", "shift", "fast", "u_ch7", "hold", "37.1", "u_ch7/scan_out[1]", "scan_retime29/D"
   "celestite with channel views", "shift", "slow", "u_ch0", "setup", "4440.8", "u_ch0/wr1_data[14]", "ch0_wr1_data[14]"
   "celestite with channel views", "shift", "slow", "u_ch0", "hold", "77.6", "u_ch0/cfg_rdata[9]", "u_apb_regs.chain[0][9]$_DFF_P_/D"
   "celestite with channel views", "shift", "slow", "u_ch1", "setup", "4441.6", "u_ch1/wr1_data[14]", "ch1_wr1_data[14]"
   "celestite with channel views", "shift", "slow", "u_ch1", "hold", "101.2", "u_ch1/rsp_next[10]", "u_rsp_merge1.column_next[10]$_DFF_P_/D"
   "celestite with channel views", "shift", "slow", "u_ch2", "setup", "4442.5", "u_ch2/wr1_data[14]", "ch2_wr1_data[14]"
   "celestite with channel views", "shift", "slow", "u_ch2", "hold", "85.9", "u_ch2/cfg_rdata[15]", "u_apb_regs.chain[2][15]$_DFF_P_/D"
   "celestite with channel views", "shift", "slow", "u_ch3", "setup", "4441.0", "u_ch3/wr1_data[14]", "ch3_wr1_data[14]"
   "celestite with channel views", "shift", "slow", "u_ch3", "hold", "66.9", "u_ch3/scan_out[1]", "scan_retime13/D"
   "celestite with channel views", "shift", "slow", "u_ch4", "setup", "4441.2", "u_ch4/wr1_data[14]", "ch4_wr1_data[14]"
   "celestite with channel views", "shift", "slow", "u_ch4", "hold", "77.8", "u_ch4/rsp_data[244]", "u_rsp_merge0.column_data[244]$_DFF_P_/D"
   "celestite with channel views", "shift", "slow", "u_ch5", "setup", "4442.2", "u_ch5/wr1_data[14]", "ch5_wr1_data[14]"
   "celestite with channel views", "shift", "slow", "u_ch5", "hold", "100.7", "u_ch5/rsp_data[75]", "u_rsp_merge1.column_data[75]$_DFF_P_/D"
   "celestite with channel views", "shift", "slow", "u_ch6", "setup", "4442.1", "u_ch6/wr1_data[14]", "ch6_wr1_data[14]"
   "celestite with channel views", "shift", "slow", "u_ch6", "hold", "74.9", "u_ch6/rsp_next[9]", "u_rsp_merge2.column_next[9]$_DFF_P_/D"
   "celestite with channel views", "shift", "slow", "u_ch7", "setup", "4442.0", "u_ch7/wr1_data[14]", "ch7_wr1_data[14]"
   "celestite with channel views", "shift", "slow", "u_ch7", "hold", "82.8", "u_ch7/scan_out[1]", "scan_retime29/D"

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

   flat_timing: PASS, channel alone func fast: setup 92.6 ps (TNS 0.0), hold 13.1 ps (TNS 0.0), boundary setup 92.6 hold 13.1
   flat_timing: PASS, channel alone func slow: setup 65.0 ps (TNS 0.0), hold 34.8 ps (TNS 0.0), boundary setup 65.0 hold 43.3
   flat_timing: PASS, channel alone shift fast: setup 4836.3 ps (TNS 0.0), hold 9.4 ps (TNS 0.0), boundary setup 5728.5 hold 9.4
   flat_timing: PASS, channel alone shift slow: setup 4714.8 ps (TNS 0.0), hold 34.8 ps (TNS 0.0), boundary setup 5491.3 hold 40.7
   flat_timing: PASS, celestite flat func fast: setup 67.4 ps (TNS 0.0), hold 13.1 ps (TNS 0.0), boundary setup 67.4 hold 27.6
   flat_timing: PASS, celestite flat func slow: setup 26.5 ps (TNS 0.0), hold 34.7 ps (TNS 0.0), boundary setup 26.5 hold 65.7
   flat_timing: PASS, celestite flat shift fast: setup 1658.4 ps (TNS 0.0), hold 13.1 ps (TNS 0.0), boundary setup 4505.6 hold 27.6
   flat_timing: PASS, celestite flat shift slow: setup 1329.3 ps (TNS 0.0), hold 34.7 ps (TNS 0.0), boundary setup 4458.2 hold 65.7
   flat_timing: PASS, celestite with channel views func fast: setup 57.2 ps (TNS 0.0), hold 15.7 ps (TNS 0.0), boundary setup 57.2 hold 28.3
   flat_timing: PASS, celestite with channel views func slow: setup 9.1 ps (TNS 0.0), hold 39.6 ps (TNS 0.0), boundary setup 9.1 hold 59.1
   flat_timing: PASS, celestite with channel views shift fast: setup 1657.8 ps (TNS 0.0), hold 15.7 ps (TNS 0.0), boundary setup 4495.4 hold 28.3
   flat_timing: PASS, celestite with channel views shift slow: setup 1323.9 ps (TNS 0.0), hold 39.6 ps (TNS 0.0), boundary setup 4440.8 hold 66.9
