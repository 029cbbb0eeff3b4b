.. made by scripts/sta_tables.tcl from the rows of scripts/clock_report.tcl, run: partition 6_final, top 6_final

Clock insertion and threshold flavours
======================================

clk_core insertion from its port, midway between early and late arrival, at every flop
and SRAM clock pin (limits: at most 595 ps, skew at most 100 ps; sinks outside 495 to 595 ps are counted).

.. csv-table::
   :header: "level", "corner", "sinks", "min ps", "mean ps", "max ps", "skew ps", "outside", "result"

   "channel", "fast", "3814", "84.6", "90.8", "95.9", "11.3", "3814", "pass"
   "all", "fast", "3814", "84.6", "90.8", "95.9", "11.3", "3814", "pass"
   "channel", "slow", "3814", "151.9", "158.2", "162.3", "10.5", "3814", "pass"
   "all", "slow", "3814", "151.9", "158.2", "162.3", "10.5", "3814", "pass"
   "celestite", "fast", "12851", "327.1", "338.7", "353.8", "26.7", "12851", "pass"
   "u_ch0", "fast", "3814", "310.7", "316.9", "322.0", "11.3", "3814", "pass"
   "u_ch1", "fast", "3814", "332.7", "338.9", "343.9", "11.3", "3814", "pass"
   "u_ch2", "fast", "3814", "307.1", "313.3", "318.4", "11.3", "3814", "pass"
   "u_ch3", "fast", "3814", "336.9", "343.1", "348.2", "11.3", "3814", "pass"
   "u_ch4", "fast", "3814", "313.8", "320.0", "325.1", "11.3", "3814", "pass"
   "u_ch5", "fast", "3814", "335.8", "342.0", "347.1", "11.3", "3814", "pass"
   "u_ch6", "fast", "3814", "309.2", "315.4", "320.5", "11.3", "3814", "pass"
   "u_ch7", "fast", "3814", "339.8", "346.0", "351.1", "11.3", "3814", "pass"
   "all", "fast", "43363", "307.1", "332.2", "353.8", "46.7", "43363", "pass"
   "celestite", "slow", "12851", "551.1", "566.5", "587.6", "36.5", "0", "pass"
   "u_ch0", "slow", "3814", "523.1", "529.5", "533.6", "10.5", "0", "pass"
   "u_ch1", "slow", "3814", "556.7", "563.1", "567.2", "10.5", "0", "pass"
   "u_ch2", "slow", "3814", "511.4", "517.7", "521.8", "10.5", "0", "pass"
   "u_ch3", "slow", "3814", "567.1", "573.5", "577.6", "10.5", "0", "pass"
   "u_ch4", "slow", "3814", "526.4", "532.7", "536.8", "10.5", "0", "pass"
   "u_ch5", "slow", "3814", "563.0", "569.3", "573.4", "10.4", "0", "pass"
   "u_ch6", "slow", "3814", "515.7", "522.1", "526.2", "10.5", "0", "pass"
   "u_ch7", "slow", "3814", "571.5", "577.9", "582.0", "10.5", "0", "pass"
   "all", "slow", "43363", "511.4", "553.6", "587.6", "76.2", "0", "pass"

Sinks outside the window (the three earliest and latest of each level)
----------------------------------------------------------------------

