.. made by scripts/sta_tables.tcl from the rows of scripts/clock_report.tcl, run: partition 6_final, top 6_final

Clock insertion and threshold flavours
======================================

clk_core insertion from its port, midway between early and late arrival, at every flop
and SRAM clock pin (limits: at most 595 ps, skew at most 100 ps; sinks outside 495 to 595 ps are counted).

.. csv-table::
   :header: "level", "corner", "sinks", "min ps", "mean ps", "max ps", "skew ps", "outside", "result"

   "channel", "fast", "3829", "94.3", "98.5", "104.2", "9.9", "3829", "pass"
   "all", "fast", "3829", "94.3", "98.5", "104.2", "9.9", "3829", "pass"
   "channel", "slow", "3829", "168.1", "172.1", "177.0", "8.8", "3829", "pass"
   "all", "slow", "3829", "168.1", "172.1", "177.0", "8.8", "3829", "pass"
   "celestite", "fast", "22623", "321.9", "337.1", "351.2", "29.3", "22623", "pass"
   "u_ch0", "fast", "3829", "318.6", "322.8", "328.5", "9.9", "3829", "pass"
   "u_ch1", "fast", "3829", "332.1", "336.2", "341.9", "9.9", "3829", "pass"
   "u_ch2", "fast", "3829", "315.8", "320.0", "325.7", "9.9", "3829", "pass"
   "u_ch3", "fast", "3829", "326.8", "331.0", "336.7", "9.9", "3829", "pass"
   "u_ch4", "fast", "3829", "323.6", "327.8", "333.5", "9.9", "3829", "pass"
   "u_ch5", "fast", "3829", "340.5", "344.7", "350.4", "9.9", "3829", "pass"
   "u_ch6", "fast", "3829", "320.8", "325.0", "330.7", "9.9", "3829", "pass"
   "u_ch7", "fast", "3829", "336.7", "340.9", "346.6", "9.9", "3829", "pass"
   "all", "fast", "53255", "315.8", "333.6", "351.2", "35.4", "53255", "pass"
   "celestite", "slow", "22623", "543.2", "560.7", "589.7", "46.6", "0", "pass"
   "u_ch0", "slow", "3829", "530.7", "534.7", "539.6", "8.8", "0", "pass"
   "u_ch1", "slow", "3829", "554.3", "558.2", "563.1", "8.8", "0", "pass"
   "u_ch2", "slow", "3829", "525.8", "529.7", "534.6", "8.8", "0", "pass"
   "u_ch3", "slow", "3829", "541.8", "545.7", "550.6", "8.8", "0", "pass"
   "u_ch4", "slow", "3829", "535.8", "539.7", "544.6", "8.8", "0", "pass"
   "u_ch5", "slow", "3829", "563.0", "567.0", "571.9", "8.8", "0", "pass"
   "u_ch6", "slow", "3829", "531.4", "535.3", "540.2", "8.8", "0", "pass"
   "u_ch7", "slow", "3829", "558.4", "562.3", "567.2", "8.8", "0", "pass"
   "all", "slow", "53255", "525.8", "552.6", "589.7", "64.0", "0", "pass"

Sinks outside the window (the three earliest and latest of each level)
----------------------------------------------------------------------

