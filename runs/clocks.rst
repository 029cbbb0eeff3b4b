.. made by scripts/sta_tables.tcl from the rows of scripts/clock_report.tcl, run: partition 6_final, top 6_final

Clock insertion and threshold flavours
======================================

clk_core insertion from its port, midway between early and late arrival, at every flop
and SRAM clock pin (limits: at most 595 ps, skew at most 100 ps; sinks outside 495 to 595 ps are counted).

.. csv-table::
   :header: "level", "corner", "sinks", "min ps", "mean ps", "max ps", "skew ps", "outside", "result"

   "channel", "fast", "3814", "87.9", "92.8", "99.5", "11.5", "3814", "pass"
   "all", "fast", "3814", "87.9", "92.8", "99.5", "11.5", "3814", "pass"
   "channel", "slow", "3814", "157.3", "163.7", "169.7", "12.4", "3814", "pass"
   "all", "slow", "3814", "157.3", "163.7", "169.7", "12.4", "3814", "pass"
   "celestite", "fast", "12851", "314.2", "327.9", "345.1", "30.9", "12851", "pass"
   "u_ch0", "fast", "3814", "302.9", "307.8", "314.5", "11.5", "3814", "pass"
   "u_ch1", "fast", "3814", "321.6", "326.5", "333.2", "11.5", "3814", "pass"
   "u_ch2", "fast", "3814", "296.8", "301.7", "308.4", "11.5", "3814", "pass"
   "u_ch3", "fast", "3814", "301.9", "306.8", "313.5", "11.5", "3814", "pass"
   "u_ch4", "fast", "3814", "305.6", "310.5", "317.2", "11.5", "3814", "pass"
   "u_ch5", "fast", "3814", "326.0", "330.9", "337.5", "11.5", "3814", "pass"
   "u_ch6", "fast", "3814", "302.4", "307.3", "314.0", "11.5", "3814", "pass"
   "u_ch7", "fast", "3814", "307.9", "312.8", "319.4", "11.5", "3814", "pass"
   "all", "fast", "43363", "296.8", "317.4", "345.1", "48.3", "43363", "pass"
   "celestite", "slow", "12851", "524.0", "545.7", "564.9", "40.9", "0", "pass"
   "u_ch0", "slow", "3814", "503.9", "510.3", "516.3", "12.4", "0", "pass"
   "u_ch1", "slow", "3814", "540.7", "547.0", "553.1", "12.4", "0", "pass"
   "u_ch2", "slow", "3814", "491.4", "497.7", "503.8", "12.4", "508", "pass"
   "u_ch3", "slow", "3814", "508.3", "514.7", "520.7", "12.4", "0", "pass"
   "u_ch4", "slow", "3814", "506.6", "512.9", "518.9", "12.4", "0", "pass"
   "u_ch5", "slow", "3814", "545.6", "552.0", "558.0", "12.4", "0", "pass"
   "u_ch6", "slow", "3814", "501.4", "507.7", "513.8", "12.4", "0", "pass"
   "u_ch7", "slow", "3814", "514.4", "520.8", "526.8", "12.4", "0", "pass"
   "all", "slow", "43363", "491.4", "527.9", "564.9", "73.5", "508", "pass"

Sinks outside the window (the three earliest and latest of each level)
----------------------------------------------------------------------

