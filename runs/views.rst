.. made by scripts/views_table.tcl from the rows of scripts/views_test.tcl, run: partition 6_final, top 6_final

Hand-off views against flat timing
==================================

The top's LEF abstract and Liberty model are read into a session of their own with a wrapper that
passes every port of ``celestite`` straight through, and timed in the functional mode. The flat top
is timed with the same port budgets, once with the parasitics of the other timing checks and once
with the layout's own, from which the views were written. In every session the budgets on
``clk_core`` and ``pclk`` count from the clock edge at the port plus an outside tree latency, which is
the mean insertion that the first flat session measures at the corner. The constraints' derates
apply to the model's delay arcs as to any cell, and its setup and hold arcs are used as written. A
difference is the views' slack minus the flat slack, so a positive one means that the views are
optimistic.

.. csv-table::
   :header: "corner", "clock", "outside latency ps"

   "slow", "clk_core", "532.9"
   "slow", "pclk", "150.3"
   "fast", "clk_core", "322.3"
   "fast", "pclk", "86.0"

The 37 clock and test control ports are not compared. The slack of a clock port in
the flat top is that of every path its clock launches, which the model hides, and the test controls
are held constant in this mode.

Port groups
-----------

Worst slack of each group against the flat top with the parasitics of the other timing checks, and
the spread of the differences port by port.

.. csv-table::
   :header: "port group", "mode", "corner", "ports", "setup views ps", "setup flat ps", "difference ps", "per port", "hold views ps", "hold flat ps", "difference ps", "per port"

   "tm inputs", "func", "slow", "277", "101.1", "108.7", "-7.6", "-11.1 to -3.3", "166.3", "160.1", "6.2", "4.2 to 11.6"
   "tm outputs", "func", "slow", "270", "103.4", "109.3", "-5.9", "-13.9 to 1.6", "129.6", "130.5", "-1.0", "-1.9 to 9.3"
   "ca outputs", "func", "slow", "208", "197.6", "195.7", "1.9", "-2.6 to 3.6", "215.2", "217.4", "-2.2", "-3.8 to 1.8"
   "read lane inputs", "func", "slow", "592", "212.0", "215.5", "-3.5", "-3.9 to 0.4", "145.1", "145.4", "-0.3", "-0.8 to 1.5"
   "write lane outputs", "func", "slow", "592", "21.5", "49.2", "-27.6", "-29.6 to -24.1", "32.8", "58.2", "-25.4", "-25.9 to -20.2"
   "APB inputs", "func", "slow", "47", "2149.5", "2153.0", "-3.6", "-4.2 to 0.6", "231.3", "231.7", "-0.3", "-0.5 to 1.6"
   "APB outputs", "func", "slow", "34", "2693.6", "2699.6", "-6.0", "-6.1 to -1.6", "173.4", "169.5", "3.9", "1.0 to 5.0"
   "scan inputs", "func", "slow", "36", "178.2", "187.8", "-9.7", "-17.2 to -6.0", "119.7", "107.9", "11.8", "6.9 to 15.0"
   "scan outputs", "func", "slow", "36", "121.3", "127.7", "-6.4", "-7.7 to 6.1", "78.3", "81.9", "-3.6", "-6.0 to 7.4"
   "reset inputs", "func", "slow", "2", "838.0", "635.9", "202.1", "201.4 to 202.1", "none", "none", "none", "none"
   "tm inputs", "func", "fast", "277", "287.9", "294.0", "-6.1", "-8.6 to -4.6", "89.2", "83.9", "5.4", "4.7 to 9.0"
   "tm outputs", "func", "fast", "270", "336.9", "337.4", "-0.5", "-2.6 to 3.8", "55.2", "58.9", "-3.7", "-3.9 to 1.8"
   "ca outputs", "func", "fast", "208", "423.7", "418.9", "4.8", "2.6 to 5.6", "101.6", "106.1", "-4.5", "-5.6 to -2.6"
   "read lane inputs", "func", "fast", "592", "350.4", "352.1", "-1.6", "-1.6 to 0.2", "131.5", "131.4", "0.0", "-0.3 to 1.2"
   "write lane outputs", "func", "fast", "592", "57.8", "76.2", "-18.4", "-19.0 to -16.3", "86.5", "101.9", "-15.4", "-15.9 to -12.6"
   "APB inputs", "func", "fast", "47", "2581.5", "2583.1", "-1.7", "-2.0 to 0.2", "113.0", "113.3", "-0.3", "-0.3 to 0.5"
   "APB outputs", "func", "fast", "34", "2840.1", "2842.4", "-2.3", "-2.6 to -0.6", "75.8", "74.1", "1.7", "0.5 to 2.1"
   "scan inputs", "func", "fast", "36", "392.1", "399.0", "-6.9", "-11.2 to -6.0", "49.9", "40.4", "9.5", "6.5 to 11.1"
   "scan outputs", "func", "fast", "36", "370.0", "368.0", "2.0", "-0.0 to 6.7", "32.9", "38.0", "-5.1", "-6.6 to -0.6"
   "reset inputs", "func", "fast", "2", "962.4", "895.2", "67.2", "67.2 to 67.6", "none", "none", "none", "none"

