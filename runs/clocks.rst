.. made by scripts/sta_tables.tcl from the rows of scripts/clock_report.tcl, run: partition 6_final, top 6_final

Clock insertion and threshold flavours
======================================

clk_core insertion from its port, midway between early and late arrival, at every flop
and SRAM clock pin (limits: at most 595 ps, skew at most 100 ps; sinks outside 495 to 595 ps are counted).

.. csv-table::
   :header: "level", "corner", "sinks", "min ps", "mean ps", "max ps", "skew ps", "outside", "result"

   "channel", "fast", "3814", "87.9", "92.9", "99.9", "12.0", "3814", "pass"
   "all", "fast", "3814", "87.9", "92.9", "99.9", "12.0", "3814", "pass"
   "channel", "slow", "3814", "157.4", "163.5", "170.0", "12.6", "3814", "pass"
   "all", "slow", "3814", "157.4", "163.5", "170.0", "12.6", "3814", "pass"
   "celestite", "fast", "22594", "319.9", "333.8", "348.2", "28.3", "22594", "pass"
   "u_ch0", "fast", "3814", "312.0", "317.1", "324.0", "12.0", "3814", "pass"
   "u_ch1", "fast", "3814", "336.3", "341.4", "348.3", "12.0", "3814", "pass"
   "u_ch2", "fast", "3814", "305.5", "310.6", "317.5", "12.0", "3814", "pass"
   "u_ch3", "fast", "3814", "302.8", "307.9", "314.8", "12.0", "3814", "pass"
   "u_ch4", "fast", "3814", "316.9", "321.9", "328.9", "12.0", "3814", "pass"
   "u_ch5", "fast", "3814", "333.6", "338.6", "345.6", "12.0", "3814", "pass"
   "u_ch6", "fast", "3814", "320.5", "325.5", "332.5", "12.0", "3814", "pass"
   "u_ch7", "fast", "3814", "301.9", "306.9", "313.9", "12.0", "3814", "pass"
   "all", "fast", "53106", "301.9", "326.6", "348.3", "46.4", "53106", "pass"
   "celestite", "slow", "22594", "538.0", "555.9", "580.3", "42.3", "0", "pass"
   "u_ch0", "slow", "3814", "521.8", "527.9", "534.4", "12.6", "0", "pass"
   "u_ch1", "slow", "3814", "559.2", "565.3", "571.8", "12.6", "0", "pass"
   "u_ch2", "slow", "3814", "508.6", "514.7", "521.2", "12.6", "0", "pass"
   "u_ch3", "slow", "3814", "499.9", "506.0", "512.5", "12.6", "0", "pass"
   "u_ch4", "slow", "3814", "526.8", "532.9", "539.4", "12.6", "0", "pass"
   "u_ch5", "slow", "3814", "556.5", "562.6", "569.1", "12.6", "0", "pass"
   "u_ch6", "slow", "3814", "527.7", "533.7", "540.3", "12.6", "0", "pass"
   "u_ch7", "slow", "3814", "497.8", "503.9", "510.4", "12.6", "0", "pass"
   "all", "slow", "53106", "497.8", "541.5", "580.3", "82.5", "0", "pass"

Sinks outside the window (the three earliest and latest of each level)
----------------------------------------------------------------------