.. csv-table::
   :header: "level", "corner", "clock pin", "insertion ps"

   "channel", "fast", "u_window.is_write[15]$_DFFE_PP_/CLK", "87.9"
   "channel", "fast", "u_window.bank[15][1]$_DFFE_PP_/CLK", "88.1"
   "channel", "fast", "u_window.bank[15][3]$_DFFE_PP_/CLK", "88.1"
   "channel", "fast", "u_ecc_enc.g_sum[9].g_group[3].g_used.sum_q$_DFF_P_/CLK", "99.4"
   "channel", "fast", "u_write_sequencer.beat[1]$_SDFFE_PP0P_/CLK", "99.5"
   "channel", "fast", "u_write_sequencer.beat[0]$_SDFFE_PP0P_/CLK", "99.5"
   "channel", "slow", "u_window.eligible[10]$_SDFF_PP0_/CLK", "157.3"
   "channel", "slow", "u_window.valid[10]$_SDFF_PP0_/CLK", "157.4"
   "channel", "slow", "u_window.valid[11]$_SDFF_PP0_/CLK", "157.4"
   "channel", "slow", "u_rsp_out.tag_entry[3][0]$_DFFE_PP_/CLK", "169.6"
   "channel", "slow", "u_rsp_out.tag_entry[3][2]$_DFFE_PP_/CLK", "169.7"
   "channel", "slow", "u_rsp_out.tag_entry[3][1]$_DFFE_PP_/CLK", "169.7"
   "celestite", "fast", "u_rob.gen_bank_table[1].gen_tag[11].next[4]$_DFF_P_/CLK", "314.2"
   "celestite", "fast", "u_rob.gen_bank_table[1].gen_tag[4].next[8]$_DFF_P_/CLK", "314.3"
   "celestite", "fast", "u_rob.gen_bank_table[1].gen_tag[11].next[0]$_DFF_P_/CLK", "314.3"
   "celestite", "fast", "u_req_spine.gen_hold[5].next_pointer[4]$_DFF_P_/CLK", "345.0"
   "celestite", "fast", "u_req_spine.gen_hold[5].next_pointer[3]$_DFF_P_/CLK", "345.0"
   "celestite", "fast", "u_req_spine.gen_hold[5].data[87]$_DFF_P_/CLK", "345.1"
   "u_ch0", "fast", "u_ch0/u_window.is_write[15]$_DFFE_PP_/CLK", "302.9"
   "u_ch0", "fast", "u_ch0/u_window.bank[15][1]$_DFFE_PP_/CLK", "303.1"
   "u_ch0", "fast", "u_ch0/u_window.bank[15][3]$_DFFE_PP_/CLK", "303.1"
   "u_ch0", "fast", "u_ch0/u_ecc_enc.g_sum[9].g_group[3].g_used.sum_q$_DFF_P_/CLK", "314.4"
   "u_ch0", "fast", "u_ch0/u_write_sequencer.beat[1]$_SDFFE_PP0P_/CLK", "314.5"
   "u_ch0", "fast", "u_ch0/u_write_sequencer.beat[0]$_SDFFE_PP0P_/CLK", "314.5"
   "u_ch1", "fast", "u_ch1/u_window.is_write[15]$_DFFE_PP_/CLK", "321.6"
   "u_ch1", "fast", "u_ch1/u_window.bank[15][1]$_DFFE_PP_/CLK", "321.8"
   "u_ch1", "fast", "u_ch1/u_window.bank[15][3]$_DFFE_PP_/CLK", "321.8"
   "u_ch1", "fast", "u_ch1/u_ecc_enc.g_sum[9].g_group[3].g_used.sum_q$_DFF_P_/CLK", "333.1"
   "u_ch1", "fast", "u_ch1/u_write_sequencer.beat[1]$_SDFFE_PP0P_/CLK", "333.1"
   "u_ch1", "fast", "u_ch1/u_write_sequencer.beat[0]$_SDFFE_PP0P_/CLK", "333.2"
   "u_ch2", "fast", "u_ch2/u_window.is_write[15]$_DFFE_PP_/CLK", "296.8"
   "u_ch2", "fast", "u_ch2/u_window.bank[15][1]$_DFFE_PP_/CLK", "296.9"
   "u_ch2", "fast", "u_ch2/u_window.bank[15][3]$_DFFE_PP_/CLK", "297.0"
   "u_ch2", "fast", "u_ch2/u_ecc_enc.g_sum[9].g_group[3].g_used.sum_q$_DFF_P_/CLK", "308.3"
   "u_ch2", "fast", "u_ch2/u_write_sequencer.beat[1]$_SDFFE_PP0P_/CLK", "308.3"
   "u_ch2", "fast", "u_ch2/u_write_sequencer.beat[0]$_SDFFE_PP0P_/CLK", "308.4"
   "u_ch3", "fast", "u_ch3/u_window.is_write[15]$_DFFE_PP_/CLK", "301.9"
   "u_ch3", "fast", "u_ch3/u_window.bank[15][1]$_DFFE_PP_/CLK", "302.1"
   "u_ch3", "fast", "u_ch3/u_window.bank[15][3]$_DFFE_PP_/CLK", "302.1"
   "u_ch3", "fast", "u_ch3/u_ecc_enc.g_sum[9].g_group[3].g_used.sum_q$_DFF_P_/CLK", "313.4"
   "u_ch3", "fast", "u_ch3/u_write_sequencer.beat[1]$_SDFFE_PP0P_/CLK", "313.5"
   "u_ch3", "fast", "u_ch3/u_write_sequencer.beat[0]$_SDFFE_PP0P_/CLK", "313.5"
   "u_ch4", "fast", "u_ch4/u_window.is_write[15]$_DFFE_PP_/CLK", "305.6"
   "u_ch4", "fast", "u_ch4/u_window.bank[15][1]$_DFFE_PP_/CLK", "305.7"
   "u_ch4", "fast", "u_ch4/u_window.bank[15][3]$_DFFE_PP_/CLK", "305.8"
   "u_ch4", "fast", "u_ch4/u_ecc_enc.g_sum[9].g_group[3].g_used.sum_q$_DFF_P_/CLK", "317.1"
   "u_ch4", "fast", "u_ch4/u_write_sequencer.beat[1]$_SDFFE_PP0P_/CLK", "317.1"
   "u_ch4", "fast", "u_ch4/u_write_sequencer.beat[0]$_SDFFE_PP0P_/CLK", "317.2"
   "u_ch5", "fast", "u_ch5/u_window.is_write[15]$_DFFE_PP_/CLK", "326.0"
   "u_ch5", "fast", "u_ch5/u_window.bank[15][1]$_DFFE_PP_/CLK", "326.1"
   "u_ch5", "fast", "u_ch5/u_window.bank[15][3]$_DFFE_PP_/CLK", "326.2"
   "u_ch5", "fast", "u_ch5/u_ecc_enc.g_sum[9].g_group[3].g_used.sum_q$_DFF_P_/CLK", "337.5"
   "u_ch5", "fast", "u_ch5/u_write_sequencer.beat[1]$_SDFFE_PP0P_/CLK", "337.5"
   "u_ch5", "fast", "u_ch5/u_write_sequencer.beat[0]$_SDFFE_PP0P_/CLK", "337.5"
   "u_ch6", "fast", "u_ch6/u_window.is_write[15]$_DFFE_PP_/CLK", "302.4"
   "u_ch6", "fast", "u_ch6/u_window.bank[15][1]$_DFFE_PP_/CLK", "302.5"
   "u_ch6", "fast", "u_ch6/u_window.bank[15][3]$_DFFE_PP_/CLK", "302.6"
   "u_ch6", "fast", "u_ch6/u_ecc_enc.g_sum[9].g_group[3].g_used.sum_q$_DFF_P_/CLK", "313.9"
   "u_ch6", "fast", "u_ch6/u_write_sequencer.beat[1]$_SDFFE_PP0P_/CLK", "313.9"
   "u_ch6", "fast", "u_ch6/u_write_sequencer.beat[0]$_SDFFE_PP0P_/CLK", "314.0"
   "u_ch7", "fast", "u_ch7/u_window.is_write[15]$_DFFE_PP_/CLK", "307.9"
   "u_ch7", "fast", "u_ch7/u_window.bank[15][1]$_DFFE_PP_/CLK", "308.0"
   "u_ch7", "fast", "u_ch7/u_window.bank[15][3]$_DFFE_PP_/CLK", "308.1"
   "u_ch7", "fast", "u_ch7/u_ecc_enc.g_sum[9].g_group[3].g_used.sum_q$_DFF_P_/CLK", "319.4"
   "u_ch7", "fast", "u_ch7/u_write_sequencer.beat[1]$_SDFFE_PP0P_/CLK", "319.4"
   "u_ch7", "fast", "u_ch7/u_write_sequencer.beat[0]$_SDFFE_PP0P_/CLK", "319.4"
   "u_ch2", "slow", "u_ch2/u_window.eligible[10]$_SDFF_PP0_/CLK", "491.4"
   "u_ch2", "slow", "u_ch2/u_window.valid[10]$_SDFF_PP0_/CLK", "491.5"
   "u_ch2", "slow", "u_ch2/u_window.valid[11]$_SDFF_PP0_/CLK", "491.5"
   "u_ch2", "slow", "u_ch2/u_rsp_out.g_slice[1].assembly[40]$_DFF_P_/CLK", "495.0"
   "u_ch2", "slow", "u_ch2/u_write_sequencer.stage_index[17][0]$_DFF_P_/CLK", "495.0"
   "u_ch2", "slow", "u_ch2/u_req_in.write_burst[227]$_DFF_P_/CLK", "495.0"

