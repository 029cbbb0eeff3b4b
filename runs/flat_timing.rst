.. made by scripts/sta_tables.tcl from the rows of scripts/flat_timing.tcl, run: partition 6_final, top 6_final

Flat timing
===========

.. csv-table::
   :header: "level", "mode", "corner", "setup WNS ps", "setup TNS ps", "hold WNS ps", "hold TNS ps", "result"

   "celestite flat", "func", "fast", "73.7", "0.0", "14.8", "0.0", "pass"
   "celestite flat", "func", "slow", "23.5", "0.0", "34.2", "0.0", "pass"
   "celestite flat", "shift", "fast", "4507.6", "0.0", "-2.1", "-45.4", "fail"
   "celestite flat", "shift", "slow", "4036.9", "0.0", "29.3", "0.0", "pass"
   "celestite with channel views", "func", "fast", "64.8", "0.0", "15.4", "0.0", "pass"
   "celestite with channel views", "func", "slow", "8.9", "0.0", "37.5", "0.0", "pass"
   "celestite with channel views", "shift", "fast", "4507.6", "0.0", "-7.0", "-599.4", "fail"
   "celestite with channel views", "shift", "slow", "4036.9", "0.0", "-12.6", "-650.1", "fail"
   "channel alone", "func", "fast", "100.8", "0.0", "9.1", "0.0", "pass"
   "channel alone", "func", "slow", "74.7", "0.0", "34.2", "0.0", "pass"
   "channel alone", "shift", "fast", "4838.3", "0.0", "5.0", "0.0", "pass"
   "channel alone", "shift", "slow", "4723.0", "0.0", "32.5", "0.0", "pass"

Worst paths across the partition boundary
------------------------------------------