.. csv-table::
   :header: "level", "corner", "clock pin", "insertion ps"

   "channel", "fast", "u_window.is_write[17]$_DFFE_PP_/CLK", "84.6"
   "channel", "fast", "u_window.bank[15][1]$_DFFE_PP_/CLK", "84.6"
   "channel", "fast", "u_window.bank[17][2]$_DFFE_PP_/CLK", "84.7"
   "channel", "fast", "u_wr_lane1.wr_data[0]$_DFF_P_/CLK", "95.7"
   "channel", "fast", "u_wr_lane1.wr_data[8]$_DFF_P_/CLK", "95.9"
   "channel", "fast", "u_wr_lane1.wr_data[6]$_DFF_P_/CLK", "95.9"
   "channel", "slow", "u_window.age[67]$_DFFE_PP_/CLK", "151.9"
   "channel", "slow", "u_window.age[25]$_DFFE_PP_/CLK", "151.9"
   "channel", "slow", "u_window.age[66]$_DFFE_PP_/CLK", "152.0"
   "channel", "slow", "u_wbuf.g_entry[5].entry[76]$_DFF_P_/CLK", "162.3"
   "channel", "slow", "u_wbuf.g_entry[5].entry[241]$_DFF_P_/CLK", "162.3"
   "channel", "slow", "u_wbuf.g_entry[5].entry[243]$_DFF_P_/CLK", "162.3"
   "celestite", "fast", "u_queue_engine.u_tm_ingress.g_enq_entry[2].entry_data[119]$_DFF_P_/CLK", "327.1"
   "celestite", "fast", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[184]$_DFF_P_/CLK", "327.2"
   "celestite", "fast", "u_queue_engine.u_tm_ingress.g_enq_entry[2].entry_data[136]$_DFF_P_/CLK", "327.3"
   "celestite", "fast", "u_queue_engine.u_alloc.g_pool[4].u_pool.u_macro/wclk", "353.5"
   "celestite", "fast", "u_queue_engine.u_alloc.g_pool[4].u_pool.u_macro/rclk", "353.8"
   "celestite", "fast", "u_queue_engine.u_alloc.g_pool[4].u_pool.u_macro/rclk", "353.8"
   "u_ch0", "fast", "u_ch0/u_window.is_write[17]$_DFFE_PP_/CLK", "310.7"
   "u_ch0", "fast", "u_ch0/u_window.bank[15][1]$_DFFE_PP_/CLK", "310.7"
   "u_ch0", "fast", "u_ch0/u_window.bank[17][2]$_DFFE_PP_/CLK", "310.8"
   "u_ch0", "fast", "u_ch0/u_wr_lane1.wr_data[0]$_DFF_P_/CLK", "321.8"
   "u_ch0", "fast", "u_ch0/u_wr_lane1.wr_data[8]$_DFF_P_/CLK", "322.0"
   "u_ch0", "fast", "u_ch0/u_wr_lane1.wr_data[6]$_DFF_P_/CLK", "322.0"
   "u_ch1", "fast", "u_ch1/u_window.is_write[17]$_DFFE_PP_/CLK", "332.7"
   "u_ch1", "fast", "u_ch1/u_window.bank[15][1]$_DFFE_PP_/CLK", "332.7"
   "u_ch1", "fast", "u_ch1/u_window.bank[17][2]$_DFFE_PP_/CLK", "332.7"
   "u_ch1", "fast", "u_ch1/u_wr_lane1.wr_data[0]$_DFF_P_/CLK", "343.8"
   "u_ch1", "fast", "u_ch1/u_wr_lane1.wr_data[8]$_DFF_P_/CLK", "343.9"
   "u_ch1", "fast", "u_ch1/u_wr_lane1.wr_data[6]$_DFF_P_/CLK", "343.9"
   "u_ch2", "fast", "u_ch2/u_window.is_write[17]$_DFFE_PP_/CLK", "307.1"
   "u_ch2", "fast", "u_ch2/u_window.bank[15][1]$_DFFE_PP_/CLK", "307.2"
   "u_ch2", "fast", "u_ch2/u_window.bank[17][2]$_DFFE_PP_/CLK", "307.2"
   "u_ch2", "fast", "u_ch2/u_wr_lane1.wr_data[0]$_DFF_P_/CLK", "318.3"
   "u_ch2", "fast", "u_ch2/u_wr_lane1.wr_data[8]$_DFF_P_/CLK", "318.4"
   "u_ch2", "fast", "u_ch2/u_wr_lane1.wr_data[6]$_DFF_P_/CLK", "318.4"
   "u_ch3", "fast", "u_ch3/u_window.is_write[17]$_DFFE_PP_/CLK", "336.9"
   "u_ch3", "fast", "u_ch3/u_window.bank[15][1]$_DFFE_PP_/CLK", "336.9"
   "u_ch3", "fast", "u_ch3/u_window.bank[17][2]$_DFFE_PP_/CLK", "336.9"
   "u_ch3", "fast", "u_ch3/u_wr_lane1.wr_data[0]$_DFF_P_/CLK", "348.0"
   "u_ch3", "fast", "u_ch3/u_wr_lane1.wr_data[8]$_DFF_P_/CLK", "348.1"
   "u_ch3", "fast", "u_ch3/u_wr_lane1.wr_data[6]$_DFF_P_/CLK", "348.2"
   "u_ch4", "fast", "u_ch4/u_window.is_write[17]$_DFFE_PP_/CLK", "313.8"
   "u_ch4", "fast", "u_ch4/u_window.bank[15][1]$_DFFE_PP_/CLK", "313.8"
   "u_ch4", "fast", "u_ch4/u_window.bank[17][2]$_DFFE_PP_/CLK", "313.8"
   "u_ch4", "fast", "u_ch4/u_wr_lane1.wr_data[0]$_DFF_P_/CLK", "324.9"
   "u_ch4", "fast", "u_ch4/u_wr_lane1.wr_data[8]$_DFF_P_/CLK", "325.0"
   "u_ch4", "fast", "u_ch4/u_wr_lane1.wr_data[6]$_DFF_P_/CLK", "325.1"
   "u_ch5", "fast", "u_ch5/u_window.is_write[17]$_DFFE_PP_/CLK", "335.8"
   "u_ch5", "fast", "u_ch5/u_window.bank[15][1]$_DFFE_PP_/CLK", "335.9"
   "u_ch5", "fast", "u_ch5/u_window.bank[17][2]$_DFFE_PP_/CLK", "335.9"
   "u_ch5", "fast", "u_ch5/u_wr_lane1.wr_data[0]$_DFF_P_/CLK", "347.0"
   "u_ch5", "fast", "u_ch5/u_wr_lane1.wr_data[8]$_DFF_P_/CLK", "347.1"
   "u_ch5", "fast", "u_ch5/u_wr_lane1.wr_data[6]$_DFF_P_/CLK", "347.1"
   "u_ch6", "fast", "u_ch6/u_window.is_write[17]$_DFFE_PP_/CLK", "309.2"
   "u_ch6", "fast", "u_ch6/u_window.bank[15][1]$_DFFE_PP_/CLK", "309.2"
   "u_ch6", "fast", "u_ch6/u_window.bank[17][2]$_DFFE_PP_/CLK", "309.3"
   "u_ch6", "fast", "u_ch6/u_wr_lane1.wr_data[0]$_DFF_P_/CLK", "320.3"
   "u_ch6", "fast", "u_ch6/u_wr_lane1.wr_data[8]$_DFF_P_/CLK", "320.4"
   "u_ch6", "fast", "u_ch6/u_wr_lane1.wr_data[6]$_DFF_P_/CLK", "320.5"
   "u_ch7", "fast", "u_ch7/u_window.is_write[17]$_DFFE_PP_/CLK", "339.8"
   "u_ch7", "fast", "u_ch7/u_window.bank[15][1]$_DFFE_PP_/CLK", "339.8"
   "u_ch7", "fast", "u_ch7/u_window.bank[17][2]$_DFFE_PP_/CLK", "339.8"
   "u_ch7", "fast", "u_ch7/u_wr_lane1.wr_data[0]$_DFF_P_/CLK", "350.9"
   "u_ch7", "fast", "u_ch7/u_wr_lane1.wr_data[8]$_DFF_P_/CLK", "351.0"
   "u_ch7", "fast", "u_ch7/u_wr_lane1.wr_data[6]$_DFF_P_/CLK", "351.1"