Ports against an outside clock balanced to 595 ps at SS
---------------------------------------------------------

At FF the outside clock is the cap scaled by the ratio of the flat mean insertion at FF to that at SS.

.. csv-table::
   :header: "port group", "corner", "outside clock ps", "check", "slack ps", "startpoint", "endpoint", "result"

   "tm inputs", "fast", "357.8", "setup", "235.2", "tm_enq_valid", "u_queue_engine.u_tm_ingress.g_enq_entry[1].u_gate.u_icg/ENA", "pass"
   "tm inputs", "fast", "357.8", "hold", "76.2", "tm_enq_valid", "u_queue_engine.u_tm_ingress.enq_fresh[2]$_SDFF_PP0_/D", "pass"
   "tm outputs", "fast", "357.8", "setup", "337.1", "ports_open$_DFF_P_/QN", "tm_cell_valid", "pass"
   "tm outputs", "fast", "357.8", "hold", "56.3", "u_tm_egress.output_n[57]$_DFF_P_/QN", "tm_cell_data[57]", "pass"
   "ca outputs", "fast", "357.8", "setup", "496.3", "u_ch5/u_window.ca_bank[0]$_SDFF_PP0_/QN", "ch5_ca_bank[0]", "pass"
   "ca outputs", "fast", "357.8", "hold", "9.6", "u_ch0/u_window.ca_addr[18]$_SDFF_PP0_/QN", "ch0_ca_addr[18]", "pass"
   "tm inputs", "slow", "595.0", "setup", "50.1", "tm_enq_valid", "u_queue_engine.u_tm_ingress.g_enq_entry[0].u_gate.u_icg/ENA", "pass"
   "tm inputs", "slow", "595.0", "hold", "132.7", "tm_enq_valid", "u_queue_engine.u_tm_ingress.enq_write[0]$_SDFFE_PP0P_/D", "pass"
   "tm outputs", "slow", "595.0", "setup", "123.4", "ports_open$_DFF_P_/QN", "tm_cell_valid", "pass"
   "tm outputs", "slow", "595.0", "hold", "135.9", "u_tm_egress.output_n[57]$_DFF_P_/QN", "tm_cell_data[57]", "pass"
   "ca outputs", "slow", "595.0", "setup", "346.5", "u_ch3/u_window.ca_addr[11]$_SDFF_PP0_/QN", "ch3_ca_addr[11]", "pass"
   "ca outputs", "slow", "595.0", "hold", "45.7", "u_ch0/u_window.ca_bank[2]$_SDFF_PP0_/QN", "ch0_ca_bank[2]", "pass"