.. csv-table::
   :header: "level", "mode", "corner", "boundary", "check", "slack ps", "startpoint", "endpoint"

   "channel alone", "func", "fast", "channel inputs", "setup", "348.4", "rd0_valid", "u_rd_lane0.entry[4][6]$_DFFE_PP_/D"
   "channel alone", "func", "fast", "channel inputs", "hold", "9.1", "req_wr_data[162]", "u_req_in.write_burst[162]$_DFF_P_/D"
   "channel alone", "func", "fast", "channel outputs", "setup", "100.8", "u_wr_lane0.wr_data[26]$_DFF_P_/QN", "wr0_data[26]"
   "channel alone", "func", "fast", "channel outputs", "hold", "34.4", "u_cfg_regs.read_q[19]$_SDFFE_PP0P_/QN", "cfg_rdata[19]"
   "channel alone", "func", "slow", "channel inputs", "setup", "117.6", "rst_n", "u_refresh.count[15]$_SDFF_PP0_/D"
   "channel alone", "func", "slow", "channel inputs", "hold", "36.1", "req_wr_data[162]", "u_req_in.write_burst[162]$_DFF_P_/D"
   "channel alone", "func", "slow", "channel outputs", "setup", "84.1", "u_wr_lane1.wr_data[14]$_DFF_P_/QN", "wr1_data[14]"
   "channel alone", "func", "slow", "channel outputs", "hold", "90.1", "u_rsp_out.rsp_next[11]$_DFF_P_/QN", "rsp_next[11]"
   "channel alone", "shift", "fast", "channel inputs", "setup", "5723.6", "rst_n", "u_refresh.count[15]$_SDFF_PP0_/D"
   "channel alone", "shift", "fast", "channel inputs", "hold", "5.0", "req_wr_data[162]", "u_req_in.write_burst[162]$_DFF_P_/D"
   "channel alone", "shift", "fast", "channel outputs", "setup", "5832.5", "u_window.ca_cmd[0]$_SDFF_PP0_/QN", "ca_cmd[0]"
   "channel alone", "shift", "fast", "channel outputs", "hold", "27.6", "u_wr_lane0.wr_data[1]$_DFF_P_/QN", "wr0_data[1]"
   "channel alone", "shift", "slow", "channel inputs", "setup", "5459.7", "rst_n", "u_refresh.count[15]$_SDFF_PP0_/D"
   "channel alone", "shift", "slow", "channel inputs", "hold", "32.5", "req_wr_data[162]", "u_req_in.write_burst[162]$_DFF_P_/D"
   "channel alone", "shift", "slow", "channel outputs", "setup", "5697.4", "u_window.ca_cmd[0]$_SDFF_PP0_/QN", "ca_cmd[0]"
   "channel alone", "shift", "slow", "channel outputs", "hold", "53.0", "u_wr_lane0.wr_data[1]$_DFF_P_/QN", "wr0_data[1]"
   "celestite flat", "func", "fast", "u_ch0", "setup", "74.2", "u_ch0/u_wr_lane0.wr_data[26]$_DFF_P_/QN", "ch0_wr0_data[26]"
   "celestite flat", "func", "fast", "u_ch0", "hold", "31.0", "u_ch0/u_rsp_out.rsp_data[236]$_DFF_P_/QN", "u_rsp_merge0.column_data[236]$_DFF_P_/D"
   "celestite flat", "func", "fast", "u_ch1", "setup", "74.5", "u_ch1/u_wr_lane0.wr_data[26]$_DFF_P_/QN", "ch1_wr0_data[26]"
   "celestite flat", "func", "fast", "u_ch1", "hold", "33.7", "u_ch1/u_rsp_out.rsp_data[251]$_DFF_P_/QN", "u_rsp_merge1.column_data[251]$_DFF_P_/D"
   "celestite flat", "func", "fast", "u_ch2", "setup", "74.2", "u_ch2/u_wr_lane0.wr_data[26]$_DFF_P_/QN", "ch2_wr0_data[26]"
   "celestite flat", "func", "fast", "u_ch2", "hold", "27.6", "u_ch2/u_rsp_out.rsp_data[245]$_DFF_P_/QN", "u_rsp_merge2.column_data[245]$_DFF_P_/D"
   "celestite flat", "func", "fast", "u_ch3", "setup", "73.7", "u_ch3/u_wr_lane0.wr_data[26]$_DFF_P_/QN", "ch3_wr0_data[26]"
   "celestite flat", "func", "fast", "u_ch3", "hold", "35.7", "u_ch3/u_rsp_out.rsp_data[89]$_DFF_P_/QN", "scan_retime14/D"
   "celestite flat", "func", "fast", "u_ch4", "setup", "74.3", "u_ch4/u_wr_lane0.wr_data[26]$_DFF_P_/QN", "ch4_wr0_data[26]"
   "celestite flat", "func", "fast", "u_ch4", "hold", "29.2", "u_ch4/u_rsp_out.rsp_data[19]$_DFF_P_/QN", "u_rsp_merge0.column_data[19]$_DFF_P_/D"
   "celestite flat", "func", "fast", "u_ch5", "setup", "74.4", "u_ch5/u_wr_lane0.wr_data[26]$_DFF_P_/QN", "ch5_wr0_data[26]"
   "celestite flat", "func", "fast", "u_ch5", "hold", "33.2", "u_ch5/u_rsp_out.rsp_next[11]$_DFF_P_/QN", "u_rsp_merge1.column_next[11]$_DFF_P_/D"
   "celestite flat", "func", "fast", "u_ch6", "setup", "74.3", "u_ch6/u_wr_lane0.wr_data[26]$_DFF_P_/QN", "ch6_wr0_data[26]"
   "celestite flat", "func", "fast", "u_ch6", "hold", "27.2", "u_ch6/u_rsp_out.rsp_data[235]$_DFF_P_/QN", "u_rsp_merge2.column_data[235]$_DFF_P_/D"
   "celestite flat", "func", "fast", "u_ch7", "setup", "73.7", "u_ch7/u_wr_lane0.wr_data[26]$_DFF_P_/QN", "ch7_wr0_data[26]"
   "celestite flat", "func", "fast", "u_ch7", "hold", "42.3", "u_ch7/u_rsp_out.rsp_data[89]$_DFF_P_/QN", "scan_retime30/D"
   "celestite flat", "func", "slow", "u_ch0", "setup", "44.3", "u_ch0/u_wr_lane1.wr_data[14]$_DFF_P_/QN", "ch0_wr1_data[14]"
   "celestite flat", "func", "slow", "u_ch0", "hold", "59.2", "u_ch0/u_wr_lane1.wr_data[32]$_DFF_P_/QN", "ch0_wr1_data[32]"
   "celestite flat", "func", "slow", "u_ch1", "setup", "46.9", "u_ch1/u_wr_lane1.wr_data[14]$_DFF_P_/QN", "ch1_wr1_data[14]"
   "celestite flat", "func", "slow", "u_ch1", "hold", "53.7", "u_ch1/u_wr_lane1.wr_data[32]$_DFF_P_/QN", "ch1_wr1_data[32]"
   "celestite flat", "func", "slow", "u_ch2", "setup", "46.6", "u_ch2/u_wr_lane1.wr_data[14]$_DFF_P_/QN", "ch2_wr1_data[14]"
   "celestite flat", "func", "slow", "u_ch2", "hold", "57.3", "u_ch2/u_wr_lane1.wr_data[32]$_DFF_P_/QN", "ch2_wr1_data[32]"
   "celestite flat", "func", "slow", "u_ch3", "setup", "48.8", "u_ch3/u_wr_lane1.wr_data[14]$_DFF_P_/QN", "ch3_wr1_data[14]"
   "celestite flat", "func", "slow", "u_ch3", "hold", "52.4", "u_ch3/u_wr_lane1.wr_data[32]$_DFF_P_/QN", "ch3_wr1_data[32]"
   "celestite flat", "func", "slow", "u_ch4", "setup", "44.6", "u_ch4/u_wr_lane1.wr_data[14]$_DFF_P_/QN", "ch4_wr1_data[14]"
   "celestite flat", "func", "slow", "u_ch4", "hold", "58.7", "u_ch4/u_wr_lane1.wr_data[32]$_DFF_P_/QN", "ch4_wr1_data[32]"
   "celestite flat", "func", "slow", "u_ch5", "setup", "46.6", "u_ch5/u_wr_lane1.wr_data[14]$_DFF_P_/QN", "ch5_wr1_data[14]"
   "celestite flat", "func", "slow", "u_ch5", "hold", "53.2", "u_ch5/u_wr_lane1.wr_data[32]$_DFF_P_/QN", "ch5_wr1_data[32]"
   "celestite flat", "func", "slow", "u_ch6", "setup", "45.8", "u_ch6/u_wr_lane1.wr_data[14]$_DFF_P_/QN", "ch6_wr1_data[14]"
   "celestite flat", "func", "slow", "u_ch6", "hold", "57.3", "u_ch6/u_wr_lane1.wr_data[32]$_DFF_P_/QN", "ch6_wr1_data[32]"
   "celestite flat", "func", "slow", "u_ch7", "setup", "48.5", "u_ch7/u_wr_lane0.wr_data[26]$_DFF_P_/QN", "ch7_wr0_data[26]"
   "celestite flat", "func", "slow", "u_ch7", "hold", "52.4", "u_ch7/u_wr_lane1.wr_data[32]$_DFF_P_/QN", "ch7_wr1_data[32]"
   "celestite flat", "shift", "fast", "u_ch0", "setup", "5500.2", "ch0_rd0_valid", "u_ch0/u_rd_lane0.entry[4][6]$_DFFE_PP_/D"
   "celestite flat", "shift", "fast", "u_ch0", "hold", "26.4", "u_ch0/u_wr_lane0.wr_data[1]$_DFF_P_/QN", "ch0_wr0_data[1]"
   "celestite flat", "shift", "fast", "u_ch1", "setup", "5500.3", "ch1_rd0_valid", "u_ch1/u_rd_lane0.entry[4][6]$_DFFE_PP_/D"
   "celestite flat", "shift", "fast", "u_ch1", "hold", "33.7", "u_ch1/u_rsp_out.rsp_data[251]$_DFF_P_/QN", "u_rsp_merge1.column_data[251]$_DFF_P_/D"
   "celestite flat", "shift", "fast", "u_ch2", "setup", "5500.4", "ch2_rd0_valid", "u_ch2/u_rd_lane0.entry[4][6]$_DFFE_PP_/D"
   "celestite flat", "shift", "fast", "u_ch2", "hold", "27.6", "u_ch2/u_rsp_out.rsp_data[245]$_DFF_P_/QN", "u_rsp_merge2.column_data[245]$_DFF_P_/D"
   "celestite flat", "shift", "fast", "u_ch3", "setup", "5495.1", "ch3_rd0_valid", "u_ch3/u_rd_lane0.entry[4][6]$_DFFE_PP_/D"
   "celestite flat", "shift", "fast", "u_ch3", "hold", "35.7", "u_ch3/u_rsp_out.rsp_data[89]$_DFF_P_/QN", "scan_retime14/D"
   "celestite flat", "shift", "fast", "u_ch4", "setup", "5495.0", "ch4_rd0_valid", "u_ch4/u_rd_lane0.entry[4][6]$_DFFE_PP_/D"
   "celestite flat", "shift", "fast", "u_ch4", "hold", "29.2", "u_ch4/u_rsp_out.rsp_data[19]$_DFF_P_/QN", "u_rsp_merge0.column_data[19]$_DFF_P_/D"
   "celestite flat", "shift", "fast", "u_ch5", "setup", "5494.8", "ch5_rd0_valid", "u_ch5/u_rd_lane0.entry[4][6]$_DFFE_PP_/D"
   "celestite flat", "shift", "fast", "u_ch5", "hold", "33.2", "u_ch5/u_rsp_out.rsp_next[11]$_DFF_P_/QN", "u_rsp_merge1.column_next[11]$_DFF_P_/D"
   "celestite flat", "shift", "fast", "u_ch6", "setup", "5495.0", "ch6_rd0_valid", "u_ch6/u_rd_lane0.entry[4][6]$_DFFE_PP_/D"
   "celestite flat", "shift", "fast", "u_ch6", "hold", "27.2", "u_ch6/u_rsp_out.rsp_data[235]$_DFF_P_/QN", "u_rsp_merge2.column_data[235]$_DFF_P_/D"
   "celestite flat", "shift", "fast", "u_ch7", "setup", "5495.2", "ch7_rd0_valid", "u_ch7/u_rd_lane0.entry[4][6]$_DFFE_PP_/D"
   "celestite flat", "shift", "fast", "u_ch7", "hold", "42.3", "u_ch7/u_rsp_out.rsp_data[89]$_DFF_P_/QN", "scan_retime30/D"
   "celestite flat", "shift", "slow", "u_ch0", "setup", "5125.3", "ch0_rd1_valid", "u_ch0/u_rd_lane1.entry[4][29]$_DFFE_PP_/D"
   "celestite flat", "shift", "slow", "u_ch0", "hold", "48.4", "u_ch0/u_wr_lane1.wr_data[32]$_DFF_P_/QN", "ch0_wr1_data[32]"
   "celestite flat", "shift", "slow", "u_ch1", "setup", "5125.2", "ch1_rd1_valid", "u_ch1/u_rd_lane1.entry[4][29]$_DFFE_PP_/D"
   "celestite flat", "shift", "slow", "u_ch1", "hold", "79.5", "u_ch1/u_wr_lane1.wr_data[32]$_DFF_P_/QN", "ch1_wr1_data[32]"
   "celestite flat", "shift", "slow", "u_ch2", "setup", "5125.4", "ch2_rd1_valid", "u_ch2/u_rd_lane1.entry[4][29]$_DFFE_PP_/D"
   "celestite flat", "shift", "slow", "u_ch2", "hold", "56.4", "u_ch2/u_wr_lane1.wr_data[32]$_DFF_P_/QN", "ch2_wr1_data[32]"
   "celestite flat", "shift", "slow", "u_ch3", "setup", "5116.7", "ch3_rd0_valid", "u_ch3/u_rd_lane0.entry[4][6]$_DFFE_PP_/D"
   "celestite flat", "shift", "slow", "u_ch3", "hold", "95.5", "u_ch3/u_wr_lane1.wr_data[32]$_DFF_P_/QN", "ch3_wr1_data[32]"
   "celestite flat", "shift", "slow", "u_ch4", "setup", "5116.4", "ch4_rd0_valid", "u_ch4/u_rd_lane0.entry[4][6]$_DFFE_PP_/D"
   "celestite flat", "shift", "slow", "u_ch4", "hold", "51.4", "u_ch4/u_wr_lane1.wr_data[32]$_DFF_P_/QN", "ch4_wr1_data[32]"
   "celestite flat", "shift", "slow", "u_ch5", "setup", "5116.1", "ch5_rd0_valid", "u_ch5/u_rd_lane0.entry[4][6]$_DFFE_PP_/D"
   "celestite flat", "shift", "slow", "u_ch5", "hold", "85.3", "u_ch5/u_wr_lane1.wr_data[32]$_DFF_P_/QN", "ch5_wr1_data[32]"
   "celestite flat", "shift", "slow", "u_ch6", "setup", "5116.4", "ch6_rd0_valid", "u_ch6/u_rd_lane0.entry[4][6]$_DFFE_PP_/D"
   "celestite flat", "shift", "slow", "u_ch6", "hold", "51.6", "u_ch6/u_wr_lane1.wr_data[32]$_DFF_P_/QN", "ch6_wr1_data[32]"
   "celestite flat", "shift", "slow", "u_ch7", "setup", "5116.8", "ch7_rd0_valid", "u_ch7/u_rd_lane0.entry[4][6]$_DFFE_PP_/D"
   "celestite flat", "shift", "slow", "u_ch7", "hold", "99.7", "u_ch7/u_wr_lane1.wr_data[32]$_DFF_P_/QN", "ch7_wr1_data[32]"
   "celestite with channel views", "func", "fast", "u_ch0", "setup", "65.3", "u_ch0/wr0_data[26]", "ch0_wr0_data[26]"
   "celestite with channel views", "func", "fast", "u_ch0", "hold", "31.7", "u_ch0/ca_cmd[1]", "ch0_ca_cmd[1]"
   "celestite with channel views", "func", "fast", "u_ch1", "setup", "65.2", "u_ch1/wr0_data[26]", "ch1_wr0_data[26]"
   "celestite with channel views", "func", "fast", "u_ch1", "hold", "34.1", "u_ch1/rsp_data[251]", "u_rsp_merge1.column_data[251]$_DFF_P_/D"
   "celestite with channel views", "func", "fast", "u_ch2", "setup", "64.9", "u_ch2/wr0_data[26]", "ch2_wr0_data[26]"
   "celestite with channel views", "func", "fast", "u_ch2", "hold", "28.0", "u_ch2/rsp_data[251]", "u_rsp_merge2.column_data[251]$_DFF_P_/D"
   "celestite with channel views", "func", "fast", "u_ch3", "setup", "64.8", "u_ch3/wr0_data[26]", "ch3_wr0_data[26]"
   "celestite with channel views", "func", "fast", "u_ch3", "hold", "36.4", "u_ch3/scan_out[2]", "scan_retime14/D"
   "celestite with channel views", "func", "fast", "u_ch4", "setup", "65.4", "u_ch4/wr0_data[26]", "ch4_wr0_data[26]"
   "celestite with channel views", "func", "fast", "u_ch4", "hold", "30.0", "u_ch4/rsp_data[6]", "u_rsp_merge0.column_data[6]$_DFF_P_/D"
   "celestite with channel views", "func", "fast", "u_ch5", "setup", "65.2", "u_ch5/wr0_data[26]", "ch5_wr0_data[26]"
   "celestite with channel views", "func", "fast", "u_ch5", "hold", "33.6", "u_ch5/rsp_next[11]", "u_rsp_merge1.column_next[11]$_DFF_P_/D"
   "celestite with channel views", "func", "fast", "u_ch6", "setup", "65.0", "u_ch6/wr0_data[26]", "ch6_wr0_data[26]"
   "celestite with channel views", "func", "fast", "u_ch6", "hold", "27.9", "u_ch6/rsp_data[235]", "u_rsp_merge2.column_data[235]$_DFF_P_/D"
   "celestite with channel views", "func", "fast", "u_ch7", "setup", "64.8", "u_ch7/wr0_data[26]", "ch7_wr0_data[26]"
   "celestite with channel views", "func", "fast", "u_ch7", "hold", "42.9", "u_ch7/scan_out[2]", "scan_retime30/D"
   "celestite with channel views", "func", "slow", "u_ch0", "setup", "28.6", "u_ch0/wr1_data[14]", "ch0_wr1_data[14]"
   "celestite with channel views", "func", "slow", "u_ch0", "hold", "45.6", "u_ch0/wr1_data[32]", "ch0_wr1_data[32]"
   "celestite with channel views", "func", "slow", "u_ch1", "setup", "30.8", "u_ch1/wr1_data[14]", "ch1_wr1_data[14]"
   "celestite with channel views", "func", "slow", "u_ch1", "hold", "39.5", "u_ch1/wr1_data[32]", "ch1_wr1_data[32]"
   "celestite with channel views", "func", "slow", "u_ch2", "setup", "30.4", "u_ch2/wr1_data[14]", "ch2_wr1_data[14]"
   "celestite with channel views", "func", "slow", "u_ch2", "hold", "43.1", "u_ch2/wr1_data[32]", "ch2_wr1_data[32]"
   "celestite with channel views", "func", "slow", "u_ch3", "setup", "33.0", "u_ch3/wr1_data[14]", "ch3_wr1_data[14]"
   "celestite with channel views", "func", "slow", "u_ch3", "hold", "38.7", "u_ch3/wr1_data[32]", "ch3_wr1_data[32]"
   "celestite with channel views", "func", "slow", "u_ch4", "setup", "28.8", "u_ch4/wr1_data[14]", "ch4_wr1_data[14]"
   "celestite with channel views", "func", "slow", "u_ch4", "hold", "45.0", "u_ch4/wr1_data[32]", "ch4_wr1_data[32]"
   "celestite with channel views", "func", "slow", "u_ch5", "setup", "30.4", "u_ch5/wr1_data[14]", "ch5_wr1_data[14]"
   "celestite with channel views", "func", "slow", "u_ch5", "hold", "38.9", "u_ch5/wr1_data[32]", "ch5_wr1_data[32]"
   "celestite with channel views", "func", "slow", "u_ch6", "setup", "29.7", "u_ch6/wr1_data[14]", "ch6_wr1_data[14]"
   "celestite with channel views", "func", "slow", "u_ch6", "hold", "43.2", "u_ch6/wr1_data[32]", "ch6_wr1_data[32]"
   "celestite with channel views", "func", "slow", "u_ch7", "setup", "32.7", "u_ch7/wr1_data[14]", "ch7_wr1_data[14]"
   "celestite with channel views", "func", "slow", "u_ch7", "hold", "38.7", "u_ch7/wr1_data[32]", "ch7_wr1_data[32]"
   "celestite with channel views", "shift", "fast", "u_ch0", "setup", "5467.0", "ch0_rd0_valid", "u_ch0/rd0_valid"
   "celestite with channel views", "shift", "fast", "u_ch0", "hold", "0.8", "u_ch0/wr1_data[32]", "ch0_wr1_data[32]"
   "celestite with channel views", "shift", "fast", "u_ch1", "setup", "5467.1", "ch1_rd0_valid", "u_ch1/rd0_valid"
   "celestite with channel views", "shift", "fast", "u_ch1", "hold", "24.0", "u_ch1/wr1_data[32]", "ch1_wr1_data[32]"
   "celestite with channel views", "shift", "fast", "u_ch2", "setup", "5467.2", "ch2_rd0_valid", "u_ch2/rd0_valid"
   "celestite with channel views", "shift", "fast", "u_ch2", "hold", "-7.0", "u_ch2/wr1_data[32]", "ch2_wr1_data[32]"
   "celestite with channel views", "shift", "fast", "u_ch3", "setup", "5461.5", "ch3_rd0_valid", "u_ch3/rd0_valid"
   "celestite with channel views", "shift", "fast", "u_ch3", "hold", "21.1", "u_ch3/wr1_data[32]", "ch3_wr1_data[32]"
   "celestite with channel views", "shift", "fast", "u_ch4", "setup", "5461.4", "ch4_rd0_valid", "u_ch4/rd0_valid"
   "celestite with channel views", "shift", "fast", "u_ch4", "hold", "3.7", "u_ch4/wr1_data[32]", "ch4_wr1_data[32]"
   "celestite with channel views", "shift", "fast", "u_ch5", "setup", "5461.3", "ch5_rd0_valid", "u_ch5/rd0_valid"
   "celestite with channel views", "shift", "fast", "u_ch5", "hold", "26.9", "u_ch5/wr1_data[32]", "ch5_wr1_data[32]"
   "celestite with channel views", "shift", "fast", "u_ch6", "setup", "5461.4", "ch6_rd0_valid", "u_ch6/rd0_valid"
   "celestite with channel views", "shift", "fast", "u_ch6", "hold", "-4.9", "u_ch6/wr1_data[32]", "ch6_wr1_data[32]"
   "celestite with channel views", "shift", "fast", "u_ch7", "setup", "5461.6", "ch7_rd0_valid", "u_ch7/rd0_valid"
   "celestite with channel views", "shift", "fast", "u_ch7", "hold", "23.8", "u_ch7/wr1_data[32]", "ch7_wr1_data[32]"
   "celestite with channel views", "shift", "slow", "u_ch0", "setup", "5071.2", "ch0_rd1_valid", "u_ch0/rd1_valid"
   "celestite with channel views", "shift", "slow", "u_ch0", "hold", "10.4", "u_ch0/wr1_data[32]", "ch0_wr1_data[32]"
   "celestite with channel views", "shift", "slow", "u_ch1", "setup", "5071.0", "ch1_rd1_valid", "u_ch1/rd1_valid"
   "celestite with channel views", "shift", "slow", "u_ch1", "hold", "36.2", "u_ch1/wr1_data[32]", "ch1_wr1_data[32]"
   "celestite with channel views", "shift", "slow", "u_ch2", "setup", "5071.2", "ch2_rd1_valid", "u_ch2/rd1_valid"
   "celestite with channel views", "shift", "slow", "u_ch2", "hold", "-12.6", "u_ch2/wr1_data[32]", "ch2_wr1_data[32]"
   "celestite with channel views", "shift", "slow", "u_ch3", "setup", "5059.8", "ch3_rd0_valid", "u_ch3/rd0_valid"
   "celestite with channel views", "shift", "slow", "u_ch3", "hold", "39.8", "u_ch3/wr1_data[32]", "ch3_wr1_data[32]"
   "celestite with channel views", "shift", "slow", "u_ch4", "setup", "5059.5", "ch4_rd0_valid", "u_ch4/rd0_valid"
   "celestite with channel views", "shift", "slow", "u_ch4", "hold", "13.5", "u_ch4/wr1_data[32]", "ch4_wr1_data[32]"
   "celestite with channel views", "shift", "slow", "u_ch5", "setup", "5059.2", "ch5_rd0_valid", "u_ch5/rd0_valid"
   "celestite with channel views", "shift", "slow", "u_ch5", "hold", "42.1", "u_ch5/wr1_data[32]", "ch5_wr1_data[32]"
   "celestite with channel views", "shift", "slow", "u_ch6", "setup", "5059.5", "ch6_rd0_valid", "u_ch6/rd0_valid"
   "celestite with channel views", "shift", "slow", "u_ch6", "hold", "-8.5", "u_ch6/wr1_data[32]", "ch6_wr1_data[32]"
   "celestite with channel views", "shift", "slow", "u_ch7", "setup", "5059.9", "ch7_rd0_valid", "u_ch7/rd0_valid"
   "celestite with channel views", "shift", "slow", "u_ch7", "hold", "44.0", "u_ch7/wr1_data[32]", "ch7_wr1_data[32]"