.. csv-table::
   :header: "level", "corner", "clock pin", "insertion ps"

   "channel", "fast", "u_wbuf.g_entry[3].entry[225]$_DFF_P_/CLK", "94.3"
   "channel", "fast", "u_rsp_out.rsp_data[149]$_DFF_P_/CLK", "94.9"
   "channel", "fast", "u_rsp_out.rsp_data[165]$_DFF_P_/CLK", "94.9"
   "channel", "fast", "u_window.age[253]$_DFFE_PP_/CLK", "104.2"
   "channel", "fast", "u_window.ca_bank[2]$_SDFF_PP0_/CLK", "104.2"
   "channel", "fast", "u_window.age[245]$_DFFE_PP_/CLK", "104.2"
   "channel", "slow", "u_rsp_out.pop_count[0]$_SDFF_PP0_/CLK", "168.1"
   "channel", "slow", "u_window.tag[17][4]$_DFFE_PP_/CLK", "168.2"
   "channel", "slow", "u_wbuf.g_entry[3].entry[225]$_DFF_P_/CLK", "168.3"
   "channel", "slow", "u_window.slot[20][0]$_DFFE_PP_/CLK", "176.9"
   "channel", "slow", "u_window.slot[20][2]$_DFFE_PP_/CLK", "177.0"
   "channel", "slow", "u_window.slot[20][3]$_DFFE_PP_/CLK", "177.0"
   "celestite", "fast", "u_rob.resolved_pointer[0]$_DFF_P_/CLK", "321.9"
   "celestite", "fast", "u_rob.resolved_pointer[7]$_DFF_P_/CLK", "322.0"
   "celestite", "fast", "u_rob.resolved_pointer[3]$_DFF_P_/CLK", "322.0"
   "celestite", "fast", "u_req_spine.gen_hold[0].data[154]$_DFF_P_/CLK", "349.6"
   "celestite", "fast", "u_req_spine.gen_hold[0].data[136]$_DFF_P_/CLK", "349.6"
   "celestite", "fast", "u_rob.gen_channel_table[6].gen_tag[8].index[6]$_DFF_P_/CLK", "351.2"
   "u_ch0", "fast", "u_ch0/u_wbuf.g_entry[3].entry[225]$_DFF_P_/CLK", "318.6"
   "u_ch0", "fast", "u_ch0/u_rsp_out.rsp_data[149]$_DFF_P_/CLK", "319.2"
   "u_ch0", "fast", "u_ch0/u_rsp_out.rsp_data[165]$_DFF_P_/CLK", "319.2"
   "u_ch0", "fast", "u_ch0/u_window.age[253]$_DFFE_PP_/CLK", "328.4"
   "u_ch0", "fast", "u_ch0/u_window.ca_bank[2]$_SDFF_PP0_/CLK", "328.4"
   "u_ch0", "fast", "u_ch0/u_window.age[245]$_DFFE_PP_/CLK", "328.5"
   "u_ch1", "fast", "u_ch1/u_wbuf.g_entry[3].entry[225]$_DFF_P_/CLK", "332.1"
   "u_ch1", "fast", "u_ch1/u_rsp_out.rsp_data[149]$_DFF_P_/CLK", "332.7"
   "u_ch1", "fast", "u_ch1/u_rsp_out.rsp_data[165]$_DFF_P_/CLK", "332.7"
   "u_ch1", "fast", "u_ch1/u_window.age[253]$_DFFE_PP_/CLK", "341.9"
   "u_ch1", "fast", "u_ch1/u_window.ca_bank[2]$_SDFF_PP0_/CLK", "341.9"
   "u_ch1", "fast", "u_ch1/u_window.age[245]$_DFFE_PP_/CLK", "341.9"
   "u_ch2", "fast", "u_ch2/u_wbuf.g_entry[3].entry[225]$_DFF_P_/CLK", "315.8"
   "u_ch2", "fast", "u_ch2/u_rsp_out.rsp_data[149]$_DFF_P_/CLK", "316.4"
   "u_ch2", "fast", "u_ch2/u_rsp_out.rsp_data[165]$_DFF_P_/CLK", "316.4"
   "u_ch2", "fast", "u_ch2/u_window.age[253]$_DFFE_PP_/CLK", "325.6"
   "u_ch2", "fast", "u_ch2/u_window.ca_bank[2]$_SDFF_PP0_/CLK", "325.6"
   "u_ch2", "fast", "u_ch2/u_window.age[245]$_DFFE_PP_/CLK", "325.7"
   "u_ch3", "fast", "u_ch3/u_wbuf.g_entry[3].entry[225]$_DFF_P_/CLK", "326.8"
   "u_ch3", "fast", "u_ch3/u_rsp_out.rsp_data[149]$_DFF_P_/CLK", "327.4"
   "u_ch3", "fast", "u_ch3/u_rsp_out.rsp_data[165]$_DFF_P_/CLK", "327.4"
   "u_ch3", "fast", "u_ch3/u_window.age[253]$_DFFE_PP_/CLK", "336.7"
   "u_ch3", "fast", "u_ch3/u_window.ca_bank[2]$_SDFF_PP0_/CLK", "336.7"
   "u_ch3", "fast", "u_ch3/u_window.age[245]$_DFFE_PP_/CLK", "336.7"
   "u_ch4", "fast", "u_ch4/u_wbuf.g_entry[3].entry[225]$_DFF_P_/CLK", "323.6"
   "u_ch4", "fast", "u_ch4/u_rsp_out.rsp_data[149]$_DFF_P_/CLK", "324.2"
   "u_ch4", "fast", "u_ch4/u_rsp_out.rsp_data[165]$_DFF_P_/CLK", "324.2"
   "u_ch4", "fast", "u_ch4/u_window.age[253]$_DFFE_PP_/CLK", "333.5"
   "u_ch4", "fast", "u_ch4/u_window.ca_bank[2]$_SDFF_PP0_/CLK", "333.5"
   "u_ch4", "fast", "u_ch4/u_window.age[245]$_DFFE_PP_/CLK", "333.5"
   "u_ch5", "fast", "u_ch5/u_wbuf.g_entry[3].entry[225]$_DFF_P_/CLK", "340.5"
   "u_ch5", "fast", "u_ch5/u_rsp_out.rsp_data[149]$_DFF_P_/CLK", "341.1"
   "u_ch5", "fast", "u_ch5/u_rsp_out.rsp_data[165]$_DFF_P_/CLK", "341.1"
   "u_ch5", "fast", "u_ch5/u_window.age[253]$_DFFE_PP_/CLK", "350.4"
   "u_ch5", "fast", "u_ch5/u_window.ca_bank[2]$_SDFF_PP0_/CLK", "350.4"
   "u_ch5", "fast", "u_ch5/u_window.age[245]$_DFFE_PP_/CLK", "350.4"
   "u_ch6", "fast", "u_ch6/u_wbuf.g_entry[3].entry[225]$_DFF_P_/CLK", "320.8"
   "u_ch6", "fast", "u_ch6/u_rsp_out.rsp_data[149]$_DFF_P_/CLK", "321.4"
   "u_ch6", "fast", "u_ch6/u_rsp_out.rsp_data[165]$_DFF_P_/CLK", "321.4"
   "u_ch6", "fast", "u_ch6/u_window.age[253]$_DFFE_PP_/CLK", "330.7"
   "u_ch6", "fast", "u_ch6/u_window.ca_bank[2]$_SDFF_PP0_/CLK", "330.7"
   "u_ch6", "fast", "u_ch6/u_window.age[245]$_DFFE_PP_/CLK", "330.7"
   "u_ch7", "fast", "u_ch7/u_wbuf.g_entry[3].entry[225]$_DFF_P_/CLK", "336.7"
   "u_ch7", "fast", "u_ch7/u_rsp_out.rsp_data[149]$_DFF_P_/CLK", "337.3"
   "u_ch7", "fast", "u_ch7/u_rsp_out.rsp_data[165]$_DFF_P_/CLK", "337.3"
   "u_ch7", "fast", "u_ch7/u_window.age[253]$_DFFE_PP_/CLK", "346.6"
   "u_ch7", "fast", "u_ch7/u_window.ca_bank[2]$_SDFF_PP0_/CLK", "346.6"
   "u_ch7", "fast", "u_ch7/u_window.age[245]$_DFFE_PP_/CLK", "346.6"