SLVT share of the cells with a timing model (limit 35%)
----------------------------------------------------------

.. csv-table::
   :header: "level", "cells", "SLVT", "LVT", "RVT", "SLVT %", "result"

   "all", "214721", "11017", "12729", "190975", "5.1", "pass"
   "celestite", "75225", "8281", "7593", "59351", "11.0", "pass"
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

* celestite flat at the fast corner: 6_final.v with 6_final.spef, partition asap7/channel/base/6_final.spef
* celestite flat at the slow corner: 6_final.v with 6_final.spef, partition asap7/channel/base/6_final.spef
* channel alone at the fast corner: 6_final.v with 6_final.spef
* channel alone at the slow corner: 6_final.v with 6_final.spef

::

   clock_report: PASS, channel alone fast: clk_core 3814 sinks 87.9..99.5 ps (mean 92.8, skew 11.5)
   clock_report: PASS, channel alone slow: clk_core 3814 sinks 157.3..169.7 ps (mean 163.7, skew 12.4)
   clock_report: PASS, celestite flat fast: clk_core 43363 sinks 296.8..345.1 ps (mean 317.4, skew 48.3)
   clock_report: PASS, celestite flat slow: clk_core 43363 sinks 491.4..564.9 ps (mean 527.9, skew 73.5)