Ports against an outside clock of 595 ps insertion
-----------------------------------------------------

.. csv-table::
   :header: "port group", "corner", "check", "slack ps", "startpoint", "endpoint", "result"

   "tm inputs", "fast", "setup", "1.5", "tm_enq_valid", "u_queue_engine.u_tm_ingress.g_enq_entry[0].u_gate.u_icg/ENA", "pass"
   "tm inputs", "fast", "hold", "325.8", "tm_cell_ready", "u_tm_egress.skid_write[1]$_SDFFE_PP0P_/D", "pass"
   "tm outputs", "fast", "setup", "562.0", "ports_open$_DFF_P_/QN", "tm_cell_valid", "pass"
   "tm outputs", "fast", "hold", "-178.0", "u_tm_egress.output_n[253]$_DFF_P_/QN", "tm_cell_data[253]", "fail"
   "ca outputs", "fast", "setup", "721.7", "u_ch7/u_window.ca_cmd[0]$_SDFF_PP0_/QN", "ch7_ca_cmd[0]", "pass"
   "ca outputs", "fast", "hold", "-227.6", "u_ch2/u_window.ca_cmd[1]$_SDFF_PP0_/QN", "ch2_ca_cmd[1]", "fail"
   "tm inputs", "slow", "setup", "24.3", "tm_enq_data[89]", "u_queue_engine.u_tm_ingress.g_enq_entry[0].entry_data[89]$_DFF_P_/D", "pass"
   "tm inputs", "slow", "hold", "155.7", "tm_enq_valid", "u_queue_engine.u_tm_ingress.enq_held[0]$_SDFF_PP0_/D", "pass"
   "tm outputs", "slow", "setup", "114.2", "ports_open$_DFF_P_/QN", "tm_cell_valid", "pass"
   "tm outputs", "slow", "hold", "126.5", "u_tm_egress.output_n[253]$_DFF_P_/QN", "tm_cell_data[253]", "pass"
   "ca outputs", "slow", "setup", "328.6", "u_ch7/u_window.ca_addr[0]$_SDFF_PP0_/QN", "ch7_ca_addr[0]", "pass"
   "ca outputs", "slow", "hold", "44.1", "u_ch2/u_window.ca_cmd[1]$_SDFF_PP0_/QN", "ch2_ca_cmd[1]", "pass"

