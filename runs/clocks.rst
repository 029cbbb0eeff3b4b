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
   "celestite", "fast", "22623", "314.7", "330.4", "343.5", "28.8", "22623", "pass"
   "u_ch0", "fast", "3829", "311.8", "315.9", "321.6", "9.9", "3829", "pass"
   "u_ch1", "fast", "3829", "325.6", "329.8", "335.5", "9.9", "3829", "pass"
   "u_ch2", "fast", "3829", "308.2", "312.4", "318.0", "9.9", "3829", "pass"
   "u_ch3", "fast", "3829", "319.8", "324.0", "329.7", "9.9", "3829", "pass"
   "u_ch4", "fast", "3829", "316.2", "320.3", "326.0", "9.9", "3829", "pass"
   "u_ch5", "fast", "3829", "333.7", "337.8", "343.5", "9.9", "3829", "pass"
   "u_ch6", "fast", "3829", "312.9", "317.1", "322.8", "9.9", "3829", "pass"
   "u_ch7", "fast", "3829", "329.2", "333.4", "339.1", "9.9", "3829", "pass"
   "all", "fast", "53255", "308.2", "326.6", "343.5", "35.4", "53255", "pass"
   "celestite", "slow", "22623", "535.7", "553.7", "581.5", "45.7", "0", "pass"
   "u_ch0", "slow", "3829", "522.5", "526.4", "531.3", "8.8", "0", "pass"
   "u_ch1", "slow", "3829", "547.0", "550.9", "555.8", "8.8", "0", "pass"
   "u_ch2", "slow", "3829", "517.0", "521.0", "525.9", "8.8", "0", "pass"
   "u_ch3", "slow", "3829", "533.7", "537.7", "542.5", "8.8", "0", "pass"
   "u_ch4", "slow", "3829", "526.9", "530.8", "535.7", "8.8", "0", "pass"
   "u_ch5", "slow", "3829", "555.2", "559.2", "564.1", "8.8", "0", "pass"
   "u_ch6", "slow", "3829", "522.4", "526.3", "531.2", "8.8", "0", "pass"
   "u_ch7", "slow", "3829", "549.7", "553.7", "558.5", "8.8", "0", "pass"
   "all", "slow", "53255", "517.0", "544.8", "581.5", "64.4", "0", "pass"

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
   "celestite", "fast", "u_rob.resolved_pointer[0]$_DFF_P_/CLK", "314.7"
   "celestite", "fast", "u_rob.resolved_pointer[7]$_DFF_P_/CLK", "314.8"
   "celestite", "fast", "u_rob.resolved_pointer[3]$_DFF_P_/CLK", "314.8"
   "celestite", "fast", "u_rob.gen_entry[224].queue[4]$_DFF_P_/CLK", "342.0"
   "celestite", "fast", "u_rob.gen_entry[224].queue[8]$_DFF_P_/CLK", "342.0"
   "celestite", "fast", "u_rob.gen_channel_table[6].gen_tag[8].index[6]$_DFF_P_/CLK", "343.5"
   "u_ch0", "fast", "u_ch0/u_wbuf.g_entry[3].entry[225]$_DFF_P_/CLK", "311.8"
   "u_ch0", "fast", "u_ch0/u_rsp_out.rsp_data[149]$_DFF_P_/CLK", "312.3"
   "u_ch0", "fast", "u_ch0/u_rsp_out.rsp_data[165]$_DFF_P_/CLK", "312.3"
   "u_ch0", "fast", "u_ch0/u_window.age[253]$_DFFE_PP_/CLK", "321.6"
   "u_ch0", "fast", "u_ch0/u_window.ca_bank[2]$_SDFF_PP0_/CLK", "321.6"
   "u_ch0", "fast", "u_ch0/u_window.age[245]$_DFFE_PP_/CLK", "321.6"
   "u_ch1", "fast", "u_ch1/u_wbuf.g_entry[3].entry[225]$_DFF_P_/CLK", "325.6"
   "u_ch1", "fast", "u_ch1/u_rsp_out.rsp_data[149]$_DFF_P_/CLK", "326.2"
   "u_ch1", "fast", "u_ch1/u_rsp_out.rsp_data[165]$_DFF_P_/CLK", "326.2"
   "u_ch1", "fast", "u_ch1/u_window.age[253]$_DFFE_PP_/CLK", "335.5"
   "u_ch1", "fast", "u_ch1/u_window.ca_bank[2]$_SDFF_PP0_/CLK", "335.5"
   "u_ch1", "fast", "u_ch1/u_window.age[245]$_DFFE_PP_/CLK", "335.5"
   "u_ch2", "fast", "u_ch2/u_wbuf.g_entry[3].entry[225]$_DFF_P_/CLK", "308.2"
   "u_ch2", "fast", "u_ch2/u_rsp_out.rsp_data[149]$_DFF_P_/CLK", "308.8"
   "u_ch2", "fast", "u_ch2/u_rsp_out.rsp_data[165]$_DFF_P_/CLK", "308.8"
   "u_ch2", "fast", "u_ch2/u_window.age[253]$_DFFE_PP_/CLK", "318.0"
   "u_ch2", "fast", "u_ch2/u_window.ca_bank[2]$_SDFF_PP0_/CLK", "318.0"
   "u_ch2", "fast", "u_ch2/u_window.age[245]$_DFFE_PP_/CLK", "318.0"
   "u_ch3", "fast", "u_ch3/u_wbuf.g_entry[3].entry[225]$_DFF_P_/CLK", "319.8"
   "u_ch3", "fast", "u_ch3/u_rsp_out.rsp_data[149]$_DFF_P_/CLK", "320.4"
   "u_ch3", "fast", "u_ch3/u_rsp_out.rsp_data[165]$_DFF_P_/CLK", "320.4"
   "u_ch3", "fast", "u_ch3/u_window.age[253]$_DFFE_PP_/CLK", "329.7"
   "u_ch3", "fast", "u_ch3/u_window.ca_bank[2]$_SDFF_PP0_/CLK", "329.7"
   "u_ch3", "fast", "u_ch3/u_window.age[245]$_DFFE_PP_/CLK", "329.7"
   "u_ch4", "fast", "u_ch4/u_wbuf.g_entry[3].entry[225]$_DFF_P_/CLK", "316.2"
   "u_ch4", "fast", "u_ch4/u_rsp_out.rsp_data[149]$_DFF_P_/CLK", "316.8"
   "u_ch4", "fast", "u_ch4/u_rsp_out.rsp_data[165]$_DFF_P_/CLK", "316.8"
   "u_ch4", "fast", "u_ch4/u_window.age[253]$_DFFE_PP_/CLK", "326.0"
   "u_ch4", "fast", "u_ch4/u_window.ca_bank[2]$_SDFF_PP0_/CLK", "326.0"
   "u_ch4", "fast", "u_ch4/u_window.age[245]$_DFFE_PP_/CLK", "326.0"
   "u_ch5", "fast", "u_ch5/u_wbuf.g_entry[3].entry[225]$_DFF_P_/CLK", "333.7"
   "u_ch5", "fast", "u_ch5/u_rsp_out.rsp_data[149]$_DFF_P_/CLK", "334.3"
   "u_ch5", "fast", "u_ch5/u_rsp_out.rsp_data[165]$_DFF_P_/CLK", "334.3"
   "u_ch5", "fast", "u_ch5/u_window.age[253]$_DFFE_PP_/CLK", "343.5"
   "u_ch5", "fast", "u_ch5/u_window.ca_bank[2]$_SDFF_PP0_/CLK", "343.5"
   "u_ch5", "fast", "u_ch5/u_window.age[245]$_DFFE_PP_/CLK", "343.5"
   "u_ch6", "fast", "u_ch6/u_wbuf.g_entry[3].entry[225]$_DFF_P_/CLK", "312.9"
   "u_ch6", "fast", "u_ch6/u_rsp_out.rsp_data[149]$_DFF_P_/CLK", "313.5"
   "u_ch6", "fast", "u_ch6/u_rsp_out.rsp_data[165]$_DFF_P_/CLK", "313.5"
   "u_ch6", "fast", "u_ch6/u_window.age[253]$_DFFE_PP_/CLK", "322.8"
   "u_ch6", "fast", "u_ch6/u_window.ca_bank[2]$_SDFF_PP0_/CLK", "322.8"
   "u_ch6", "fast", "u_ch6/u_window.age[245]$_DFFE_PP_/CLK", "322.8"
   "u_ch7", "fast", "u_ch7/u_wbuf.g_entry[3].entry[225]$_DFF_P_/CLK", "329.2"
   "u_ch7", "fast", "u_ch7/u_rsp_out.rsp_data[149]$_DFF_P_/CLK", "329.8"
   "u_ch7", "fast", "u_ch7/u_rsp_out.rsp_data[165]$_DFF_P_/CLK", "329.8"
   "u_ch7", "fast", "u_ch7/u_window.age[253]$_DFFE_PP_/CLK", "339.0"
   "u_ch7", "fast", "u_ch7/u_window.ca_bank[2]$_SDFF_PP0_/CLK", "339.1"
   "u_ch7", "fast", "u_ch7/u_window.age[245]$_DFFE_PP_/CLK", "339.1"