.. csv-table::
   :header: "level", "corner", "clock pin", "insertion ps"

   "channel", "fast", "u_window.is_write[15]$_DFFE_PP_/CLK", "87.9"
   "channel", "fast", "u_window.bank[15][1]$_DFFE_PP_/CLK", "88.0"
   "channel", "fast", "u_window.bank[15][3]$_DFFE_PP_/CLK", "88.1"
   "channel", "fast", "u_ecc_enc.g_sum[9].g_group[3].g_used.sum_q$_DFF_P_/CLK", "99.9"
   "channel", "fast", "u_write_sequencer.beat[1]$_SDFFE_PP0P_/CLK", "99.9"
   "channel", "fast", "u_write_sequencer.beat[0]$_SDFFE_PP0P_/CLK", "99.9"
   "channel", "slow", "u_window.is_write[15]$_DFFE_PP_/CLK", "157.4"
   "channel", "slow", "u_rsp_out.beat_data[60]$_DFFE_PP_/CLK", "157.5"
   "channel", "slow", "u_window.bank[15][1]$_DFFE_PP_/CLK", "157.5"
   "channel", "slow", "u_rsp_out.tag_entry[3][0]$_DFFE_PP_/CLK", "169.9"
   "channel", "slow", "u_rsp_out.tag_entry[3][2]$_DFFE_PP_/CLK", "170.0"
   "channel", "slow", "u_rsp_out.tag_entry[3][1]$_DFFE_PP_/CLK", "170.0"
   "celestite", "fast", "u_rob.gen_channel_table[7].gen_tag[1].index[2]$_DFF_P_/CLK", "319.9"
   "celestite", "fast", "u_rob.gen_channel_table[7].gen_tag[1].index[3]$_DFF_P_/CLK", "319.9"
   "celestite", "fast", "u_rob.gen_channel_table[3].gen_tag[8].pointer[0]$_DFF_P_/CLK", "320.0"
   "celestite", "fast", "u_req_spine.bus_write_n[15]$_DFF_P_/CLK", "348.2"
   "celestite", "fast", "u_req_spine.bus_write_n[29]$_DFF_P_/CLK", "348.2"
   "celestite", "fast", "u_req_spine.bus_write_n[3]$_DFF_P_/CLK", "348.2"
   "u_ch0", "fast", "u_ch0/u_window.is_write[15]$_DFFE_PP_/CLK", "312.0"
   "u_ch0", "fast", "u_ch0/u_window.bank[15][1]$_DFFE_PP_/CLK", "312.2"
   "u_ch0", "fast", "u_ch0/u_window.bank[15][3]$_DFFE_PP_/CLK", "312.2"
   "u_ch0", "fast", "u_ch0/u_ecc_enc.g_sum[9].g_group[3].g_used.sum_q$_DFF_P_/CLK", "324.0"
   "u_ch0", "fast", "u_ch0/u_write_sequencer.beat[1]$_SDFFE_PP0P_/CLK", "324.0"
   "u_ch0", "fast", "u_ch0/u_write_sequencer.beat[0]$_SDFFE_PP0P_/CLK", "324.0"
   "u_ch1", "fast", "u_ch1/u_window.is_write[15]$_DFFE_PP_/CLK", "336.3"
   "u_ch1", "fast", "u_ch1/u_window.bank[15][1]$_DFFE_PP_/CLK", "336.4"
   "u_ch1", "fast", "u_ch1/u_window.bank[15][3]$_DFFE_PP_/CLK", "336.5"
   "u_ch1", "fast", "u_ch1/u_ecc_enc.g_sum[9].g_group[3].g_used.sum_q$_DFF_P_/CLK", "348.3"
   "u_ch1", "fast", "u_ch1/u_write_sequencer.beat[1]$_SDFFE_PP0P_/CLK", "348.3"
   "u_ch1", "fast", "u_ch1/u_write_sequencer.beat[0]$_SDFFE_PP0P_/CLK", "348.3"
   "u_ch2", "fast", "u_ch2/u_window.is_write[15]$_DFFE_PP_/CLK", "305.5"
   "u_ch2", "fast", "u_ch2/u_window.bank[15][1]$_DFFE_PP_/CLK", "305.6"
   "u_ch2", "fast", "u_ch2/u_window.bank[15][3]$_DFFE_PP_/CLK", "305.7"
   "u_ch2", "fast", "u_ch2/u_ecc_enc.g_sum[9].g_group[3].g_used.sum_q$_DFF_P_/CLK", "317.5"
   "u_ch2", "fast", "u_ch2/u_write_sequencer.beat[1]$_SDFFE_PP0P_/CLK", "317.5"
   "u_ch2", "fast", "u_ch2/u_write_sequencer.beat[0]$_SDFFE_PP0P_/CLK", "317.5"
   "u_ch3", "fast", "u_ch3/u_window.is_write[15]$_DFFE_PP_/CLK", "302.8"
   "u_ch3", "fast", "u_ch3/u_window.bank[15][1]$_DFFE_PP_/CLK", "302.9"
   "u_ch3", "fast", "u_ch3/u_window.bank[15][3]$_DFFE_PP_/CLK", "303.0"
   "u_ch3", "fast", "u_ch3/u_ecc_enc.g_sum[9].g_group[3].g_used.sum_q$_DFF_P_/CLK", "314.8"
   "u_ch3", "fast", "u_ch3/u_write_sequencer.beat[1]$_SDFFE_PP0P_/CLK", "314.8"
   "u_ch3", "fast", "u_ch3/u_write_sequencer.beat[0]$_SDFFE_PP0P_/CLK", "314.8"
   "u_ch4", "fast", "u_ch4/u_window.is_write[15]$_DFFE_PP_/CLK", "316.9"
   "u_ch4", "fast", "u_ch4/u_window.bank[15][1]$_DFFE_PP_/CLK", "317.0"
   "u_ch4", "fast", "u_ch4/u_window.bank[15][3]$_DFFE_PP_/CLK", "317.1"
   "u_ch4", "fast", "u_ch4/u_ecc_enc.g_sum[9].g_group[3].g_used.sum_q$_DFF_P_/CLK", "328.8"
   "u_ch4", "fast", "u_ch4/u_write_sequencer.beat[1]$_SDFFE_PP0P_/CLK", "328.9"
   "u_ch4", "fast", "u_ch4/u_write_sequencer.beat[0]$_SDFFE_PP0P_/CLK", "328.9"
   "u_ch5", "fast", "u_ch5/u_window.is_write[15]$_DFFE_PP_/CLK", "333.6"
   "u_ch5", "fast", "u_ch5/u_window.bank[15][1]$_DFFE_PP_/CLK", "333.7"
   "u_ch5", "fast", "u_ch5/u_window.bank[15][3]$_DFFE_PP_/CLK", "333.8"
   "u_ch5", "fast", "u_ch5/u_ecc_enc.g_sum[9].g_group[3].g_used.sum_q$_DFF_P_/CLK", "345.5"
   "u_ch5", "fast", "u_ch5/u_write_sequencer.beat[1]$_SDFFE_PP0P_/CLK", "345.6"
   "u_ch5", "fast", "u_ch5/u_write_sequencer.beat[0]$_SDFFE_PP0P_/CLK", "345.6"
   "u_ch6", "fast", "u_ch6/u_window.is_write[15]$_DFFE_PP_/CLK", "320.5"
   "u_ch6", "fast", "u_ch6/u_window.bank[15][1]$_DFFE_PP_/CLK", "320.6"
   "u_ch6", "fast", "u_ch6/u_window.bank[15][3]$_DFFE_PP_/CLK", "320.7"
   "u_ch6", "fast", "u_ch6/u_ecc_enc.g_sum[9].g_group[3].g_used.sum_q$_DFF_P_/CLK", "332.4"
   "u_ch6", "fast", "u_ch6/u_write_sequencer.beat[1]$_SDFFE_PP0P_/CLK", "332.5"
   "u_ch6", "fast", "u_ch6/u_write_sequencer.beat[0]$_SDFFE_PP0P_/CLK", "332.5"
   "u_ch7", "fast", "u_ch7/u_window.is_write[15]$_DFFE_PP_/CLK", "301.9"
   "u_ch7", "fast", "u_ch7/u_window.bank[15][1]$_DFFE_PP_/CLK", "302.0"
   "u_ch7", "fast", "u_ch7/u_window.bank[15][3]$_DFFE_PP_/CLK", "302.1"
   "u_ch7", "fast", "u_ch7/u_ecc_enc.g_sum[9].g_group[3].g_used.sum_q$_DFF_P_/CLK", "313.8"
   "u_ch7", "fast", "u_ch7/u_write_sequencer.beat[1]$_SDFFE_PP0P_/CLK", "313.9"
   "u_ch7", "fast", "u_ch7/u_write_sequencer.beat[0]$_SDFFE_PP0P_/CLK", "313.9"