Ports more optimistic in the views than 10.0 ps
-----------------------------------------------

.. csv-table::
   :header: "port", "corner", "check", "views ps", "flat ps", "difference ps", "flat endpoint"

   "presetn", "slow", "setup", "838.0", "635.9", "202.1", "_068043_/B"
   "rst_n", "slow", "setup", "845.9", "644.6", "201.4", "_068097_/B"
   "rst_n", "fast", "setup", "966.5", "898.9", "67.6", "_068097_/B"
   "presetn", "fast", "setup", "962.4", "895.2", "67.2", "_068043_/B"
   "scan_in[1]", "slow", "hold", "242.5", "227.6", "15.0", "scan_retime_in_u_ch0_1/D"
   "scan_in[0]", "slow", "hold", "248.5", "233.8", "14.6", "scan_retime_in_u_ch0_0/D"
   "scan_in[8]", "slow", "hold", "242.7", "228.1", "14.5", "scan_retime_in_u_ch2_0/D"
   "scan_in[9]", "slow", "hold", "226.1", "211.7", "14.3", "scan_retime_in_u_ch2_1/D"
   "scan_in[18]", "slow", "hold", "246.6", "233.1", "13.4", "scan_retime_in_u_ch4_2/D"
   "scan_in[4]", "slow", "hold", "274.1", "261.1", "13.0", "scan_retime_in_u_ch1_0/D"
   "scan_in[22]", "slow", "hold", "231.7", "219.4", "12.3", "scan_retime_in_u_ch5_2/D"
   "scan_in[20]", "slow", "hold", "119.7", "107.9", "11.8", "scan_retime_in_u_ch5_0/D"
   "tm_enq_data[145]", "slow", "hold", "231.4", "219.9", "11.6", "u_queue_engine.u_tm_ingress.g_enq_entry[0].entry_data[145]$_DFF_P_/D"
   "scan_in[14]", "slow", "hold", "235.0", "223.4", "11.6", "scan_retime_in_u_ch3_2/D"
   "scan_in[19]", "slow", "hold", "225.9", "214.4", "11.5", "scan_retime_in_u_ch4_3/D"
   "scan_in[28]", "slow", "hold", "238.9", "227.8", "11.1", "scan_retime_in_u_ch7_0/D"
   "scan_in[0]", "fast", "hold", "136.7", "125.5", "11.1", "scan_retime_in_u_ch0_0/D"
   "scan_in[8]", "fast", "hold", "116.3", "105.3", "11.1", "scan_retime_in_u_ch2_0/D"
   "scan_in[9]", "fast", "hold", "112.2", "101.1", "11.1", "scan_retime_in_u_ch2_1/D"
   "scan_in[25]", "slow", "hold", "248.7", "237.7", "11.0", "scan_retime_in_u_ch6_1/D"
   "scan_in[26]", "slow", "hold", "254.7", "243.8", "10.9", "scan_retime_in_u_ch6_2/D"
   "scan_in[30]", "slow", "hold", "228.3", "217.4", "10.9", "scan_retime_in_u_ch7_2/D"
   "scan_in[27]", "slow", "hold", "252.8", "242.1", "10.8", "scan_retime_in_u_ch6_3/D"
   "tm_enq_data[168]", "slow", "hold", "232.5", "221.8", "10.7", "u_queue_engine.u_tm_ingress.g_enq_entry[2].entry_data[168]$_DFF_P_/D"
   "scan_in[21]", "slow", "hold", "232.5", "221.8", "10.7", "scan_retime_in_u_ch5_1/D"
   "scan_in[23]", "slow", "hold", "230.9", "220.2", "10.7", "scan_retime_in_u_ch5_3/D"
   "scan_in[24]", "slow", "hold", "241.6", "230.9", "10.7", "scan_retime_in_u_ch6_0/D"
   "scan_in[1]", "fast", "hold", "128.9", "118.2", "10.7", "scan_retime_in_u_ch0_1/D"
   "scan_in[5]", "slow", "hold", "248.9", "238.3", "10.6", "scan_retime_in_u_ch1_1/D"
   "tm_enq_data[135]", "slow", "hold", "228.7", "218.4", "10.3", "u_queue_engine.u_tm_ingress.g_enq_entry[0].entry_data[135]$_DFF_P_/D"
   "scan_in[18]", "fast", "hold", "129.6", "119.3", "10.3", "scan_retime_in_u_ch4_2/D"
   "scan_in[7]", "slow", "hold", "247.5", "237.3", "10.2", "scan_retime_in_u_ch1_3/D"
   "tm_enq_data[59]", "slow", "hold", "213.6", "203.6", "10.1", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[59]$_DFF_P_/D"
   "scan_in[12]", "slow", "hold", "229.6", "219.5", "10.1", "scan_retime_in_u_ch3_0/D"

