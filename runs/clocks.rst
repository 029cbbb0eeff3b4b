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
   "celestite", "fast", "22850", "318.6", "331.3", "347.0", "28.4", "22850", "pass"
   "u_ch0", "fast", "3814", "306.2", "311.2", "318.1", "12.0", "3814", "pass"
   "u_ch1", "fast", "3814", "318.6", "323.6", "330.6", "12.0", "3814", "pass"
   "u_ch2", "fast", "3814", "307.0", "312.0", "319.0", "12.0", "3814", "pass"
   "u_ch3", "fast", "3814", "302.7", "307.7", "314.7", "12.0", "3814", "pass"
   "u_ch4", "fast", "3814", "311.7", "316.7", "323.6", "12.0", "3814", "pass"
   "u_ch5", "fast", "3814", "325.0", "330.0", "337.0", "12.0", "3814", "pass"
   "u_ch6", "fast", "3814", "309.7", "314.7", "321.7", "12.0", "3814", "pass"
   "u_ch7", "fast", "3814", "303.2", "308.2", "315.2", "12.0", "3814", "pass"
   "all", "fast", "53362", "302.7", "322.3", "347.0", "44.3", "53362", "pass"
   "celestite", "slow", "22850", "533.3", "550.0", "571.7", "38.5", "0", "pass"
   "u_ch0", "slow", "3814", "509.9", "516.0", "522.5", "12.6", "0", "pass"
   "u_ch1", "slow", "3814", "527.6", "533.7", "540.2", "12.6", "0", "pass"
   "u_ch2", "slow", "3814", "511.7", "517.8", "524.3", "12.6", "0", "pass"
   "u_ch3", "slow", "3814", "499.1", "505.2", "511.7", "12.6", "0", "pass"
   "u_ch4", "slow", "3814", "515.5", "521.6", "528.1", "12.6", "0", "pass"
   "u_ch5", "slow", "3814", "538.3", "544.3", "550.9", "12.6", "0", "pass"
   "u_ch6", "slow", "3814", "510.2", "516.2", "522.8", "12.6", "0", "pass"
   "u_ch7", "slow", "3814", "499.2", "505.3", "511.8", "12.6", "0", "pass"
   "all", "slow", "53362", "499.1", "532.9", "571.7", "72.6", "0", "pass"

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
   "celestite", "fast", "u_queue_engine.u_dequeue.g_parked[0].entry_index[6]$_DFF_P_/CLK", "318.6"
   "celestite", "fast", "u_queue_engine.u_dequeue.g_parked[0].entry_index[5]$_DFF_P_/CLK", "318.6"
   "celestite", "fast", "u_queue_engine.u_dequeue.g_parked[0].entry_index[4]$_DFF_P_/CLK", "318.6"
   "celestite", "fast", "u_rob.gen_bank[1].u_bank_w.u_macro/rclk", "347.0"
   "celestite", "fast", "u_rob.gen_bank[1].u_bank_w.u_macro/rclk", "347.0"
   "celestite", "fast", "u_rob.gen_bank[1].u_bank_w.u_macro/wclk", "347.0"
   "u_ch0", "fast", "u_ch0/u_window.is_write[15]$_DFFE_PP_/CLK", "306.2"
   "u_ch0", "fast", "u_ch0/u_window.bank[15][1]$_DFFE_PP_/CLK", "306.3"
   "u_ch0", "fast", "u_ch0/u_window.bank[15][3]$_DFFE_PP_/CLK", "306.3"
   "u_ch0", "fast", "u_ch0/u_ecc_enc.g_sum[9].g_group[3].g_used.sum_q$_DFF_P_/CLK", "318.1"
   "u_ch0", "fast", "u_ch0/u_write_sequencer.beat[1]$_SDFFE_PP0P_/CLK", "318.1"
   "u_ch0", "fast", "u_ch0/u_write_sequencer.beat[0]$_SDFFE_PP0P_/CLK", "318.1"
   "u_ch1", "fast", "u_ch1/u_window.is_write[15]$_DFFE_PP_/CLK", "318.6"
   "u_ch1", "fast", "u_ch1/u_window.bank[15][1]$_DFFE_PP_/CLK", "318.7"
   "u_ch1", "fast", "u_ch1/u_window.bank[15][3]$_DFFE_PP_/CLK", "318.8"
   "u_ch1", "fast", "u_ch1/u_ecc_enc.g_sum[9].g_group[3].g_used.sum_q$_DFF_P_/CLK", "330.6"
   "u_ch1", "fast", "u_ch1/u_write_sequencer.beat[1]$_SDFFE_PP0P_/CLK", "330.6"
   "u_ch1", "fast", "u_ch1/u_write_sequencer.beat[0]$_SDFFE_PP0P_/CLK", "330.6"
   "u_ch2", "fast", "u_ch2/u_window.is_write[15]$_DFFE_PP_/CLK", "307.0"
   "u_ch2", "fast", "u_ch2/u_window.bank[15][1]$_DFFE_PP_/CLK", "307.1"
   "u_ch2", "fast", "u_ch2/u_window.bank[15][3]$_DFFE_PP_/CLK", "307.2"
   "u_ch2", "fast", "u_ch2/u_ecc_enc.g_sum[9].g_group[3].g_used.sum_q$_DFF_P_/CLK", "319.0"
   "u_ch2", "fast", "u_ch2/u_write_sequencer.beat[1]$_SDFFE_PP0P_/CLK", "319.0"
   "u_ch2", "fast", "u_ch2/u_write_sequencer.beat[0]$_SDFFE_PP0P_/CLK", "319.0"
   "u_ch3", "fast", "u_ch3/u_window.is_write[15]$_DFFE_PP_/CLK", "302.7"
   "u_ch3", "fast", "u_ch3/u_window.bank[15][1]$_DFFE_PP_/CLK", "302.8"
   "u_ch3", "fast", "u_ch3/u_window.bank[15][3]$_DFFE_PP_/CLK", "302.9"
   "u_ch3", "fast", "u_ch3/u_ecc_enc.g_sum[9].g_group[3].g_used.sum_q$_DFF_P_/CLK", "314.7"
   "u_ch3", "fast", "u_ch3/u_write_sequencer.beat[1]$_SDFFE_PP0P_/CLK", "314.7"
   "u_ch3", "fast", "u_ch3/u_write_sequencer.beat[0]$_SDFFE_PP0P_/CLK", "314.7"
   "u_ch4", "fast", "u_ch4/u_window.is_write[15]$_DFFE_PP_/CLK", "311.7"
   "u_ch4", "fast", "u_ch4/u_window.bank[15][1]$_DFFE_PP_/CLK", "311.8"
   "u_ch4", "fast", "u_ch4/u_window.bank[15][3]$_DFFE_PP_/CLK", "311.8"
   "u_ch4", "fast", "u_ch4/u_ecc_enc.g_sum[9].g_group[3].g_used.sum_q$_DFF_P_/CLK", "323.6"
   "u_ch4", "fast", "u_ch4/u_write_sequencer.beat[1]$_SDFFE_PP0P_/CLK", "323.6"
   "u_ch4", "fast", "u_ch4/u_write_sequencer.beat[0]$_SDFFE_PP0P_/CLK", "323.6"
   "u_ch5", "fast", "u_ch5/u_window.is_write[15]$_DFFE_PP_/CLK", "325.0"
   "u_ch5", "fast", "u_ch5/u_window.bank[15][1]$_DFFE_PP_/CLK", "325.1"
   "u_ch5", "fast", "u_ch5/u_window.bank[15][3]$_DFFE_PP_/CLK", "325.1"
   "u_ch5", "fast", "u_ch5/u_ecc_enc.g_sum[9].g_group[3].g_used.sum_q$_DFF_P_/CLK", "336.9"
   "u_ch5", "fast", "u_ch5/u_write_sequencer.beat[1]$_SDFFE_PP0P_/CLK", "336.9"
   "u_ch5", "fast", "u_ch5/u_write_sequencer.beat[0]$_SDFFE_PP0P_/CLK", "337.0"
   "u_ch6", "fast", "u_ch6/u_window.is_write[15]$_DFFE_PP_/CLK", "309.7"
   "u_ch6", "fast", "u_ch6/u_window.bank[15][1]$_DFFE_PP_/CLK", "309.8"
   "u_ch6", "fast", "u_ch6/u_window.bank[15][3]$_DFFE_PP_/CLK", "309.9"
   "u_ch6", "fast", "u_ch6/u_ecc_enc.g_sum[9].g_group[3].g_used.sum_q$_DFF_P_/CLK", "321.7"
   "u_ch6", "fast", "u_ch6/u_write_sequencer.beat[1]$_SDFFE_PP0P_/CLK", "321.7"
   "u_ch6", "fast", "u_ch6/u_write_sequencer.beat[0]$_SDFFE_PP0P_/CLK", "321.7"
   "u_ch7", "fast", "u_ch7/u_window.is_write[15]$_DFFE_PP_/CLK", "303.2"
   "u_ch7", "fast", "u_ch7/u_window.bank[15][1]$_DFFE_PP_/CLK", "303.3"
   "u_ch7", "fast", "u_ch7/u_window.bank[15][3]$_DFFE_PP_/CLK", "303.4"
   "u_ch7", "fast", "u_ch7/u_ecc_enc.g_sum[9].g_group[3].g_used.sum_q$_DFF_P_/CLK", "315.2"
   "u_ch7", "fast", "u_ch7/u_write_sequencer.beat[1]$_SDFFE_PP0P_/CLK", "315.2"
   "u_ch7", "fast", "u_ch7/u_write_sequencer.beat[0]$_SDFFE_PP0P_/CLK", "315.2"