Ports against an outside clock balanced to 595 ps at SS
---------------------------------------------------------

At FF the outside clock is the cap scaled by the ratio of the flat mean insertion at FF to that at SS.

.. csv-table::
   :header: "port group", "corner", "outside clock ps", "check", "slack ps", "startpoint", "endpoint", "result"

   "tm inputs", "fast", "359.2", "setup", "252.2", "tm_enq_data[24]", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[24]$_DFF_P_/D", "pass"
   "tm inputs", "fast", "359.2", "hold", "124.1", "tm_enq_valid", "u_queue_engine.u_tm_ingress.enq_held[1]$_SDFF_PP0_/D", "pass"
   "tm outputs", "fast", "359.2", "setup", "369.7", "u_tm_egress.output_n[209]$_DFF_P_/QN", "tm_cell_data[209]", "pass"
   "tm outputs", "fast", "359.2", "hold", "32.3", "u_tm_egress.output_n[159]$_DFF_P_/QN", "tm_cell_data[159]", "pass"
   "ca outputs", "fast", "359.2", "setup", "451.9", "u_ch2/u_window.ca_bank[0]$_SDFF_PP0_/QN", "ch2_ca_bank[0]", "pass"
   "ca outputs", "fast", "359.2", "hold", "43.3", "u_ch5/u_window.ca_addr[19]$_SDFF_PP0_/QN", "ch5_ca_addr[19]", "pass"
   "tm inputs", "slow", "595.0", "setup", "28.1", "tm_enq_data[22]", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[22]$_DFF_P_/D", "pass"
   "tm inputs", "slow", "595.0", "hold", "241.7", "tm_enq_valid", "u_queue_engine.u_tm_ingress.enq_ready$_SDFF_PP0_/D", "pass"
   "tm outputs", "slow", "595.0", "setup", "152.2", "u_tm_egress.output_n[207]$_DFF_P_/QN", "tm_cell_data[207]", "pass"
   "tm outputs", "slow", "595.0", "hold", "90.0", "u_tm_egress.output_n[159]$_DFF_P_/QN", "tm_cell_data[159]", "pass"
   "ca outputs", "slow", "595.0", "setup", "257.1", "u_ch2/u_window.ca_addr[13]$_SDFF_PP0_/QN", "ch2_ca_addr[13]", "pass"
   "ca outputs", "slow", "595.0", "hold", "99.2", "u_ch5/u_window.ca_cmd[0]$_SDFF_PP0_/QN", "ch5_ca_cmd[0]", "pass"