Ports timed at one level only
-----------------------------

None.

Against the layout's own parasitics
-----------------------------------

The same comparison with the flat top on the parasitics from which the views were written.
4 port checks are more optimistic in the views than 10.0 ps.

.. csv-table::
   :header: "port group", "mode", "corner", "ports", "setup views ps", "setup flat ps", "difference ps", "per port", "hold views ps", "hold flat ps", "difference ps", "per port"

   "tm inputs", "func", "slow", "277", "101.1", "101.1", "0.0", "-0.5 to 0.1", "166.3", "166.3", "0.0", "-0.1 to 0.4"
   "tm outputs", "func", "slow", "270", "103.4", "103.7", "-0.2", "-1.1 to -0.2", "129.6", "130.2", "-0.6", "-1.4 to -0.0"
   "ca outputs", "func", "slow", "208", "197.6", "199.4", "-1.8", "-2.2 to -1.1", "215.2", "215.4", "-0.2", "-0.6 to 1.1"
   "read lane inputs", "func", "slow", "592", "212.0", "212.2", "-0.2", "-0.3 to 0.2", "145.1", "145.3", "-0.2", "-0.3 to 0.2"
   "write lane outputs", "func", "slow", "592", "21.5", "47.7", "-26.2", "-27.4 to -23.2", "32.8", "59.8", "-27.1", "-27.2 to -22.8"
   "APB inputs", "func", "slow", "47", "2149.5", "2149.5", "0.0", "-0.0 to 0.1", "231.3", "231.4", "-0.1", "-0.1 to -0.0"
   "APB outputs", "func", "slow", "34", "2693.6", "2694.1", "-0.5", "-0.6 to -0.3", "173.4", "173.4", "0.0", "-0.0 to -0.0"
   "scan inputs", "func", "slow", "36", "178.2", "178.1", "0.0", "-2.0 to 0.0", "119.7", "118.7", "1.0", "-0.1 to 1.9"
   "scan outputs", "func", "slow", "36", "121.3", "121.6", "-0.3", "-0.8 to -0.2", "78.3", "78.4", "-0.1", "-1.4 to -0.1"
   "reset inputs", "func", "slow", "2", "838.0", "634.7", "203.3", "202.1 to 203.3", "none", "none", "none", "none"
   "tm inputs", "func", "fast", "277", "287.9", "287.9", "0.0", "-0.4 to 0.0", "89.2", "89.1", "0.2", "-0.1 to 0.3"
   "tm outputs", "func", "fast", "270", "336.9", "337.2", "-0.3", "-0.9 to -0.2", "55.2", "55.5", "-0.2", "-0.8 to 0.1"
   "ca outputs", "func", "fast", "208", "423.7", "424.4", "-0.7", "-1.3 to -0.5", "101.6", "101.6", "0.1", "-0.2 to 0.5"
   "read lane inputs", "func", "fast", "592", "350.4", "350.7", "-0.3", "-0.3 to 0.1", "131.5", "131.5", "-0.1", "-0.2 to 0.3"
   "write lane outputs", "func", "fast", "592", "57.8", "74.8", "-17.0", "-17.4 to -15.0", "86.5", "103.5", "-16.9", "-17.0 to -14.4"
   "APB inputs", "func", "fast", "47", "2581.5", "2581.5", "0.0", "-0.0 to -0.0", "113.0", "113.1", "-0.1", "-0.1 to -0.0"
   "APB outputs", "func", "fast", "34", "2840.1", "2840.3", "-0.2", "-0.2 to -0.1", "75.8", "75.7", "0.0", "0.0 to 0.0"
   "scan inputs", "func", "fast", "36", "392.1", "392.1", "0.0", "-1.5 to 0.0", "49.9", "49.1", "0.8", "-0.1 to 1.5"
   "scan outputs", "func", "fast", "36", "370.0", "370.2", "-0.2", "-0.7 to -0.1", "32.9", "32.9", "0.0", "-0.8 to 0.0"
   "reset inputs", "func", "fast", "2", "962.4", "894.7", "67.7", "67.7 to 67.9", "none", "none", "none", "none"