Ports against an outside clock balanced to 595 ps at SS
---------------------------------------------------------

At FF the outside clock is the cap scaled by the ratio of the flat mean insertion at FF to that at SS.

.. csv-table::
   :header: "port group", "corner", "outside clock ps", "check", "slack ps", "startpoint", "endpoint", "result"

   "tm inputs", "fast", "356.7", "setup", "248.0", "tm_deq_valid", "u_queue_engine.u_tm_ingress.deq_ready$_SDFF_PP0_/D", "pass"
   "tm inputs", "fast", "356.7", "hold", "128.8", "tm_enq_valid", "u_queue_engine.u_tm_ingress.enq_held[1]$_SDFF_PP0_/D", "pass"
   "tm outputs", "fast", "356.7", "setup", "370.0", "u_tm_egress.output_n[209]$_DFF_P_/QN", "tm_cell_data[209]", "pass"
   "tm outputs", "fast", "356.7", "hold", "29.4", "u_tm_egress.output_n[159]$_DFF_P_/QN", "tm_cell_data[159]", "pass"
   "ca outputs", "fast", "356.7", "setup", "456.9", "u_ch2/u_window.ca_bank[0]$_SDFF_PP0_/QN", "ch2_ca_bank[0]", "pass"
   "ca outputs", "fast", "356.7", "hold", "39.4", "u_ch5/u_window.ca_addr[19]$_SDFF_PP0_/QN", "ch5_ca_addr[19]", "pass"
   "tm inputs", "slow", "595.0", "setup", "20.5", "tm_enq_data[22]", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[22]$_DFF_P_/D", "pass"
   "tm inputs", "slow", "595.0", "hold", "248.5", "tm_cell_ready", "u_tm_egress.skid_count[0]$_SDFF_PP0_/D", "pass"
   "tm outputs", "slow", "595.0", "setup", "149.9", "u_tm_egress.output_n[207]$_DFF_P_/QN", "tm_cell_data[207]", "pass"
   "tm outputs", "slow", "595.0", "hold", "85.2", "u_tm_egress.output_n[159]$_DFF_P_/QN", "tm_cell_data[159]", "pass"
   "ca outputs", "slow", "595.0", "setup", "265.4", "u_ch2/u_window.ca_addr[13]$_SDFF_PP0_/QN", "ch2_ca_addr[13]", "pass"
   "ca outputs", "slow", "595.0", "hold", "91.8", "u_ch5/u_window.ca_cmd[0]$_SDFF_PP0_/QN", "ch5_ca_cmd[0]", "pass"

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

* celestite flat at the fast corner: 6_final.v with 6_final.spef, partition signoff/channel/parasitics/FF.spef
* celestite flat at the slow corner: 6_final.v with 6_final.spef, partition signoff/channel/parasitics/SS.spef
* channel alone at the fast corner: 6_final.v with FF.spef
* channel alone at the slow corner: 6_final.v with SS.spef

::

   clock_report: PASS, channel alone fast: clk_core 3829 sinks 94.3..104.2 ps (mean 98.5, skew 9.9)
   clock_report: PASS, channel alone slow: clk_core 3829 sinks 168.1..177.0 ps (mean 172.1, skew 8.8)
   clock_report: PASS, celestite flat fast: clk_core 53255 sinks 308.2..343.5 ps (mean 326.6, skew 35.4)
   clock_report: PASS, celestite flat slow: clk_core 53255 sinks 517.0..581.5 ps (mean 544.8, skew 64.4)
