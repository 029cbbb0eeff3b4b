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
   "celestite", "fast", "22850", "316.7", "330.0", "345.2", "28.6", "22850", "pass"
   "u_ch0", "fast", "3814", "304.6", "309.6", "316.5", "12.0", "3814", "pass"
   "u_ch1", "fast", "3814", "317.0", "322.0", "329.0", "12.0", "3814", "pass"
   "u_ch2", "fast", "3814", "305.7", "310.7", "317.7", "12.0", "3814", "pass"
   "u_ch3", "fast", "3814", "302.2", "307.2", "314.2", "12.0", "3814", "pass"
   "u_ch4", "fast", "3814", "310.1", "315.1", "322.1", "12.0", "3814", "pass"
   "u_ch5", "fast", "3814", "323.5", "328.5", "335.5", "12.0", "3814", "pass"
   "u_ch6", "fast", "3814", "308.2", "313.2", "320.2", "12.0", "3814", "pass"
   "u_ch7", "fast", "3814", "302.5", "307.5", "314.5", "12.0", "3814", "pass"
   "all", "fast", "53362", "302.2", "321.0", "345.2", "43.1", "53362", "pass"
   "celestite", "slow", "22850", "532.5", "548.1", "568.9", "36.3", "0", "pass"
   "u_ch0", "slow", "3814", "507.5", "513.6", "520.1", "12.6", "0", "pass"
   "u_ch1", "slow", "3814", "525.4", "531.4", "538.0", "12.6", "0", "pass"
   "u_ch2", "slow", "3814", "509.7", "515.7", "522.3", "12.6", "0", "pass"
   "u_ch3", "slow", "3814", "498.3", "504.4", "510.9", "12.6", "0", "pass"
   "u_ch4", "slow", "3814", "513.2", "519.2", "525.8", "12.6", "0", "pass"
   "u_ch5", "slow", "3814", "536.2", "542.3", "548.8", "12.6", "0", "pass"
   "u_ch6", "slow", "3814", "507.9", "514.0", "520.5", "12.6", "0", "pass"
   "u_ch7", "slow", "3814", "498.3", "504.4", "510.9", "12.6", "0", "pass"
   "all", "slow", "53362", "498.3", "531.0", "568.9", "70.6", "0", "pass"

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
   "celestite", "fast", "u_queue_engine.u_dequeue.g_parked[0].entry_index[6]$_DFF_P_/CLK", "316.7"
   "celestite", "fast", "u_queue_engine.u_dequeue.g_parked[0].entry_index[5]$_DFF_P_/CLK", "316.7"
   "celestite", "fast", "u_queue_engine.u_dequeue.g_parked[0].entry_index[4]$_DFF_P_/CLK", "316.7"
   "celestite", "fast", "u_rob.gen_bank[1].u_bank_w.u_macro/rclk", "345.2"
   "celestite", "fast", "u_rob.gen_bank[1].u_bank_w.u_macro/rclk", "345.2"
   "celestite", "fast", "u_rob.gen_bank[1].u_bank_w.u_macro/wclk", "345.2"
   "u_ch0", "fast", "u_ch0/u_window.is_write[15]$_DFFE_PP_/CLK", "304.6"
   "u_ch0", "fast", "u_ch0/u_window.bank[15][1]$_DFFE_PP_/CLK", "304.7"
   "u_ch0", "fast", "u_ch0/u_window.bank[15][3]$_DFFE_PP_/CLK", "304.7"
   "u_ch0", "fast", "u_ch0/u_ecc_enc.g_sum[9].g_group[3].g_used.sum_q$_DFF_P_/CLK", "316.5"
   "u_ch0", "fast", "u_ch0/u_write_sequencer.beat[1]$_SDFFE_PP0P_/CLK", "316.5"
   "u_ch0", "fast", "u_ch0/u_write_sequencer.beat[0]$_SDFFE_PP0P_/CLK", "316.5"
   "u_ch1", "fast", "u_ch1/u_window.is_write[15]$_DFFE_PP_/CLK", "317.0"
   "u_ch1", "fast", "u_ch1/u_window.bank[15][1]$_DFFE_PP_/CLK", "317.1"
   "u_ch1", "fast", "u_ch1/u_window.bank[15][3]$_DFFE_PP_/CLK", "317.2"
   "u_ch1", "fast", "u_ch1/u_ecc_enc.g_sum[9].g_group[3].g_used.sum_q$_DFF_P_/CLK", "329.0"
   "u_ch1", "fast", "u_ch1/u_write_sequencer.beat[1]$_SDFFE_PP0P_/CLK", "329.0"
   "u_ch1", "fast", "u_ch1/u_write_sequencer.beat[0]$_SDFFE_PP0P_/CLK", "329.0"
   "u_ch2", "fast", "u_ch2/u_window.is_write[15]$_DFFE_PP_/CLK", "305.7"
   "u_ch2", "fast", "u_ch2/u_window.bank[15][1]$_DFFE_PP_/CLK", "305.8"
   "u_ch2", "fast", "u_ch2/u_window.bank[15][3]$_DFFE_PP_/CLK", "305.8"
   "u_ch2", "fast", "u_ch2/u_ecc_enc.g_sum[9].g_group[3].g_used.sum_q$_DFF_P_/CLK", "317.6"
   "u_ch2", "fast", "u_ch2/u_write_sequencer.beat[1]$_SDFFE_PP0P_/CLK", "317.7"
   "u_ch2", "fast", "u_ch2/u_write_sequencer.beat[0]$_SDFFE_PP0P_/CLK", "317.7"
   "u_ch3", "fast", "u_ch3/u_window.is_write[15]$_DFFE_PP_/CLK", "302.2"
   "u_ch3", "fast", "u_ch3/u_window.bank[15][1]$_DFFE_PP_/CLK", "302.3"
   "u_ch3", "fast", "u_ch3/u_window.bank[15][3]$_DFFE_PP_/CLK", "302.3"
   "u_ch3", "fast", "u_ch3/u_ecc_enc.g_sum[9].g_group[3].g_used.sum_q$_DFF_P_/CLK", "314.1"
   "u_ch3", "fast", "u_ch3/u_write_sequencer.beat[1]$_SDFFE_PP0P_/CLK", "314.1"
   "u_ch3", "fast", "u_ch3/u_write_sequencer.beat[0]$_SDFFE_PP0P_/CLK", "314.2"
   "u_ch4", "fast", "u_ch4/u_window.is_write[15]$_DFFE_PP_/CLK", "310.1"
   "u_ch4", "fast", "u_ch4/u_window.bank[15][1]$_DFFE_PP_/CLK", "310.2"
   "u_ch4", "fast", "u_ch4/u_window.bank[15][3]$_DFFE_PP_/CLK", "310.3"
   "u_ch4", "fast", "u_ch4/u_ecc_enc.g_sum[9].g_group[3].g_used.sum_q$_DFF_P_/CLK", "322.0"
   "u_ch4", "fast", "u_ch4/u_write_sequencer.beat[1]$_SDFFE_PP0P_/CLK", "322.1"
   "u_ch4", "fast", "u_ch4/u_write_sequencer.beat[0]$_SDFFE_PP0P_/CLK", "322.1"
   "u_ch5", "fast", "u_ch5/u_window.is_write[15]$_DFFE_PP_/CLK", "323.5"
   "u_ch5", "fast", "u_ch5/u_window.bank[15][1]$_DFFE_PP_/CLK", "323.6"
   "u_ch5", "fast", "u_ch5/u_window.bank[15][3]$_DFFE_PP_/CLK", "323.7"
   "u_ch5", "fast", "u_ch5/u_ecc_enc.g_sum[9].g_group[3].g_used.sum_q$_DFF_P_/CLK", "335.5"
   "u_ch5", "fast", "u_ch5/u_write_sequencer.beat[1]$_SDFFE_PP0P_/CLK", "335.5"
   "u_ch5", "fast", "u_ch5/u_write_sequencer.beat[0]$_SDFFE_PP0P_/CLK", "335.5"
   "u_ch6", "fast", "u_ch6/u_window.is_write[15]$_DFFE_PP_/CLK", "308.2"
   "u_ch6", "fast", "u_ch6/u_window.bank[15][1]$_DFFE_PP_/CLK", "308.3"
   "u_ch6", "fast", "u_ch6/u_window.bank[15][3]$_DFFE_PP_/CLK", "308.4"
   "u_ch6", "fast", "u_ch6/u_ecc_enc.g_sum[9].g_group[3].g_used.sum_q$_DFF_P_/CLK", "320.2"
   "u_ch6", "fast", "u_ch6/u_write_sequencer.beat[1]$_SDFFE_PP0P_/CLK", "320.2"
   "u_ch6", "fast", "u_ch6/u_write_sequencer.beat[0]$_SDFFE_PP0P_/CLK", "320.2"
   "u_ch7", "fast", "u_ch7/u_window.is_write[15]$_DFFE_PP_/CLK", "302.5"
   "u_ch7", "fast", "u_ch7/u_window.bank[15][1]$_DFFE_PP_/CLK", "302.6"
   "u_ch7", "fast", "u_ch7/u_window.bank[15][3]$_DFFE_PP_/CLK", "302.6"
   "u_ch7", "fast", "u_ch7/u_ecc_enc.g_sum[9].g_group[3].g_used.sum_q$_DFF_P_/CLK", "314.4"
   "u_ch7", "fast", "u_ch7/u_write_sequencer.beat[1]$_SDFFE_PP0P_/CLK", "314.5"
   "u_ch7", "fast", "u_ch7/u_write_sequencer.beat[0]$_SDFFE_PP0P_/CLK", "314.5"