.. csv-table::
   :header: "port", "corner", "check", "views ps", "flat ps", "difference ps", "flat endpoint"

   "presetn", "slow", "setup", "838.0", "634.7", "203.3", "_068043_/B"
   "rst_n", "slow", "setup", "845.9", "643.9", "202.1", "_068097_/B"
   "rst_n", "fast", "setup", "966.5", "898.6", "67.9", "_068097_/B"
   "presetn", "fast", "setup", "962.4", "894.7", "67.7", "_068043_/B"

Liberty arcs of sample ports
----------------------------

For an input, the setup or hold time that the port sees against the clock edge at the clock's source.
For an output, the delay from the launching clock edge to the port. The Liberty column is the model's
own arc, a check as written and a delay with the session's derate. The views column adds the drivers
that the constraints put on the wrapper's ports. The clock columns give the latency of a generated
capture clock (``chN_wckL`` for a write lane). The views have no common clock path to credit, so the
flat CRPR is part of the slack difference. The flat top has the parasitics of the other timing checks.

.. csv-table::
   :header: "port", "corner", "arc", "Liberty ps", "views ps", "flat ps", "views optimistic by ps", "clock views ps", "clock flat ps", "CRPR flat ps", "slack difference ps"

   "tm_enq_valid", "slow", "setup time", "-130.6", "-132.6", "-138.3", "-5.7", "none", "none", "0.0", "-6.2"
   "tm_enq_valid", "slow", "hold time", "362.8", "365.7", "371.4", "5.8", "none", "none", "0.0", "6.2"
   "tm_enq_data[145]", "slow", "setup time", "-124.5", "-126.5", "-136.7", "-10.2", "none", "none", "0.0", "-10.7"
   "tm_enq_data[145]", "slow", "hold time", "293.8", "296.7", "307.8", "11.1", "none", "none", "0.0", "11.6"
   "tm_cell_data[220]", "slow", "setup delay", "1002.6", "1005.4", "995.6", "-9.9", "none", "none", "0.0", "-9.9"
   "tm_cell_data[220]", "slow", "hold delay", "870.3", "872.4", "866.1", "6.3", "none", "none", "0.0", "6.3"
   "tm_cell_valid", "slow", "setup delay", "968.9", "971.8", "965.4", "-6.3", "none", "none", "0.0", "-6.3"
   "tm_cell_valid", "slow", "hold delay", "775.7", "777.7", "776.1", "1.6", "none", "none", "0.0", "1.6"
   "ch0_ca_addr[7]", "slow", "setup delay", "958.4", "961.2", "963.2", "2.0", "none", "none", "0.0", "1.9"
   "ch0_ca_addr[7]", "slow", "hold delay", "808.5", "810.6", "813.1", "-2.5", "none", "none", "0.0", "-2.5"
   "ch3_rd0_data[0]", "slow", "setup time", "99.6", "92.8", "91.8", "-1.0", "none", "none", "0.0", "-1.0"
   "ch3_rd0_data[0]", "slow", "hold time", "-19.5", "-10.9", "-11.5", "-0.6", "none", "none", "0.0", "-0.6"
   "ch3_wr0_data[0]", "slow", "setup delay", "639.4", "642.2", "649.0", "6.7", "551.9", "560.2", "22.6", "-24.2"
   "ch3_wr0_data[0]", "slow", "hold delay", "545.7", "547.8", "554.8", "-7.1", "653.7", "661.7", "22.6", "-21.6"
   "apb_wdata[0]", "slow", "setup time", "218.9", "216.8", "216.9", "0.1", "none", "none", "0.0", "0.1"
   "apb_wdata[0]", "slow", "hold time", "-97.7", "-94.8", "-94.8", "0.0", "none", "none", "0.0", "0.0"
   "apb_rdata[0]", "slow", "setup delay", "418.9", "421.7", "415.7", "-6.0", "none", "none", "0.0", "-6.0"
   "apb_rdata[0]", "slow", "hold delay", "348.2", "350.3", "345.5", "4.8", "none", "none", "0.0", "4.8"
   "scan_in[20]", "slow", "setup time", "-273.2", "-275.2", "-286.4", "-11.2", "none", "none", "0.0", "-13.0"
   "scan_in[20]", "slow", "hold time", "412.8", "415.6", "425.9", "10.3", "none", "none", "0.0", "11.8"
   "scan_out[32]", "slow", "setup delay", "835.6", "838.5", "841.2", "2.7", "none", "none", "0.0", "2.7"
   "scan_out[32]", "slow", "hold delay", "715.8", "717.8", "720.5", "-2.6", "none", "none", "0.0", "-2.6"
   "rst_n", "slow", "setup time", "230.6", "228.5", "465.0", "236.4", "none", "none", "0.0", "201.4"
   "rst_n", "slow", "hold time", "none", "none", "none", "none", "none", "none", "none", "none"
   "tm_enq_valid", "fast", "setup time", "-97.9", "-99.0", "-104.1", "-5.0", "none", "none", "0.0", "-5.4"
   "tm_enq_valid", "fast", "hold time", "226.4", "227.9", "233.6", "5.7", "none", "none", "0.0", "6.0"
   "tm_enq_data[145]", "fast", "setup time", "-119.6", "-120.7", "-128.6", "-7.8", "none", "none", "0.0", "-8.1"
   "tm_enq_data[145]", "fast", "hold time", "204.3", "205.8", "213.6", "7.8", "none", "none", "0.0", "8.0"
   "tm_cell_data[220]", "fast", "setup delay", "559.0", "560.5", "559.1", "-1.4", "none", "none", "0.0", "-1.4"
   "tm_cell_data[220]", "fast", "hold delay", "486.9", "488.0", "487.9", "0.1", "none", "none", "0.0", "0.0"
   "tm_cell_valid", "fast", "setup delay", "546.2", "547.7", "548.1", "0.4", "none", "none", "0.0", "0.4"
   "tm_cell_valid", "fast", "hold delay", "437.9", "439.0", "441.6", "-2.6", "none", "none", "0.0", "-2.6"
   "ch0_ca_addr[7]", "fast", "setup delay", "519.6", "521.0", "525.6", "4.6", "none", "none", "0.0", "4.6"
   "ch0_ca_addr[7]", "fast", "hold delay", "446.5", "447.6", "452.4", "-4.8", "none", "none", "0.0", "-4.8"
   "ch3_rd0_data[0]", "fast", "setup time", "42.2", "38.8", "38.4", "-0.5", "none", "none", "0.0", "-0.5"
   "ch3_rd0_data[0]", "fast", "hold time", "2.2", "6.5", "6.3", "-0.2", "none", "none", "0.0", "-0.2"
   "ch3_wr0_data[0]", "fast", "setup delay", "384.2", "385.7", "392.4", "6.7", "327.6", "335.7", "14.8", "-16.3"
   "ch3_wr0_data[0]", "fast", "hold delay", "329.6", "330.7", "337.6", "-6.9", "386.5", "394.9", "14.8", "-13.3"
   "apb_wdata[0]", "fast", "setup time", "83.8", "82.7", "82.6", "-0.0", "none", "none", "0.0", "-0.0"
   "apb_wdata[0]", "fast", "hold time", "-37.0", "-35.5", "-35.6", "-0.1", "none", "none", "0.0", "-0.1"
   "apb_rdata[0]", "fast", "setup delay", "209.5", "210.9", "208.6", "-2.3", "none", "none", "0.0", "-2.3"
   "apb_rdata[0]", "fast", "hold delay", "177.4", "178.5", "176.5", "2.0", "none", "none", "0.0", "2.0"
   "scan_in[20]", "fast", "setup time", "-190.8", "-192.0", "-200.0", "-8.1", "none", "none", "0.0", "-9.2"
   "scan_in[20]", "fast", "hold time", "267.7", "269.2", "277.7", "8.5", "none", "none", "0.0", "9.5"
   "scan_out[32]", "fast", "setup delay", "466.0", "467.4", "472.4", "5.0", "none", "none", "0.0", "5.0"
   "scan_out[32]", "fast", "hold delay", "402.6", "403.7", "408.8", "-5.0", "none", "none", "0.0", "-5.0"
   "rst_n", "fast", "setup time", "109.9", "108.8", "211.4", "102.7", "none", "none", "0.0", "67.6"
   "rst_n", "fast", "hold time", "none", "none", "none", "none", "none", "none", "none", "none"

