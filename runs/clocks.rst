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
   "celestite", "fast", "22850", "313.2", "325.7", "342.2", "29.0", "22850", "pass"
   "u_ch0", "fast", "3814", "300.0", "305.1", "312.0", "12.0", "3814", "pass"
   "u_ch1", "fast", "3814", "312.9", "317.9", "324.9", "12.0", "3814", "pass"
   "u_ch2", "fast", "3814", "301.1", "306.1", "313.1", "12.0", "3814", "pass"
   "u_ch3", "fast", "3814", "296.0", "301.0", "308.0", "12.0", "3814", "pass"
   "u_ch4", "fast", "3814", "305.3", "310.3", "317.2", "12.0", "3814", "pass"
   "u_ch5", "fast", "3814", "319.5", "324.5", "331.5", "12.0", "3814", "pass"
   "u_ch6", "fast", "3814", "303.3", "308.4", "315.3", "12.0", "3814", "pass"
   "u_ch7", "fast", "3814", "296.7", "301.7", "308.7", "12.0", "3814", "pass"
   "all", "fast", "53362", "296.0", "316.4", "342.2", "46.2", "53362", "pass"
   "celestite", "slow", "22850", "528.4", "545.2", "568.0", "39.6", "0", "pass"
   "u_ch0", "slow", "3814", "503.4", "509.5", "516.0", "12.6", "0", "pass"
   "u_ch1", "slow", "3814", "522.0", "528.1", "534.6", "12.6", "0", "pass"
   "u_ch2", "slow", "3814", "505.9", "511.9", "518.4", "12.6", "0", "pass"
   "u_ch3", "slow", "3814", "492.0", "498.1", "504.6", "12.6", "321", "pass"
   "u_ch4", "slow", "3814", "508.8", "514.8", "521.4", "12.6", "0", "pass"
   "u_ch5", "slow", "3814", "533.0", "539.1", "545.6", "12.6", "0", "pass"
   "u_ch6", "slow", "3814", "503.6", "509.6", "516.2", "12.6", "0", "pass"
   "u_ch7", "slow", "3814", "492.4", "498.4", "505.0", "12.6", "195", "pass"
   "all", "slow", "53362", "492.0", "527.2", "568.0", "76.0", "516", "pass"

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
   "celestite", "fast", "u_queue_engine.u_dequeue.g_parked[0].entry_index[6]$_DFF_P_/CLK", "313.2"
   "celestite", "fast", "u_queue_engine.u_dequeue.g_parked[0].entry_index[5]$_DFF_P_/CLK", "313.2"
   "celestite", "fast", "u_queue_engine.u_dequeue.g_parked[0].entry_index[4]$_DFF_P_/CLK", "313.2"
   "celestite", "fast", "u_rob.gen_bank[1].u_bank_w.u_macro/rclk", "342.2"
   "celestite", "fast", "u_rob.gen_bank[1].u_bank_w.u_macro/rclk", "342.2"
   "celestite", "fast", "u_rob.gen_bank[1].u_bank_w.u_macro/wclk", "342.2"
   "u_ch0", "fast", "u_ch0/u_window.is_write[15]$_DFFE_PP_/CLK", "300.0"
   "u_ch0", "fast", "u_ch0/u_window.bank[15][1]$_DFFE_PP_/CLK", "300.1"
   "u_ch0", "fast", "u_ch0/u_window.bank[15][3]$_DFFE_PP_/CLK", "300.2"
   "u_ch0", "fast", "u_ch0/u_ecc_enc.g_sum[9].g_group[3].g_used.sum_q$_DFF_P_/CLK", "312.0"
   "u_ch0", "fast", "u_ch0/u_write_sequencer.beat[1]$_SDFFE_PP0P_/CLK", "312.0"
   "u_ch0", "fast", "u_ch0/u_write_sequencer.beat[0]$_SDFFE_PP0P_/CLK", "312.0"
   "u_ch1", "fast", "u_ch1/u_window.is_write[15]$_DFFE_PP_/CLK", "312.9"
   "u_ch1", "fast", "u_ch1/u_window.bank[15][1]$_DFFE_PP_/CLK", "313.0"
   "u_ch1", "fast", "u_ch1/u_window.bank[15][3]$_DFFE_PP_/CLK", "313.1"
   "u_ch1", "fast", "u_ch1/u_ecc_enc.g_sum[9].g_group[3].g_used.sum_q$_DFF_P_/CLK", "324.9"
   "u_ch1", "fast", "u_ch1/u_write_sequencer.beat[1]$_SDFFE_PP0P_/CLK", "324.9"
   "u_ch1", "fast", "u_ch1/u_write_sequencer.beat[0]$_SDFFE_PP0P_/CLK", "324.9"
   "u_ch2", "fast", "u_ch2/u_window.is_write[15]$_DFFE_PP_/CLK", "301.1"
   "u_ch2", "fast", "u_ch2/u_window.bank[15][1]$_DFFE_PP_/CLK", "301.2"
   "u_ch2", "fast", "u_ch2/u_window.bank[15][3]$_DFFE_PP_/CLK", "301.2"
   "u_ch2", "fast", "u_ch2/u_ecc_enc.g_sum[9].g_group[3].g_used.sum_q$_DFF_P_/CLK", "313.0"
   "u_ch2", "fast", "u_ch2/u_write_sequencer.beat[1]$_SDFFE_PP0P_/CLK", "313.1"
   "u_ch2", "fast", "u_ch2/u_write_sequencer.beat[0]$_SDFFE_PP0P_/CLK", "313.1"
   "u_ch3", "fast", "u_ch3/u_window.is_write[15]$_DFFE_PP_/CLK", "296.0"
   "u_ch3", "fast", "u_ch3/u_window.bank[15][1]$_DFFE_PP_/CLK", "296.1"
   "u_ch3", "fast", "u_ch3/u_window.bank[15][3]$_DFFE_PP_/CLK", "296.1"
   "u_ch3", "fast", "u_ch3/u_ecc_enc.g_sum[9].g_group[3].g_used.sum_q$_DFF_P_/CLK", "307.9"
   "u_ch3", "fast", "u_ch3/u_write_sequencer.beat[1]$_SDFFE_PP0P_/CLK", "308.0"
   "u_ch3", "fast", "u_ch3/u_write_sequencer.beat[0]$_SDFFE_PP0P_/CLK", "308.0"
   "u_ch4", "fast", "u_ch4/u_window.is_write[15]$_DFFE_PP_/CLK", "305.3"
   "u_ch4", "fast", "u_ch4/u_window.bank[15][1]$_DFFE_PP_/CLK", "305.4"
   "u_ch4", "fast", "u_ch4/u_window.bank[15][3]$_DFFE_PP_/CLK", "305.4"
   "u_ch4", "fast", "u_ch4/u_ecc_enc.g_sum[9].g_group[3].g_used.sum_q$_DFF_P_/CLK", "317.2"
   "u_ch4", "fast", "u_ch4/u_write_sequencer.beat[1]$_SDFFE_PP0P_/CLK", "317.2"
   "u_ch4", "fast", "u_ch4/u_write_sequencer.beat[0]$_SDFFE_PP0P_/CLK", "317.2"
   "u_ch5", "fast", "u_ch5/u_window.is_write[15]$_DFFE_PP_/CLK", "319.5"
   "u_ch5", "fast", "u_ch5/u_window.bank[15][1]$_DFFE_PP_/CLK", "319.6"
   "u_ch5", "fast", "u_ch5/u_window.bank[15][3]$_DFFE_PP_/CLK", "319.6"
   "u_ch5", "fast", "u_ch5/u_ecc_enc.g_sum[9].g_group[3].g_used.sum_q$_DFF_P_/CLK", "331.4"
   "u_ch5", "fast", "u_ch5/u_write_sequencer.beat[1]$_SDFFE_PP0P_/CLK", "331.5"
   "u_ch5", "fast", "u_ch5/u_write_sequencer.beat[0]$_SDFFE_PP0P_/CLK", "331.5"
   "u_ch6", "fast", "u_ch6/u_window.is_write[15]$_DFFE_PP_/CLK", "303.3"
   "u_ch6", "fast", "u_ch6/u_window.bank[15][1]$_DFFE_PP_/CLK", "303.4"
   "u_ch6", "fast", "u_ch6/u_window.bank[15][3]$_DFFE_PP_/CLK", "303.5"
   "u_ch6", "fast", "u_ch6/u_ecc_enc.g_sum[9].g_group[3].g_used.sum_q$_DFF_P_/CLK", "315.3"
   "u_ch6", "fast", "u_ch6/u_write_sequencer.beat[1]$_SDFFE_PP0P_/CLK", "315.3"
   "u_ch6", "fast", "u_ch6/u_write_sequencer.beat[0]$_SDFFE_PP0P_/CLK", "315.3"
   "u_ch7", "fast", "u_ch7/u_window.is_write[15]$_DFFE_PP_/CLK", "296.7"
   "u_ch7", "fast", "u_ch7/u_window.bank[15][1]$_DFFE_PP_/CLK", "296.8"
   "u_ch7", "fast", "u_ch7/u_window.bank[15][3]$_DFFE_PP_/CLK", "296.9"
   "u_ch7", "fast", "u_ch7/u_ecc_enc.g_sum[9].g_group[3].g_used.sum_q$_DFF_P_/CLK", "308.6"
   "u_ch7", "fast", "u_ch7/u_write_sequencer.beat[1]$_SDFFE_PP0P_/CLK", "308.7"
   "u_ch7", "fast", "u_ch7/u_write_sequencer.beat[0]$_SDFFE_PP0P_/CLK", "308.7"
   "u_ch3", "slow", "u_ch3/u_window.is_write[15]$_DFFE_PP_/CLK", "492.0"
   "u_ch3", "slow", "u_ch3/u_rsp_out.beat_data[60]$_DFFE_PP_/CLK", "492.1"
   "u_ch3", "slow", "u_ch3/u_window.bank[15][1]$_DFFE_PP_/CLK", "492.1"
   "u_ch3", "slow", "u_ch3/u_window.age[81]$_DFFE_PP_/CLK", "495.0"
   "u_ch3", "slow", "u_ch3/u_window.ca_addr[8]$_SDFF_PP0_/CLK", "495.0"
   "u_ch3", "slow", "u_ch3/u_req_in.write_burst[256]$_DFF_P_/CLK", "495.0"
   "u_ch7", "slow", "u_ch7/u_window.is_write[15]$_DFFE_PP_/CLK", "492.4"
   "u_ch7", "slow", "u_ch7/u_rsp_out.beat_data[60]$_DFFE_PP_/CLK", "492.4"
   "u_ch7", "slow", "u_ch7/u_window.bank[15][1]$_DFFE_PP_/CLK", "492.5"
   "u_ch7", "slow", "u_ch7/u_rsp_out.g_slice[1].assembly[52]$_DFF_P_/CLK", "495.0"
   "u_ch7", "slow", "u_ch7/u_rsp_out.beat_data[23]$_DFFE_PP_/CLK", "495.0"
   "u_ch7", "slow", "u_ch7/u_window.age[79]$_DFFE_PP_/CLK", "495.0"