Ports against an outside clock balanced to 595 ps at SS
---------------------------------------------------------

At FF the outside clock is the cap scaled by the ratio of the flat mean insertion at FF to that at SS.

.. csv-table::
   :header: "port group", "corner", "outside clock ps", "check", "slack ps", "startpoint", "endpoint", "result"

   "tm inputs", "fast", "359.7", "setup", "255.9", "tm_enq_valid", "u_queue_engine.u_tm_ingress.enq_ready$_SDFF_PP0_/D", "pass"
   "tm inputs", "fast", "359.7", "hold", "122.7", "tm_enq_valid", "u_queue_engine.u_tm_ingress.enq_ready$_SDFF_PP0_/D", "pass"
   "tm outputs", "fast", "359.7", "setup", "375.7", "u_tm_egress.output_n[210]$_DFF_P_/QN", "tm_cell_data[210]", "pass"
   "tm outputs", "fast", "359.7", "hold", "19.1", "u_tm_egress.output_n[54]$_DFF_P_/QN", "tm_cell_data[54]", "pass"
   "ca outputs", "fast", "359.7", "setup", "458.0", "u_ch0/u_window.ca_bank[3]$_SDFF_PP0_/QN", "ch0_ca_bank[3]", "pass"
   "ca outputs", "fast", "359.7", "hold", "68.1", "u_ch3/u_window.ca_addr[1]$_SDFF_PP0_/QN", "ch3_ca_addr[1]", "pass"
   "tm inputs", "slow", "595.0", "setup", "44.1", "tm_enq_data[152]", "u_queue_engine.u_tm_ingress.g_enq_entry[0].entry_data[152]$_DFF_P_/D", "pass"
   "tm inputs", "slow", "595.0", "hold", "224.0", "tm_enq_valid", "u_queue_engine.u_tm_ingress.enq_ready$_SDFF_PP0_/D", "pass"
   "tm outputs", "slow", "595.0", "setup", "174.5", "u_tm_egress.output_n[210]$_DFF_P_/QN", "tm_cell_data[210]", "pass"
   "tm outputs", "slow", "595.0", "hold", "65.6", "u_tm_egress.output_n[54]$_DFF_P_/QN", "tm_cell_data[54]", "pass"
   "ca outputs", "slow", "595.0", "setup", "260.4", "u_ch0/u_window.ca_addr[7]$_SDFF_PP0_/QN", "ch0_ca_addr[7]", "pass"
   "ca outputs", "slow", "595.0", "hold", "154.5", "u_ch3/u_window.ca_bank[0]$_SDFF_PP0_/QN", "ch3_ca_bank[0]", "pass"

SLVT share of the cells with a timing model (limit 35%)
----------------------------------------------------------

.. csv-table::
   :header: "level", "cells", "SLVT", "LVT", "RVT", "SLVT %", "result"

   "all", "248528", "15629", "15335", "217564", "6.3", "pass"
   "celestite", "109032", "12893", "10199", "85940", "11.8", "pass"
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
   clock_report: PASS, celestite flat fast: clk_core 53362 sinks 302.2..345.2 ps (mean 321.0, skew 43.1)
   clock_report: PASS, celestite flat slow: clk_core 53362 sinks 498.3..568.9 ps (mean 531.0, skew 70.6)