Sessions
--------

* celestite flat at the fast corner: 6_final.v with 6_final.spef, partition signoff/channel.full/parasitics/FF.spef
* celestite flat at the slow corner: 6_final.v with 6_final.spef, partition signoff/channel.full/parasitics/SS.spef
* celestite with channel views at the fast corner: 6_final.v with 6_final.spef, partition asap7/channel/base/channel_fast.lib
* celestite with channel views at the slow corner: 6_final.v with 6_final.spef, partition asap7/channel/base/channel_slow.lib
* channel alone at the fast corner: 6_final.v with FF.spef
* channel alone at the slow corner: 6_final.v with SS.spef

::

   flat_timing: PASS, channel alone func fast: setup 100.8 ps (TNS 0.0), hold 9.1 ps (TNS 0.0), boundary setup 100.8 hold 9.1
   flat_timing: PASS, channel alone func slow: setup 74.7 ps (TNS 0.0), hold 34.2 ps (TNS 0.0), boundary setup 84.1 hold 36.1
   flat_timing: PASS, channel alone shift fast: setup 4838.3 ps (TNS 0.0), hold 5.0 ps (TNS 0.0), boundary setup 5723.6 hold 5.0
   flat_timing: PASS, channel alone shift slow: setup 4723.0 ps (TNS 0.0), hold 32.5 ps (TNS 0.0), boundary setup 5459.7 hold 32.5
   flat_timing: PASS, celestite flat func fast: setup 73.7 ps (TNS 0.0), hold 14.8 ps (TNS 0.0), boundary setup 73.7 hold 27.2
   flat_timing: PASS, celestite flat func slow: setup 23.5 ps (TNS 0.0), hold 34.2 ps (TNS 0.0), boundary setup 44.3 hold 52.4
   flat_timing: FAIL, celestite flat shift fast: setup 4507.6 ps (TNS 0.0), hold -2.1 ps (TNS -45.4), boundary setup 5494.8 hold 26.4
   flat_timing: PASS, celestite flat shift slow: setup 4036.9 ps (TNS 0.0), hold 29.3 ps (TNS 0.0), boundary setup 5116.1 hold 48.4
   flat_timing: PASS, celestite with channel views func fast: setup 64.8 ps (TNS 0.0), hold 15.4 ps (TNS 0.0), boundary setup 64.8 hold 27.9
   flat_timing: PASS, celestite with channel views func slow: setup 8.9 ps (TNS 0.0), hold 37.5 ps (TNS 0.0), boundary setup 28.6 hold 38.7
   flat_timing: FAIL, celestite with channel views shift fast: setup 4507.6 ps (TNS 0.0), hold -7.0 ps (TNS -599.4), boundary setup 5461.3 hold -7.0
   flat_timing: FAIL, celestite with channel views shift slow: setup 4036.9 ps (TNS 0.0), hold -12.6 ps (TNS -650.1), boundary setup 5059.2 hold -12.6