Ports against an outside clock balanced to 595 ps at SS
---------------------------------------------------------

At FF the outside clock is the cap scaled by the ratio of the flat mean insertion at FF to that at SS.

.. csv-table::
   :header: "port group", "corner", "outside clock ps", "check", "slack ps", "startpoint", "endpoint", "result"

   "tm inputs", "fast", "357.1", "setup", "253.1", "tm_enq_data[54]", "u_queue_engine.u_tm_ingress.g_enq_entry[0].entry_data[54]$_DFF_P_/D", "pass"
   "tm inputs", "fast", "357.1", "hold", "123.9", "tm_deq_valid", "u_rob.order_full$_SDFF_PP0_/D", "pass"
   "tm outputs", "fast", "357.1", "setup", "372.0", "u_tm_egress.output_n[210]$_DFF_P_/QN", "tm_cell_data[210]", "pass"
   "tm outputs", "fast", "357.1", "hold", "20.7", "u_tm_egress.output_n[54]$_DFF_P_/QN", "tm_cell_data[54]", "pass"
   "ca outputs", "fast", "357.1", "setup", "459.8", "u_ch0/u_window.ca_bank[3]$_SDFF_PP0_/QN", "ch0_ca_bank[3]", "pass"
   "ca outputs", "fast", "357.1", "hold", "65.1", "u_ch3/u_window.ca_addr[1]$_SDFF_PP0_/QN", "ch3_ca_addr[1]", "pass"
   "tm inputs", "slow", "595.0", "setup", "38.9", "tm_enq_data[195]", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[195]$_DFF_P_/D", "pass"
   "tm inputs", "slow", "595.0", "hold", "228.4", "tm_enq_valid", "u_queue_engine.u_tm_ingress.enq_ready$_SDFF_PP0_/D", "pass"
   "tm outputs", "slow", "595.0", "setup", "165.8", "u_tm_egress.output_n[220]$_DFF_P_/QN", "tm_cell_data[220]", "pass"
   "tm outputs", "slow", "595.0", "hold", "68.0", "u_tm_egress.output_n[54]$_DFF_P_/QN", "tm_cell_data[54]", "pass"
   "ca outputs", "slow", "595.0", "setup", "263.9", "u_ch0/u_window.ca_addr[7]$_SDFF_PP0_/QN", "ch0_ca_addr[7]", "pass"
   "ca outputs", "slow", "595.0", "hold", "148.8", "u_ch3/u_window.ca_bank[0]$_SDFF_PP0_/QN", "ch3_ca_bank[0]", "pass"