Ports against an outside clock balanced to 595 ps at SS
---------------------------------------------------------

At FF the outside clock is the cap scaled by the ratio of the flat mean insertion at FF to that at SS.

.. csv-table::
   :header: "port group", "corner", "outside clock ps", "check", "slack ps", "startpoint", "endpoint", "result"

   "tm inputs", "fast", "358.8", "setup", "247.5", "tm_enq_data[171]", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[171]$_DFF_P_/D", "pass"
   "tm inputs", "fast", "358.8", "hold", "117.1", "tm_enq_valid", "u_queue_engine.u_tm_ingress.enq_ready$_SDFF_PP0_/D", "pass"
   "tm outputs", "fast", "358.8", "setup", "357.8", "u_tm_egress.output_n[231]$_DFF_P_/QN", "tm_cell_data[231]", "pass"
   "tm outputs", "fast", "358.8", "hold", "26.5", "u_tm_egress.output_n[63]$_DFF_P_/QN", "tm_cell_data[63]", "pass"
   "ca outputs", "fast", "358.8", "setup", "454.6", "u_ch0/u_window.ca_addr[13]$_SDFF_PP0_/QN", "ch0_ca_addr[13]", "pass"
   "ca outputs", "fast", "358.8", "hold", "47.5", "u_ch1/u_window.ca_addr[0]$_SDFF_PP0_/QN", "ch1_ca_addr[0]", "pass"
   "tm inputs", "slow", "595.0", "setup", "22.4", "tm_enq_data[27]", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[27]$_DFF_P_/D", "pass"
   "tm inputs", "slow", "595.0", "hold", "212.9", "tm_enq_valid", "u_queue_engine.u_tm_ingress.enq_ready$_SDFF_PP0_/D", "pass"
   "tm outputs", "slow", "595.0", "setup", "110.0", "u_tm_egress.output_n[231]$_DFF_P_/QN", "tm_cell_data[231]", "pass"
   "tm outputs", "slow", "595.0", "hold", "80.1", "u_tm_egress.output_n[63]$_DFF_P_/QN", "tm_cell_data[63]", "pass"
   "ca outputs", "slow", "595.0", "setup", "248.9", "u_ch0/u_window.ca_addr[13]$_SDFF_PP0_/QN", "ch0_ca_addr[13]", "pass"
   "ca outputs", "slow", "595.0", "hold", "112.3", "u_ch1/u_window.ca_bank[1]$_SDFF_PP0_/QN", "ch1_ca_bank[1]", "pass"