Sessions
--------

* celestite flat at the fast corner: 6_final.v, FF.spef, channel/parasitics/FF.spef
* celestite flat at the slow corner: 6_final.v, SS.spef, channel/parasitics/SS.spef
* celestite flat, layout parasitics at the fast corner: 6_final.v, 6_final.spef, channel/base/6_final.spef
* celestite flat, layout parasitics at the slow corner: 6_final.v, 6_final.spef, channel/base/6_final.spef
* celestite views at the fast corner: celestite_wrapper.v, celestite.lef, celestite/base/celestite_fast.lib
* celestite views at the slow corner: celestite_wrapper.v, celestite.lef, celestite/base/celestite_slow.lib

::

   views_test: PASS, celestite flat func fast: 2131 ports, worst data port setup 76.18 ps, hold 38.04 ps, clk_core outside latency 322.3 ps (slacks recorded, not judged)
   views_test: PASS, celestite flat func slow: 2131 ports, worst data port setup 49.16 ps, hold 58.19 ps, clk_core outside latency 532.9 ps (slacks recorded, not judged)
   views_test: PASS, celestite flat, layout parasitics func fast: 2131 ports, worst data port setup 74.83 ps, hold 32.93 ps, clk_core outside latency 322.3 ps (slacks recorded, not judged)
   views_test: PASS, celestite flat, layout parasitics func slow: 2131 ports, worst data port setup 47.72 ps, hold 59.84 ps, clk_core outside latency 532.9 ps (slacks recorded, not judged)
   views_test: PASS, celestite views func fast: 2131 ports, worst data port setup 57.83 ps, hold 32.93 ps, clk_core outside latency 322.3 ps (slacks recorded, not judged)
   views_test: PASS, celestite views func slow: 2131 ports, worst data port setup 21.53 ps, hold 32.75 ps, clk_core outside latency 532.9 ps (slacks recorded, not judged)