SLVT share of the cells with a timing model (limit 35%)
----------------------------------------------------------

.. csv-table::
   :header: "level", "cells", "SLVT", "LVT", "RVT", "SLVT %", "result"

   "all", "214319", "11834", "11228", "191257", "5.5", "pass"
   "celestite", "74967", "9066", "7132", "58769", "12.1", "pass"
   "channel", "17419", "346", "512", "16561", "2.0", "pass"
   "u_ch0", "17419", "346", "512", "16561", "2.0", "pass"
   "u_ch1", "17419", "346", "512", "16561", "2.0", "pass"
   "u_ch2", "17419", "346", "512", "16561", "2.0", "pass"
   "u_ch3", "17419", "346", "512", "16561", "2.0", "pass"
   "u_ch4", "17419", "346", "512", "16561", "2.0", "pass"
   "u_ch5", "17419", "346", "512", "16561", "2.0", "pass"
   "u_ch6", "17419", "346", "512", "16561", "2.0", "pass"
   "u_ch7", "17419", "346", "512", "16561", "2.0", "pass"

Sessions
--------

* celestite flat at the fast corner: 6_final.v with 6_final.spef, partition signoff/channel.full/parasitics/FF.spef
* celestite flat at the slow corner: 6_final.v with 6_final.spef, partition signoff/channel.full/parasitics/SS.spef
* channel alone at the fast corner: 6_final.v with FF.spef
* channel alone at the slow corner: 6_final.v with SS.spef

::

   clock_report: PASS, channel alone fast: clk_core 3814 sinks 84.6..95.9 ps (mean 90.8, skew 11.3)
   clock_report: PASS, channel alone slow: clk_core 3814 sinks 151.9..162.3 ps (mean 158.2, skew 10.5)
   clock_report: FAIL, celestite flat fast: clk_core 43363 sinks 307.1..353.8 ps (mean 332.2, skew 46.7), missed: tm outputs min, ca outputs min
   clock_report: PASS, celestite flat slow: clk_core 43363 sinks 511.4..587.6 ps (mean 553.6, skew 76.2)