Ports against an outside clock balanced to 595 ps at SS
---------------------------------------------------------

At FF the outside clock is the cap scaled by the ratio of the flat mean insertion at FF to that at SS.

.. csv-table::
   :header: "port group", "corner", "outside clock ps", "check", "slack ps", "startpoint", "endpoint", "result"

   "tm inputs", "fast", "359.9", "setup", "256.4", "tm_enq_valid", "u_queue_engine.u_tm_ingress.enq_ready$_SDFF_PP0_/D", "pass"
   "tm inputs", "fast", "359.9", "hold", "121.5", "tm_enq_valid", "u_queue_engine.u_tm_ingress.enq_ready$_SDFF_PP0_/D", "pass"
   "tm outputs", "fast", "359.9", "setup", "375.0", "u_tm_egress.output_n[223]$_DFF_P_/QN", "tm_cell_data[223]", "pass"
   "tm outputs", "fast", "359.9", "hold", "21.3", "u_tm_egress.output_n[54]$_DFF_P_/QN", "tm_cell_data[54]", "pass"
   "ca outputs", "fast", "359.9", "setup", "456.5", "u_ch0/u_window.ca_bank[3]$_SDFF_PP0_/QN", "ch0_ca_bank[3]", "pass"
   "ca outputs", "fast", "359.9", "hold", "68.5", "u_ch3/u_window.ca_addr[1]$_SDFF_PP0_/QN", "ch3_ca_addr[1]", "pass"
   "tm inputs", "slow", "595.0", "setup", "46.5", "tm_enq_data[0]", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[0]$_DFF_P_/D", "pass"
   "tm inputs", "slow", "595.0", "hold", "222.3", "tm_enq_valid", "u_queue_engine.u_tm_ingress.enq_ready$_SDFF_PP0_/D", "pass"
   "tm outputs", "slow", "595.0", "setup", "171.5", "u_tm_egress.output_n[195]$_DFF_P_/QN", "tm_cell_data[195]", "pass"
   "tm outputs", "slow", "595.0", "hold", "68.4", "u_tm_egress.output_n[54]$_DFF_P_/QN", "tm_cell_data[54]", "pass"
   "ca outputs", "slow", "595.0", "setup", "257.8", "u_ch0/u_window.ca_addr[7]$_SDFF_PP0_/QN", "ch0_ca_addr[7]", "pass"
   "ca outputs", "slow", "595.0", "hold", "155.3", "u_ch3/u_window.ca_bank[0]$_SDFF_PP0_/QN", "ch3_ca_bank[0]", "pass"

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

* celestite flat at the fast corner: 6_final.v with FF.spef, partition signoff/channel/parasitics/FF.spef
* celestite flat at the slow corner: 6_final.v with SS.spef, partition signoff/channel/parasitics/SS.spef
* channel alone at the fast corner: 6_final.v with FF.spef
* channel alone at the slow corner: 6_final.v with SS.spef

::

   clock_report: PASS, channel alone fast: clk_core 3814 sinks 87.9..99.9 ps (mean 92.9, skew 12.0)
   clock_report: PASS, channel alone slow: clk_core 3814 sinks 157.4..170.0 ps (mean 163.5, skew 12.6)
   clock_report: PASS, celestite flat fast: clk_core 53362 sinks 302.7..347.0 ps (mean 322.3, skew 44.3)
   clock_report: PASS, celestite flat slow: clk_core 53362 sinks 499.1..571.7 ps (mean 532.9, skew 72.6)