SLVT share of the cells with a timing model (limit 35%)
----------------------------------------------------------

.. csv-table::
   :header: "level", "cells", "SLVT", "LVT", "RVT", "SLVT %", "result"

   "all", "248512", "15625", "15338", "217549", "6.3", "pass"
   "celestite", "109016", "12889", "10202", "85925", "11.8", "pass"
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

* celestite flat at the fast corner: 6_final.v with 6_final.spef, partition signoff/channel/parasitics/FF.spef
* celestite flat at the slow corner: 6_final.v with 6_final.spef, partition signoff/channel/parasitics/SS.spef
* channel alone at the fast corner: 6_final.v with FF.spef
* channel alone at the slow corner: 6_final.v with SS.spef

::

   clock_report: PASS, channel alone fast: clk_core 3814 sinks 87.9..99.9 ps (mean 92.9, skew 12.0)
   clock_report: PASS, channel alone slow: clk_core 3814 sinks 157.4..170.0 ps (mean 163.5, skew 12.6)
   clock_report: PASS, celestite flat fast: clk_core 53362 sinks 296.0..342.2 ps (mean 316.4, skew 46.2)
   clock_report: PASS, celestite flat slow: clk_core 53362 sinks 492.0..568.0 ps (mean 527.2, skew 76.0)