SLVT share of the cells with a timing model (limit 35%)
----------------------------------------------------------

.. csv-table::
   :header: "level", "cells", "SLVT", "LVT", "RVT", "SLVT %", "result"

   "all", "250455", "16623", "17747", "216085", "6.6", "pass"
   "celestite", "109527", "14247", "11747", "83533", "13.0", "pass"
   "channel", "17616", "297", "750", "16569", "1.7", "pass"
   "u_ch0", "17616", "297", "750", "16569", "1.7", "pass"
   "u_ch1", "17616", "297", "750", "16569", "1.7", "pass"
   "u_ch2", "17616", "297", "750", "16569", "1.7", "pass"
   "u_ch3", "17616", "297", "750", "16569", "1.7", "pass"
   "u_ch4", "17616", "297", "750", "16569", "1.7", "pass"
   "u_ch5", "17616", "297", "750", "16569", "1.7", "pass"
   "u_ch6", "17616", "297", "750", "16569", "1.7", "pass"
   "u_ch7", "17616", "297", "750", "16569", "1.7", "pass"

Sessions
--------

* celestite flat at the fast corner: 6_final.v with FF.spef, partition signoff/channel/parasitics/FF.spef
* celestite flat at the slow corner: 6_final.v with SS.spef, partition signoff/channel/parasitics/SS.spef
* channel alone at the fast corner: 6_final.v with FF.spef
* channel alone at the slow corner: 6_final.v with SS.spef

::

   clock_report: PASS, channel alone fast: clk_core 3829 sinks 94.3..104.2 ps (mean 98.5, skew 9.9)
   clock_report: PASS, channel alone slow: clk_core 3829 sinks 168.1..177.0 ps (mean 172.1, skew 8.8)
   clock_report: PASS, celestite flat fast: clk_core 53255 sinks 315.8..351.2 ps (mean 333.6, skew 35.4)
   clock_report: PASS, celestite flat slow: clk_core 53255 sinks 525.8..589.7 ps (mean 552.6, skew 64.0)