SLVT share of the cells with a timing model (limit 35%)
----------------------------------------------------------

.. csv-table::
   :header: "level", "cells", "SLVT", "LVT", "RVT", "SLVT %", "result"

   "all", "247867", "14318", "16730", "216819", "5.8", "pass"
   "celestite", "108371", "11582", "11594", "85195", "10.7", "pass"
   "channel", "17437", "342", "642", "16453", "2.0", "pass"
   "u_ch0", "17437", "342", "642", "16453", "2.0", "pass"
   "u_ch1", "17437", "342", "642", "16453", "2.0", "pass"
   "u_ch2", "17437", "342", "642", "16453", "2.0", "pass"
   "u_ch3", "17437", "342", "642", "16453", "2.0", "pass"
   "u_ch4", "17437", "342", "642", "16453", "2.0", "pass"
   "u_ch5", "17437", "342", "642", "16453", "2.0", "pass"
   "u_ch6", "17437", "342", "642", "16453", "2.0", "pass"
   "u_ch7", "17437", "342", "642", "16453", "2.0", "pass"

Sessions
--------

* celestite flat at the fast corner: 6_final.v with FF.spef, partition signoff/channel/parasitics/FF.spef
* celestite flat at the slow corner: 6_final.v with SS.spef, partition signoff/channel/parasitics/SS.spef
* channel alone at the fast corner: 6_final.v with FF.spef
* channel alone at the slow corner: 6_final.v with SS.spef

::

   clock_report: PASS, channel alone fast: clk_core 3814 sinks 87.9..99.9 ps (mean 92.9, skew 12.0)
   clock_report: PASS, channel alone slow: clk_core 3814 sinks 157.4..170.0 ps (mean 163.5, skew 12.6)
   clock_report: PASS, celestite flat fast: clk_core 53106 sinks 301.9..348.3 ps (mean 326.6, skew 46.4)
   clock_report: PASS, celestite flat slow: clk_core 53106 sinks 497.8..580.3 ps (mean 541.5, skew 82.5)
