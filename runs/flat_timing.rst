.. made by scripts/sta_tables.tcl from the rows of scripts/flat_timing.tcl, run: partition 6_final, top 6_final

Flat timing
===========

.. csv-table::
   :header: "level", "mode", "corner", "setup WNS ps", "setup TNS ps", "hold WNS ps", "hold TNS ps", "result"

   "celestite flat", "func", "fast", "76.0", "0.0", "13.3", "0.0", "pass"
   "celestite flat", "func", "slow", "49.1", "0.0", "34.8", "0.0", "pass"
   "celestite flat", "shift", "fast", "4505.0", "0.0", "13.3", "0.0", "pass"
   "celestite flat", "shift", "slow", "4054.3", "0.0", "34.8", "0.0", "pass"
   "celestite with channel views", "func", "fast", "66.3", "0.0", "15.1", "0.0", "pass"
   "celestite with channel views", "func", "slow", "32.9", "0.0", "40.5", "0.0", "pass"
   "celestite with channel views", "shift", "fast", "4504.8", "0.0", "15.1", "0.0", "pass"
   "celestite with channel views", "shift", "slow", "4054.3", "0.0", "40.5", "0.0", "pass"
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
   "celestite flat", "func", "fast", "u_ch0", "setup", "76.0", "u_ch0/u_wr_lane0.wr_data[12]$_DFF_P_/QN", "ch0_wr0_data[12]"
   "celestite flat", "func", "fast", "u_ch0", "hold", "36.7", "u_ch0/u_rsp_out.rsp_data[60]$_DFF_P_/QN", "u_rsp_merge0.column_data[60]$_DFF_P_/D"
   "celestite flat", "func", "fast", "u_ch1", "setup", "76.0", "u_ch1/u_wr_lane0.wr_data[12]$_DFF_P_/QN", "ch1_wr0_data[12]"
   "celestite flat", "func", "fast", "u_ch1", "hold", "37.2", "u_ch1/u_cfg_regs.read_q[17]$_SDFFE_PP0P_/QN", "u_apb_regs.chain[1][17]$_DFF_P_/D"
   "celestite flat", "func", "fast", "u_ch2", "setup", "76.0", "u_ch2/u_wr_lane0.wr_data[12]$_DFF_P_/QN", "ch2_wr0_data[12]"
   "celestite flat", "func", "fast", "u_ch2", "hold", "30.3", "u_ch2/u_cfg_regs.read_q[0]$_SDFFE_PP0P_/QN", "u_apb_regs.chain[2][0]$_DFF_P_/D"
   "celestite flat", "func", "fast", "u_ch3", "setup", "76.4", "u_ch3/u_wr_lane0.wr_data[12]$_DFF_P_/QN", "ch3_wr0_data[12]"
   "celestite flat", "func", "fast", "u_ch3", "hold", "31.2", "u_ch3/u_rsp_out.rsp_data[224]$_DFF_P_/QN", "u_rsp_merge3.column_data[224]$_DFF_P_/D"
   "celestite flat", "func", "fast", "u_ch4", "setup", "76.2", "u_ch4/u_wr_lane0.wr_data[12]$_DFF_P_/QN", "ch4_wr0_data[12]"
   "celestite flat", "func", "fast", "u_ch4", "hold", "31.5", "u_ch4/u_rsp_out.rsp_data[154]$_DFF_P_/QN", "u_rsp_merge0.column_data[154]$_DFF_P_/D"
   "celestite flat", "func", "fast", "u_ch5", "setup", "76.3", "u_ch5/u_wr_lane0.wr_data[12]$_DFF_P_/QN", "ch5_wr0_data[12]"
   "celestite flat", "func", "fast", "u_ch5", "hold", "30.7", "u_ch5/u_rsp_out.rsp_data[20]$_DFF_P_/QN", "u_rsp_merge1.column_data[20]$_DFF_P_/D"
   "celestite flat", "func", "fast", "u_ch6", "setup", "76.3", "u_ch6/u_wr_lane0.wr_data[12]$_DFF_P_/QN", "ch6_wr0_data[12]"
   "celestite flat", "func", "fast", "u_ch6", "hold", "34.2", "u_ch6/u_rsp_out.rsp_data[150]$_DFF_P_/QN", "u_rsp_merge2.column_data[150]$_DFF_P_/D"
   "celestite flat", "func", "fast", "u_ch7", "setup", "76.2", "u_ch7/u_wr_lane0.wr_data[12]$_DFF_P_/QN", "ch7_wr0_data[12]"
   "celestite flat", "func", "fast", "u_ch7", "hold", "34.9", "u_ch7/u_rsp_out.rsp_data[212]$_DFF_P_/QN", "u_rsp_merge3.column_data[212]$_DFF_P_/D"
   "celestite flat", "func", "slow", "u_ch0", "setup", "49.9", "u_ch0/u_wr_lane0.wr_data[12]$_DFF_P_/QN", "ch0_wr0_data[12]"
   "celestite flat", "func", "slow", "u_ch0", "hold", "61.4", "u_ch0/u_wr_lane1.wr_data[34]$_DFF_P_/QN", "ch0_wr1_data[34]"
   "celestite flat", "func", "slow", "u_ch1", "setup", "49.1", "u_ch1/u_wr_lane0.wr_data[12]$_DFF_P_/QN", "ch1_wr0_data[12]"
   "celestite flat", "func", "slow", "u_ch1", "hold", "60.0", "u_ch1/u_wr_lane1.wr_data[34]$_DFF_P_/QN", "ch1_wr1_data[34]"
   "celestite flat", "func", "slow", "u_ch2", "setup", "50.7", "u_ch2/u_wr_lane0.wr_data[12]$_DFF_P_/QN", "ch2_wr0_data[12]"
   "celestite flat", "func", "slow", "u_ch2", "hold", "59.4", "u_ch2/u_wr_lane1.wr_data[34]$_DFF_P_/QN", "ch2_wr1_data[34]"
   "celestite flat", "func", "slow", "u_ch3", "setup", "49.6", "u_ch3/u_wr_lane0.wr_data[12]$_DFF_P_/QN", "ch3_wr0_data[12]"
   "celestite flat", "func", "slow", "u_ch3", "hold", "61.1", "u_ch3/u_wr_lane1.wr_data[34]$_DFF_P_/QN", "ch3_wr1_data[34]"
   "celestite flat", "func", "slow", "u_ch4", "setup", "50.1", "u_ch4/u_wr_lane0.wr_data[12]$_DFF_P_/QN", "ch4_wr0_data[12]"
   "celestite flat", "func", "slow", "u_ch4", "hold", "60.6", "u_ch4/u_wr_lane1.wr_data[26]$_DFF_P_/QN", "ch4_wr1_data[26]"
   "celestite flat", "func", "slow", "u_ch5", "setup", "50.7", "u_ch5/u_wr_lane0.wr_data[12]$_DFF_P_/QN", "ch5_wr0_data[12]"
   "celestite flat", "func", "slow", "u_ch5", "hold", "58.3", "u_ch5/u_wr_lane1.wr_data[34]$_DFF_P_/QN", "ch5_wr1_data[34]"
   "celestite flat", "func", "slow", "u_ch6", "setup", "51.2", "u_ch6/u_wr_lane0.wr_data[12]$_DFF_P_/QN", "ch6_wr0_data[12]"
   "celestite flat", "func", "slow", "u_ch6", "hold", "59.2", "u_ch6/u_wr_lane1.wr_data[34]$_DFF_P_/QN", "ch6_wr1_data[34]"
   "celestite flat", "func", "slow", "u_ch7", "setup", "49.5", "u_ch7/u_wr_lane0.wr_data[12]$_DFF_P_/QN", "ch7_wr0_data[12]"
   "celestite flat", "func", "slow", "u_ch7", "hold", "61.0", "u_ch7/u_wr_lane1.wr_data[34]$_DFF_P_/QN", "ch7_wr1_data[34]"
   "celestite flat", "shift", "fast", "u_ch0", "setup", "4514.5", "u_ch0/u_wr_lane0.wr_data[12]$_DFF_P_/QN", "ch0_wr0_data[12]"
   "celestite flat", "shift", "fast", "u_ch0", "hold", "36.7", "u_ch0/u_rsp_out.rsp_data[60]$_DFF_P_/QN", "u_rsp_merge0.column_data[60]$_DFF_P_/D"
   "celestite flat", "shift", "fast", "u_ch1", "setup", "4514.5", "u_ch1/u_wr_lane0.wr_data[12]$_DFF_P_/QN", "ch1_wr0_data[12]"
   "celestite flat", "shift", "fast", "u_ch1", "hold", "37.2", "u_ch1/u_cfg_regs.read_q[17]$_SDFFE_PP0P_/QN", "u_apb_regs.chain[1][17]$_DFF_P_/D"
   "celestite flat", "shift", "fast", "u_ch2", "setup", "4514.5", "u_ch2/u_wr_lane0.wr_data[12]$_DFF_P_/QN", "ch2_wr0_data[12]"
   "celestite flat", "shift", "fast", "u_ch2", "hold", "30.3", "u_ch2/u_cfg_regs.read_q[0]$_SDFFE_PP0P_/QN", "u_apb_regs.chain[2][0]$_DFF_P_/D"
   "celestite flat", "shift", "fast", "u_ch3", "setup", "4514.9", "u_ch3/u_wr_lane0.wr_data[12]$_DFF_P_/QN", "ch3_wr0_data[12]"
   "celestite flat", "shift", "fast", "u_ch3", "hold", "31.2", "u_ch3/u_rsp_out.rsp_data[224]$_DFF_P_/QN", "u_rsp_merge3.column_data[224]$_DFF_P_/D"
   "celestite flat", "shift", "fast", "u_ch4", "setup", "4514.7", "u_ch4/u_wr_lane0.wr_data[12]$_DFF_P_/QN", "ch4_wr0_data[12]"
   "celestite flat", "shift", "fast", "u_ch4", "hold", "31.5", "u_ch4/u_rsp_out.rsp_data[154]$_DFF_P_/QN", "u_rsp_merge0.column_data[154]$_DFF_P_/D"
   "celestite flat", "shift", "fast", "u_ch5", "setup", "4514.8", "u_ch5/u_wr_lane0.wr_data[12]$_DFF_P_/QN", "ch5_wr0_data[12]"
   "celestite flat", "shift", "fast", "u_ch5", "hold", "30.7", "u_ch5/u_rsp_out.rsp_data[20]$_DFF_P_/QN", "u_rsp_merge1.column_data[20]$_DFF_P_/D"
   "celestite flat", "shift", "fast", "u_ch6", "setup", "4514.8", "u_ch6/u_wr_lane0.wr_data[12]$_DFF_P_/QN", "ch6_wr0_data[12]"
   "celestite flat", "shift", "fast", "u_ch6", "hold", "34.2", "u_ch6/u_rsp_out.rsp_data[150]$_DFF_P_/QN", "u_rsp_merge2.column_data[150]$_DFF_P_/D"
   "celestite flat", "shift", "fast", "u_ch7", "setup", "4514.7", "u_ch7/u_wr_lane0.wr_data[12]$_DFF_P_/QN", "ch7_wr0_data[12]"
   "celestite flat", "shift", "fast", "u_ch7", "hold", "34.9", "u_ch7/u_rsp_out.rsp_data[212]$_DFF_P_/QN", "u_rsp_merge3.column_data[212]$_DFF_P_/D"
   "celestite flat", "shift", "slow", "u_ch0", "setup", "4482.3", "u_ch0/u_wr_lane0.wr_data[12]$_DFF_P_/QN", "ch0_wr0_data[12]"
   "celestite flat", "shift", "slow", "u_ch0", "hold", "100.2", "u_ch0/u_req_in.credit_wbuf$_SDFF_PP0_/QN", "u_req_spine.credit_wbuf_q[0]$_SDFF_PP0_/D"
   "celestite flat", "shift", "slow", "u_ch1", "setup", "4481.4", "u_ch1/u_wr_lane0.wr_data[12]$_DFF_P_/QN", "ch1_wr0_data[12]"
   "celestite flat", "shift", "slow", "u_ch1", "hold", "97.8", "u_ch1/u_req_in.credit_wbuf$_SDFF_PP0_/QN", "u_req_spine.credit_wbuf_q[1]$_SDFF_PP0_/D"
   "celestite flat", "shift", "slow", "u_ch2", "setup", "4483.1", "u_ch2/u_wr_lane0.wr_data[12]$_DFF_P_/QN", "ch2_wr0_data[12]"
   "celestite flat", "shift", "slow", "u_ch2", "hold", "85.9", "u_ch2/u_rsp_out.rsp_data[255]$_DFF_P_/QN", "u_rsp_merge2.column_data[255]$_DFF_P_/D"
   "celestite flat", "shift", "slow", "u_ch3", "setup", "4482.0", "u_ch3/u_wr_lane0.wr_data[12]$_DFF_P_/QN", "ch3_wr0_data[12]"
   "celestite flat", "shift", "slow", "u_ch3", "hold", "92.2", "u_ch3/u_rsp_out.rsp_data[211]$_DFF_P_/QN", "u_rsp_merge3.column_data[211]$_DFF_P_/D"
   "celestite flat", "shift", "slow", "u_ch4", "setup", "4482.5", "u_ch4/u_wr_lane0.wr_data[12]$_DFF_P_/QN", "ch4_wr0_data[12]"
   "celestite flat", "shift", "slow", "u_ch4", "hold", "76.9", "u_ch4/u_rsp_out.rsp_data[75]$_DFF_P_/QN", "u_rsp_merge0.column_data[75]$_DFF_P_/D"
   "celestite flat", "shift", "slow", "u_ch5", "setup", "4483.1", "u_ch5/u_wr_lane0.wr_data[12]$_DFF_P_/QN", "ch5_wr0_data[12]"
   "celestite flat", "shift", "slow", "u_ch5", "hold", "92.4", "u_ch5/u_rsp_out.rsp_data[20]$_DFF_P_/QN", "u_rsp_merge1.column_data[20]$_DFF_P_/D"
   "celestite flat", "shift", "slow", "u_ch6", "setup", "4483.6", "u_ch6/u_wr_lane0.wr_data[12]$_DFF_P_/QN", "ch6_wr0_data[12]"
   "celestite flat", "shift", "slow", "u_ch6", "hold", "83.5", "u_ch6/u_rsp_out.rsp_data[150]$_DFF_P_/QN", "u_rsp_merge2.column_data[150]$_DFF_P_/D"
   "celestite flat", "shift", "slow", "u_ch7", "setup", "4481.8", "u_ch7/u_wr_lane0.wr_data[12]$_DFF_P_/QN", "ch7_wr0_data[12]"
   "celestite flat", "shift", "slow", "u_ch7", "hold", "99.3", "u_ch7/u_rsp_out.rsp_data[212]$_DFF_P_/QN", "u_rsp_merge3.column_data[212]$_DFF_P_/D"
   "celestite with channel views", "func", "fast", "u_ch0", "setup", "66.8", "u_ch0/wr0_data[12]", "ch0_wr0_data[12]"
   "celestite with channel views", "func", "fast", "u_ch0", "hold", "37.5", "u_ch0/rsp_data[60]", "u_rsp_merge0.column_data[60]$_DFF_P_/D"
   "celestite with channel views", "func", "fast", "u_ch1", "setup", "66.4", "u_ch1/wr0_data[12]", "ch1_wr0_data[12]"
   "celestite with channel views", "func", "fast", "u_ch1", "hold", "37.6", "u_ch1/cfg_rdata[17]", "u_apb_regs.chain[1][17]$_DFF_P_/D"
   "celestite with channel views", "func", "fast", "u_ch2", "setup", "66.3", "u_ch2/wr0_data[12]", "ch2_wr0_data[12]"
   "celestite with channel views", "func", "fast", "u_ch2", "hold", "30.6", "u_ch2/cfg_rdata[0]", "u_apb_regs.chain[2][0]$_DFF_P_/D"
   "celestite with channel views", "func", "fast", "u_ch3", "setup", "66.6", "u_ch3/wr0_data[12]", "ch3_wr0_data[12]"
   "celestite with channel views", "func", "fast", "u_ch3", "hold", "31.6", "u_ch3/rsp_data[224]", "u_rsp_merge3.column_data[224]$_DFF_P_/D"
   "celestite with channel views", "func", "fast", "u_ch4", "setup", "67.0", "u_ch4/wr0_data[12]", "ch4_wr0_data[12]"
   "celestite with channel views", "func", "fast", "u_ch4", "hold", "31.7", "u_ch4/rsp_data[154]", "u_rsp_merge0.column_data[154]$_DFF_P_/D"
   "celestite with channel views", "func", "fast", "u_ch5", "setup", "66.7", "u_ch5/wr0_data[12]", "ch5_wr0_data[12]"
   "celestite with channel views", "func", "fast", "u_ch5", "hold", "31.5", "u_ch5/rsp_data[20]", "u_rsp_merge1.column_data[20]$_DFF_P_/D"
   "celestite with channel views", "func", "fast", "u_ch6", "setup", "66.8", "u_ch6/wr0_data[12]", "ch6_wr0_data[12]"
   "celestite with channel views", "func", "fast", "u_ch6", "hold", "34.4", "u_ch6/rsp_data[150]", "u_rsp_merge2.column_data[150]$_DFF_P_/D"
   "celestite with channel views", "func", "fast", "u_ch7", "setup", "66.6", "u_ch7/wr0_data[12]", "ch7_wr0_data[12]"
   "celestite with channel views", "func", "fast", "u_ch7", "hold", "35.2", "u_ch7/rsp_data[212]", "u_rsp_merge3.column_data[212]$_DFF_P_/D"
   "celestite with channel views", "func", "slow", "u_ch0", "setup", "34.2", "u_ch0/wr0_data[12]", "ch0_wr0_data[12]"
   "celestite with channel views", "func", "slow", "u_ch0", "hold", "46.4", "u_ch0/wr1_data[34]", "ch0_wr1_data[34]"
   "celestite with channel views", "func", "slow", "u_ch1", "setup", "32.9", "u_ch1/wr0_data[12]", "ch1_wr0_data[12]"
   "celestite with channel views", "func", "slow", "u_ch1", "hold", "44.6", "u_ch1/wr1_data[34]", "ch1_wr1_data[34]"
   "celestite with channel views", "func", "slow", "u_ch2", "setup", "34.5", "u_ch2/wr0_data[12]", "ch2_wr0_data[12]"
   "celestite with channel views", "func", "slow", "u_ch2", "hold", "43.8", "u_ch2/wr1_data[34]", "ch2_wr1_data[34]"
   "celestite with channel views", "func", "slow", "u_ch3", "setup", "33.3", "u_ch3/wr0_data[12]", "ch3_wr0_data[12]"
   "celestite with channel views", "func", "slow", "u_ch3", "hold", "45.6", "u_ch3/wr1_data[34]", "ch3_wr1_data[34]"
   "celestite with channel views", "func", "slow", "u_ch4", "setup", "34.4", "u_ch4/wr0_data[12]", "ch4_wr0_data[12]"
   "celestite with channel views", "func", "slow", "u_ch4", "hold", "45.6", "u_ch4/wr1_data[34]", "ch4_wr1_data[34]"
   "celestite with channel views", "func", "slow", "u_ch5", "setup", "34.6", "u_ch5/wr0_data[12]", "ch5_wr0_data[12]"
   "celestite with channel views", "func", "slow", "u_ch5", "hold", "42.9", "u_ch5/wr1_data[34]", "ch5_wr1_data[34]"
   "celestite with channel views", "func", "slow", "u_ch6", "setup", "35.2", "u_ch6/wr0_data[12]", "ch6_wr0_data[12]"
   "celestite with channel views", "func", "slow", "u_ch6", "hold", "43.9", "u_ch6/wr1_data[34]", "ch6_wr1_data[34]"
   "celestite with channel views", "func", "slow", "u_ch7", "setup", "33.3", "u_ch7/wr0_data[12]", "ch7_wr0_data[12]"
   "celestite with channel views", "func", "slow", "u_ch7", "hold", "45.6", "u_ch7/wr1_data[34]", "ch7_wr1_data[34]"
   "celestite with channel views", "shift", "fast", "u_ch0", "setup", "4505.3", "u_ch0/wr0_data[12]", "ch0_wr0_data[12]"
   "celestite with channel views", "shift", "fast", "u_ch0", "hold", "37.5", "u_ch0/rsp_data[60]", "u_rsp_merge0.column_data[60]$_DFF_P_/D"
   "celestite with channel views", "shift", "fast", "u_ch1", "setup", "4504.9", "u_ch1/wr0_data[12]", "ch1_wr0_data[12]"
   "celestite with channel views", "shift", "fast", "u_ch1", "hold", "37.6", "u_ch1/cfg_rdata[17]", "u_apb_regs.chain[1][17]$_DFF_P_/D"
   "celestite with channel views", "shift", "fast", "u_ch2", "setup", "4504.8", "u_ch2/wr0_data[12]", "ch2_wr0_data[12]"
   "celestite with channel views", "shift", "fast", "u_ch2", "hold", "30.6", "u_ch2/cfg_rdata[0]", "u_apb_regs.chain[2][0]$_DFF_P_/D"
   "celestite with channel views", "shift", "fast", "u_ch3", "setup", "4505.1", "u_ch3/wr0_data[12]", "ch3_wr0_data[12]"
   "celestite with channel views", "shift", "fast", "u_ch3", "hold", "31.6", "u_ch3/rsp_data[224]", "u_rsp_merge3.column_data[224]$_DFF_P_/D"
   "celestite with channel views", "shift", "fast", "u_ch4", "setup", "4505.5", "u_ch4/wr0_data[12]", "ch4_wr0_data[12]"
   "celestite with channel views", "shift", "fast", "u_ch4", "hold", "31.7", "u_ch4/rsp_data[154]", "u_rsp_merge0.column_data[154]$_DFF_P_/D"
   "celestite with channel views", "shift", "fast", "u_ch5", "setup", "4505.2", "u_ch5/wr0_data[12]", "ch5_wr0_data[12]"
   "celestite with channel views", "shift", "fast", "u_ch5", "hold", "31.5", "u_ch5/rsp_data[20]", "u_rsp_merge1.column_data[20]$_DFF_P_/D"
   "celestite with channel views", "shift", "fast", "u_ch6", "setup", "4505.3", "u_ch6/wr0_data[12]", "ch6_wr0_data[12]"
   "celestite with channel views", "shift", "fast", "u_ch6", "hold", "34.4", "u_ch6/rsp_data[150]", "u_rsp_merge2.column_data[150]$_DFF_P_/D"
   "celestite with channel views", "shift", "fast", "u_ch7", "setup", "4505.1", "u_ch7/wr0_data[12]", "ch7_wr0_data[12]"
   "celestite with channel views", "shift", "fast", "u_ch7", "hold", "35.2", "u_ch7/rsp_data[212]", "u_rsp_merge3.column_data[212]$_DFF_P_/D"
   "celestite with channel views", "shift", "slow", "u_ch0", "setup", "4466.6", "u_ch0/wr0_data[12]", "ch0_wr0_data[12]"
   "celestite with channel views", "shift", "slow", "u_ch0", "hold", "101.5", "u_ch0/credit_wbuf", "u_req_spine.credit_wbuf_q[0]$_SDFF_PP0_/D"
   "celestite with channel views", "shift", "slow", "u_ch1", "setup", "4465.3", "u_ch1/wr0_data[12]", "ch1_wr0_data[12]"
   "celestite with channel views", "shift", "slow", "u_ch1", "hold", "98.8", "u_ch1/credit_wbuf", "u_req_spine.credit_wbuf_q[1]$_SDFF_PP0_/D"
   "celestite with channel views", "shift", "slow", "u_ch2", "setup", "4466.9", "u_ch2/wr0_data[12]", "ch2_wr0_data[12]"
   "celestite with channel views", "shift", "slow", "u_ch2", "hold", "88.1", "u_ch2/rsp_data[255]", "u_rsp_merge2.column_data[255]$_DFF_P_/D"
   "celestite with channel views", "shift", "slow", "u_ch3", "setup", "4465.7", "u_ch3/wr0_data[12]", "ch3_wr0_data[12]"
   "celestite with channel views", "shift", "slow", "u_ch3", "hold", "94.8", "u_ch3/rsp_data[224]", "u_rsp_merge3.column_data[224]$_DFF_P_/D"
   "celestite with channel views", "shift", "slow", "u_ch4", "setup", "4466.7", "u_ch4/wr0_data[12]", "ch4_wr0_data[12]"
   "celestite with channel views", "shift", "slow", "u_ch4", "hold", "77.3", "u_ch4/rsp_data[75]", "u_rsp_merge0.column_data[75]$_DFF_P_/D"
   "celestite with channel views", "shift", "slow", "u_ch5", "setup", "4467.0", "u_ch5/wr0_data[12]", "ch5_wr0_data[12]"
   "celestite with channel views", "shift", "slow", "u_ch5", "hold", "95.0", "u_ch5/rsp_data[11]", "u_rsp_merge1.column_data[11]$_DFF_P_/D"
   "celestite with channel views", "shift", "slow", "u_ch6", "setup", "4467.6", "u_ch6/wr0_data[12]", "ch6_wr0_data[12]"
   "celestite with channel views", "shift", "slow", "u_ch6", "hold", "84.5", "u_ch6/rsp_data[150]", "u_rsp_merge2.column_data[150]$_DFF_P_/D"
   "celestite with channel views", "shift", "slow", "u_ch7", "setup", "4465.7", "u_ch7/wr0_data[12]", "ch7_wr0_data[12]"
   "celestite with channel views", "shift", "slow", "u_ch7", "hold", "100.5", "u_ch7/rsp_data[212]", "u_rsp_merge3.column_data[212]$_DFF_P_/D"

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
   flat_timing: PASS, celestite flat func fast: setup 76.0 ps (TNS 0.0), hold 13.3 ps (TNS 0.0), boundary setup 76.0 hold 30.3
   flat_timing: PASS, celestite flat func slow: setup 49.1 ps (TNS 0.0), hold 34.8 ps (TNS 0.0), boundary setup 49.1 hold 58.3
   flat_timing: PASS, celestite flat shift fast: setup 4505.0 ps (TNS 0.0), hold 13.3 ps (TNS 0.0), boundary setup 4514.5 hold 30.3
   flat_timing: PASS, celestite flat shift slow: setup 4054.3 ps (TNS 0.0), hold 34.8 ps (TNS 0.0), boundary setup 4481.4 hold 76.9
   flat_timing: PASS, celestite with channel views func fast: setup 66.3 ps (TNS 0.0), hold 15.1 ps (TNS 0.0), boundary setup 66.3 hold 30.6
   flat_timing: PASS, celestite with channel views func slow: setup 32.9 ps (TNS 0.0), hold 40.5 ps (TNS 0.0), boundary setup 32.9 hold 42.9
   flat_timing: PASS, celestite with channel views shift fast: setup 4504.8 ps (TNS 0.0), hold 15.1 ps (TNS 0.0), boundary setup 4504.8 hold 30.6
   flat_timing: PASS, celestite with channel views shift slow: setup 4054.3 ps (TNS 0.0), hold 40.5 ps (TNS 0.0), boundary setup 4465.3 hold 77.3
