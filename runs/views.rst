.. made by scripts/views_table.tcl from the rows of scripts/views_test.tcl, run: partition 6_final, top 6_final

Hand-off views against flat timing
==================================

The top's LEF abstract and Liberty model are read into a session of their own with a wrapper that
passes every port of ``celestite`` straight through, and timed in the functional mode. The flat top
is timed with the same port budgets, once with the parasitics of the other timing checks, the
sign-off command's extraction from which the hand-off views are written, and once with the layout's
own. In every session the budgets on
``clk_core`` and ``pclk`` count from the clock edge at the port plus an outside tree latency, which is
the mean insertion that the first flat session measures at the corner. The constraints' derates
apply to the model's delay arcs as to any cell, and its setup and hold arcs are used as written. A
difference is the views' slack minus the flat slack, so a positive one means that the views are
optimistic.

.. csv-table::
   :header: "corner", "clock", "outside latency ps"

   "slow", "clk_core", "541.5"
   "slow", "pclk", "150.2"
   "fast", "clk_core", "326.6"
   "fast", "pclk", "85.6"

The 37 clock and test control ports are not compared. The slack of a clock port in
the flat top is that of every path its clock launches, which the model hides, and the test controls
are held constant in this mode.

Port groups
-----------

Worst slack of each group against the flat top with the parasitics of the other timing checks, and
the spread of the differences port by port.

.. csv-table::
   :header: "port group", "mode", "corner", "ports", "setup views ps", "setup flat ps", "difference ps", "per port", "hold views ps", "hold flat ps", "difference ps", "per port"

   "tm inputs", "func", "slow", "277", "75.8", "75.8", "0.0", "-1.6 to 0.1", "159.4", "159.4", "0.0", "-0.1 to 1.2"
   "tm outputs", "func", "slow", "270", "55.7", "56.5", "-0.8", "-1.1 to -0.2", "133.4", "133.5", "-0.2", "-1.2 to -0.0"
   "ca outputs", "func", "slow", "208", "193.7", "195.4", "-1.7", "-2.3 to -1.2", "165.5", "165.8", "-0.2", "-0.6 to 1.0"
   "read lane inputs", "func", "slow", "592", "215.3", "215.4", "-0.2", "-0.4 to 0.2", "145.2", "145.4", "-0.2", "-0.3 to 0.2"
   "write lane outputs", "func", "slow", "592", "17.9", "47.2", "-29.3", "-29.6 to -23.6", "29.0", "58.4", "-29.4", "-29.5 to -23.2"
   "APB inputs", "func", "slow", "47", "2307.1", "2307.1", "-0.0", "-0.1 to 0.1", "138.0", "138.1", "-0.1", "-0.1 to -0.1"
   "APB outputs", "func", "slow", "34", "2703.7", "2704.2", "-0.5", "-0.5 to -0.3", "160.8", "160.8", "-0.0", "-0.0 to -0.0"
   "scan inputs", "func", "slow", "36", "145.0", "145.4", "-0.4", "-1.6 to 0.1", "204.9", "204.5", "0.4", "-0.1 to 1.2"
   "scan outputs", "func", "slow", "36", "66.2", "66.5", "-0.3", "-0.9 to -0.2", "106.6", "106.9", "-0.3", "-1.5 to -0.1"
   "reset inputs", "func", "slow", "2", "862.6", "664.5", "198.1", "198.1 to 198.1", "none", "none", "none", "none"
   "tm inputs", "func", "fast", "277", "279.8", "279.8", "-0.0", "-1.5 to -0.0", "84.9", "84.9", "-0.0", "-0.1 to 1.3"
   "tm outputs", "func", "fast", "270", "325.1", "325.5", "-0.4", "-0.9 to -0.2", "58.6", "58.7", "-0.2", "-0.7 to 0.1"
   "ca outputs", "func", "fast", "208", "421.6", "422.4", "-0.8", "-1.2 to -0.4", "79.9", "79.8", "0.1", "-0.4 to 0.5"
   "read lane inputs", "func", "fast", "592", "351.8", "352.0", "-0.2", "-0.3 to 0.1", "131.4", "131.5", "-0.1", "-0.2 to 0.3"
   "write lane outputs", "func", "fast", "592", "57.2", "75.8", "-18.7", "-19.0 to -15.5", "81.8", "100.5", "-18.7", "-18.8 to -15.1"
   "APB inputs", "func", "fast", "47", "2644.2", "2644.2", "-0.0", "-0.1 to 0.0", "67.8", "67.8", "-0.0", "-0.1 to -0.0"
   "APB outputs", "func", "fast", "34", "2843.8", "2844.0", "-0.2", "-0.2 to -0.1", "72.3", "72.3", "0.0", "0.0 to 0.0"
   "scan inputs", "func", "fast", "36", "384.5", "385.0", "-0.5", "-1.4 to 0.0", "96.9", "96.2", "0.7", "-0.1 to 1.2"
   "scan outputs", "func", "fast", "36", "318.9", "319.1", "-0.2", "-0.8 to -0.1", "40.4", "40.6", "-0.1", "-0.8 to -0.0"
   "reset inputs", "func", "fast", "2", "975.0", "908.3", "66.8", "66.8 to 66.8", "none", "none", "none", "none"

Ports more optimistic in the views than 10.0 ps
-----------------------------------------------

.. csv-table::
   :header: "port", "corner", "check", "views ps", "flat ps", "difference ps", "flat endpoint"

   "presetn", "slow", "setup", "863.4", "665.3", "198.1", "_067217_/B"
   "rst_n", "slow", "setup", "862.6", "664.5", "198.1", "_067285_/B"
   "presetn", "fast", "setup", "975.5", "908.7", "66.8", "_067217_/B"
   "rst_n", "fast", "setup", "975.0", "908.3", "66.8", "_067285_/B"

Ports timed at one level only
-----------------------------

None.

Against the layout's own parasitics
-----------------------------------

The same comparison with the flat top on the layout's own extraction, which the flow's timing
reports and repairs read.
209 port checks are more optimistic in the views than 10.0 ps.

.. csv-table::
   :header: "port group", "mode", "corner", "ports", "setup views ps", "setup flat ps", "difference ps", "per port", "hold views ps", "hold flat ps", "difference ps", "per port"

   "tm inputs", "func", "slow", "277", "75.8", "66.7", "9.2", "6.2 to 16.4", "159.4", "170.8", "-11.4", "-16.1 to -5.6"
   "tm outputs", "func", "slow", "270", "55.7", "54.6", "1.0", "-7.9 to 6.7", "133.4", "128.7", "4.7", "-6.1 to 6.3"
   "ca outputs", "func", "slow", "208", "193.7", "199.2", "-5.5", "-8.3 to -1.9", "165.5", "162.7", "2.9", "-0.6 to 6.0"
   "read lane inputs", "func", "slow", "592", "215.3", "212.1", "3.1", "-0.1 to 3.9", "145.2", "145.4", "-0.1", "-2.1 to 0.2"
   "write lane outputs", "func", "slow", "592", "17.9", "46.4", "-28.5", "-29.3 to -22.1", "29.0", "59.7", "-30.7", "-31.6 to -24.1"
   "APB inputs", "func", "slow", "47", "2307.1", "2304.0", "3.1", "-0.3 to 3.5", "138.0", "137.8", "0.2", "-1.4 to 0.2"
   "APB outputs", "func", "slow", "34", "2703.7", "2699.8", "3.9", "-2.1 to 4.9", "160.8", "163.2", "-2.4", "-4.5 to 1.5"
   "scan inputs", "func", "slow", "36", "145.0", "132.0", "13.0", "4.1 to 18.9", "204.9", "219.0", "-14.1", "-16.2 to -4.4"
   "scan outputs", "func", "slow", "36", "66.2", "69.1", "-2.9", "-8.2 to 5.3", "106.6", "103.3", "3.3", "-6.4 to 6.2"
   "reset inputs", "func", "slow", "2", "862.6", "663.8", "198.8", "198.7 to 198.8", "none", "none", "none", "none"
   "tm inputs", "func", "fast", "277", "279.8", "271.0", "8.7", "4.9 to 9.9", "84.9", "92.7", "-7.8", "-11.3 to -4.4"
   "tm outputs", "func", "fast", "270", "325.1", "329.6", "-4.5", "-7.8 to -0.5", "58.6", "53.1", "5.5", "0.0 to 6.3"
   "ca outputs", "func", "fast", "208", "421.6", "427.3", "-5.7", "-7.5 to -4.1", "79.9", "76.3", "3.6", "2.9 to 6.1"
   "read lane inputs", "func", "fast", "592", "351.8", "350.7", "1.1", "-0.1 to 1.4", "131.4", "131.6", "-0.2", "-1.5 to 0.1"
   "write lane outputs", "func", "fast", "592", "57.2", "75.0", "-17.8", "-18.3 to -14.4", "81.8", "102.1", "-20.3", "-20.6 to -16.4"
   "APB inputs", "func", "fast", "47", "2644.2", "2643.0", "1.2", "-0.1 to 1.3", "67.8", "67.7", "0.0", "-0.5 to 0.2"
   "APB outputs", "func", "fast", "34", "2843.8", "2842.4", "1.4", "-1.0 to 2.0", "72.3", "72.7", "-0.4", "-1.8 to 0.6"
   "scan inputs", "func", "fast", "36", "384.5", "377.1", "7.3", "3.1 to 10.3", "96.9", "102.9", "-6.0", "-10.4 to -3.9"
   "scan outputs", "func", "fast", "36", "318.9", "323.8", "-4.9", "-8.0 to -1.1", "40.4", "36.2", "4.2", "-0.0 to 6.2"
   "reset inputs", "func", "fast", "2", "975.0", "908.0", "67.1", "67.0 to 67.1", "none", "none", "none", "none"

.. csv-table::
   :header: "port", "corner", "check", "views ps", "flat ps", "difference ps", "flat endpoint"

   "rst_n", "slow", "setup", "862.6", "663.8", "198.8", "_067285_/B"
   "presetn", "slow", "setup", "863.4", "664.7", "198.7", "_067217_/B"
   "rst_n", "fast", "setup", "975.0", "908.0", "67.1", "_067285_/B"
   "presetn", "fast", "setup", "975.5", "908.5", "67.0", "_067217_/B"
   "scan_in[1]", "slow", "setup", "232.9", "214.0", "18.9", "scan_retime_in_u_ch0_1/D"
   "scan_in[7]", "slow", "setup", "201.0", "183.0", "18.1", "scan_retime_in_u_ch1_3/D"
   "scan_in[8]", "slow", "setup", "215.3", "198.5", "16.8", "scan_retime_in_u_ch2_0/D"
   "tm_deq_queue[2]", "slow", "setup", "120.0", "103.6", "16.4", "u_queue_engine.u_tm_ingress.g_deq_entry[1].entry_queue[2]$_DFF_P_/D"
   "scan_in[3]", "slow", "setup", "273.9", "257.7", "16.1", "scan_retime_in_u_ch0_3/D"
   "scan_in[17]", "slow", "setup", "210.2", "194.5", "15.7", "scan_retime_in_u_ch4_1/D"
   "scan_in[21]", "slow", "setup", "159.4", "143.9", "15.5", "scan_retime_in_u_ch5_1/D"
   "scan_in[2]", "slow", "setup", "242.6", "227.1", "15.4", "scan_retime_in_u_ch0_2/D"
   "tm_enq_queue[7]", "slow", "setup", "132.2", "118.0", "14.3", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_queue[7]$_DFF_P_/D"
   "scan_in[4]", "slow", "setup", "201.7", "187.6", "14.1", "scan_retime_in_u_ch1_0/D"
   "tm_enq_queue[5]", "slow", "setup", "95.9", "81.9", "14.0", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_queue[5]$_DFF_P_/D"
   "scan_in[24]", "slow", "setup", "233.8", "219.9", "14.0", "scan_retime_in_u_ch6_0/D"
   "tm_enq_queue[4]", "slow", "setup", "119.1", "105.4", "13.7", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_queue[4]$_DFF_P_/D"
   "tm_enq_data[151]", "slow", "setup", "91.2", "77.6", "13.6", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[151]$_DFF_P_/D"
   "tm_enq_data[62]", "slow", "setup", "87.0", "73.5", "13.5", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[62]$_DFF_P_/D"
   "tm_enq_data[152]", "slow", "setup", "104.8", "91.3", "13.5", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[152]$_DFF_P_/D"
   "scan_in[26]", "slow", "setup", "263.1", "249.7", "13.4", "scan_retime_in_u_ch6_2/D"
   "tm_enq_data[67]", "slow", "setup", "93.6", "80.3", "13.3", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[67]$_DFF_P_/D"
   "tm_enq_data[71]", "slow", "setup", "94.3", "81.1", "13.2", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[71]$_DFF_P_/D"
   "tm_enq_data[45]", "slow", "setup", "92.6", "79.6", "13.0", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[45]$_DFF_P_/D"
   "tm_enq_data[59]", "slow", "setup", "87.1", "74.1", "13.0", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[59]$_DFF_P_/D"
   "scan_in[0]", "slow", "setup", "145.0", "132.0", "13.0", "scan_retime_in_u_ch0_0/D"
   "tm_enq_data[114]", "slow", "setup", "80.7", "67.8", "12.9", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[114]$_DFF_P_/D"
   "scan_in[6]", "slow", "setup", "212.6", "199.7", "12.9", "scan_retime_in_u_ch1_2/D"
   "tm_enq_data[117]", "slow", "setup", "91.9", "79.1", "12.8", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[117]$_DFF_P_/D"
   "tm_enq_data[35]", "slow", "setup", "91.6", "78.9", "12.7", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[35]$_DFF_P_/D"
   "tm_enq_data[77]", "slow", "setup", "85.0", "72.3", "12.7", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[77]$_DFF_P_/D"
   "tm_enq_data[99]", "slow", "setup", "92.9", "80.2", "12.7", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[99]$_DFF_P_/D"
   "tm_enq_data[166]", "slow", "setup", "141.7", "129.1", "12.6", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[166]$_DFF_P_/D"
   "tm_enq_data[169]", "slow", "setup", "133.8", "121.2", "12.6", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[169]$_DFF_P_/D"
   "scan_in[9]", "slow", "setup", "168.7", "156.1", "12.6", "scan_retime_in_u_ch2_1/D"
   "tm_enq_data[64]", "slow", "setup", "92.5", "80.0", "12.5", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[64]$_DFF_P_/D"
   "tm_enq_data[130]", "slow", "setup", "87.2", "74.8", "12.5", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[130]$_DFF_P_/D"
   "tm_enq_data[12]", "slow", "setup", "98.1", "85.7", "12.4", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[12]$_DFF_P_/D"
   "tm_enq_data[51]", "slow", "setup", "93.8", "81.6", "12.3", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[51]$_DFF_P_/D"
   "tm_enq_data[57]", "slow", "setup", "92.8", "80.6", "12.3", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[57]$_DFF_P_/D"
   "tm_enq_data[113]", "slow", "setup", "98.0", "85.7", "12.3", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[113]$_DFF_P_/D"
   "tm_enq_data[200]", "slow", "setup", "94.5", "82.2", "12.3", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[200]$_DFF_P_/D"
   "tm_enq_data[39]", "slow", "setup", "90.5", "78.4", "12.2", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[39]$_DFF_P_/D"
   "tm_enq_data[125]", "slow", "setup", "91.2", "79.0", "12.2", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[125]$_DFF_P_/D"
   "tm_enq_data[134]", "slow", "setup", "103.6", "91.4", "12.2", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[134]$_DFF_P_/D"
   "tm_enq_data[172]", "slow", "setup", "100.8", "88.6", "12.2", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[172]$_DFF_P_/D"
   "tm_enq_data[218]", "slow", "setup", "104.3", "92.0", "12.2", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[218]$_DFF_P_/D"
   "tm_enq_data[228]", "slow", "setup", "96.8", "84.5", "12.2", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[228]$_DFF_P_/D"
   "tm_enq_data[171]", "slow", "setup", "84.2", "72.0", "12.1", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[171]$_DFF_P_/D"
   "tm_enq_data[247]", "slow", "setup", "87.7", "75.6", "12.1", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[247]$_DFF_P_/D"
   "tm_enq_queue[0]", "slow", "setup", "101.8", "89.7", "12.1", "u_queue_engine.u_tm_ingress.g_enq_entry[2].entry_queue[0]$_DFF_P_/D"
   "scan_in[18]", "slow", "setup", "229.4", "217.3", "12.1", "scan_retime_in_u_ch4_2/D"
   "tm_enq_data[8]", "slow", "setup", "86.4", "74.5", "12.0", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[8]$_DFF_P_/D"
   "tm_enq_data[46]", "slow", "setup", "92.2", "80.2", "12.0", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[46]$_DFF_P_/D"
   "tm_enq_data[78]", "slow", "setup", "94.8", "82.8", "12.0", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[78]$_DFF_P_/D"
   "tm_enq_data[84]", "slow", "setup", "91.8", "79.8", "12.0", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[84]$_DFF_P_/D"
   "tm_enq_data[129]", "slow", "setup", "81.8", "69.8", "12.0", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[129]$_DFF_P_/D"
   "tm_enq_data[131]", "slow", "setup", "101.9", "89.9", "12.0", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[131]$_DFF_P_/D"
   "tm_enq_data[149]", "slow", "setup", "89.1", "77.1", "12.0", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[149]$_DFF_P_/D"
   "tm_enq_data[170]", "slow", "setup", "111.0", "99.0", "12.0", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[170]$_DFF_P_/D"
   "tm_enq_queue[2]", "slow", "setup", "101.9", "89.9", "12.0", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_queue[2]$_DFF_P_/D"
   "scan_in[23]", "slow", "setup", "180.6", "168.5", "12.0", "scan_retime_in_u_ch5_3/D"
   "tm_deq_queue[7]", "slow", "setup", "122.7", "110.9", "11.9", "u_queue_engine.u_tm_ingress.g_deq_entry[1].entry_queue[7]$_DFF_P_/D"
   "tm_enq_data[60]", "slow", "setup", "93.4", "81.5", "11.9", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[60]$_DFF_P_/D"
   "tm_enq_data[63]", "slow", "setup", "89.6", "77.7", "11.9", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[63]$_DFF_P_/D"
   "tm_enq_data[83]", "slow", "setup", "88.0", "76.1", "11.9", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[83]$_DFF_P_/D"
   "tm_enq_data[87]", "slow", "setup", "86.6", "74.7", "11.9", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[87]$_DFF_P_/D"
   "tm_enq_data[88]", "slow", "setup", "85.2", "73.4", "11.9", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[88]$_DFF_P_/D"
   "tm_enq_data[105]", "slow", "setup", "86.5", "74.6", "11.9", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[105]$_DFF_P_/D"
   "tm_enq_data[126]", "slow", "setup", "121.6", "109.6", "11.9", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[126]$_DFF_P_/D"
   "tm_enq_data[139]", "slow", "setup", "98.3", "86.4", "11.9", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[139]$_DFF_P_/D"
   "tm_enq_data[157]", "slow", "setup", "133.6", "121.7", "11.9", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[157]$_DFF_P_/D"
   "tm_enq_data[249]", "slow", "setup", "89.8", "77.9", "11.9", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[249]$_DFF_P_/D"
   "tm_enq_data[36]", "slow", "setup", "86.8", "75.0", "11.8", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[36]$_DFF_P_/D"
   "tm_enq_data[43]", "slow", "setup", "91.3", "79.5", "11.8", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[43]$_DFF_P_/D"
   "tm_enq_data[69]", "slow", "setup", "98.9", "87.1", "11.8", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[69]$_DFF_P_/D"
   "tm_enq_data[86]", "slow", "setup", "85.4", "73.6", "11.8", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[86]$_DFF_P_/D"
   "tm_enq_data[111]", "slow", "setup", "99.1", "87.4", "11.8", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[111]$_DFF_P_/D"
   "tm_enq_data[177]", "slow", "setup", "83.5", "71.7", "11.8", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[177]$_DFF_P_/D"
   "tm_enq_data[217]", "slow", "setup", "102.7", "90.9", "11.8", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[217]$_DFF_P_/D"
   "tm_enq_data[224]", "slow", "setup", "89.3", "77.5", "11.8", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[224]$_DFF_P_/D"
   "scan_in[25]", "slow", "setup", "232.9", "221.1", "11.8", "scan_retime_in_u_ch6_1/D"
   "tm_enq_data[14]", "slow", "setup", "84.9", "73.1", "11.7", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[14]$_DFF_P_/D"
   "tm_enq_data[49]", "slow", "setup", "90.3", "78.6", "11.7", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[49]$_DFF_P_/D"
   "tm_enq_data[70]", "slow", "setup", "89.0", "77.2", "11.7", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[70]$_DFF_P_/D"
   "tm_enq_data[104]", "slow", "setup", "92.8", "81.1", "11.7", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[104]$_DFF_P_/D"
   "tm_enq_data[112]", "slow", "setup", "88.8", "77.1", "11.7", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[112]$_DFF_P_/D"
   "tm_enq_data[122]", "slow", "setup", "84.2", "72.4", "11.7", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[122]$_DFF_P_/D"
   "tm_enq_data[140]", "slow", "setup", "92.7", "81.0", "11.7", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[140]$_DFF_P_/D"
   "tm_enq_data[195]", "slow", "setup", "84.0", "72.4", "11.7", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[195]$_DFF_P_/D"
   "tm_enq_data[209]", "slow", "setup", "84.4", "72.7", "11.7", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[209]$_DFF_P_/D"
   "tm_enq_data[223]", "slow", "setup", "104.3", "92.6", "11.7", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[223]$_DFF_P_/D"
   "tm_enq_data[55]", "slow", "setup", "88.1", "76.4", "11.6", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[55]$_DFF_P_/D"
   "tm_enq_data[106]", "slow", "setup", "82.5", "70.9", "11.6", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[106]$_DFF_P_/D"
   "tm_enq_data[119]", "slow", "setup", "89.3", "77.7", "11.6", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[119]$_DFF_P_/D"
   "tm_enq_data[127]", "slow", "setup", "88.5", "76.9", "11.6", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[127]$_DFF_P_/D"
   "tm_deq_queue[8]", "slow", "setup", "109.5", "98.0", "11.5", "u_queue_engine.u_tm_ingress.g_deq_entry[1].entry_queue[8]$_DFF_P_/D"
   "tm_enq_data[146]", "slow", "setup", "97.1", "85.7", "11.5", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[146]$_DFF_P_/D"
   "tm_enq_data[235]", "slow", "setup", "95.4", "83.9", "11.5", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[235]$_DFF_P_/D"
   "tm_enq_data[244]", "slow", "setup", "83.6", "72.1", "11.5", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[244]$_DFF_P_/D"
   "tm_enq_data[53]", "slow", "setup", "89.8", "78.4", "11.4", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[53]$_DFF_P_/D"
   "tm_enq_data[72]", "slow", "setup", "96.7", "85.3", "11.4", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[72]$_DFF_P_/D"
   "tm_enq_data[133]", "slow", "setup", "96.1", "84.7", "11.4", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[133]$_DFF_P_/D"
   "tm_enq_data[190]", "slow", "setup", "114.5", "103.1", "11.4", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[190]$_DFF_P_/D"
   "tm_enq_data[207]", "slow", "setup", "106.8", "95.3", "11.4", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[207]$_DFF_P_/D"
   "tm_enq_data[226]", "slow", "setup", "100.3", "88.9", "11.4", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[226]$_DFF_P_/D"
   "tm_enq_data[11]", "slow", "setup", "87.9", "76.5", "11.3", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[11]$_DFF_P_/D"
   "tm_enq_data[50]", "slow", "setup", "83.1", "71.8", "11.3", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[50]$_DFF_P_/D"
   "tm_enq_data[76]", "slow", "setup", "97.3", "86.0", "11.3", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[76]$_DFF_P_/D"
   "tm_enq_data[115]", "slow", "setup", "90.5", "79.2", "11.3", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[115]$_DFF_P_/D"
   "tm_enq_data[132]", "slow", "setup", "93.9", "82.7", "11.3", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[132]$_DFF_P_/D"
   "tm_enq_data[199]", "slow", "setup", "101.4", "90.2", "11.3", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[199]$_DFF_P_/D"
   "tm_enq_data[210]", "slow", "setup", "101.2", "89.9", "11.3", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[210]$_DFF_P_/D"
   "tm_enq_data[211]", "slow", "setup", "91.7", "80.3", "11.3", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[211]$_DFF_P_/D"
   "tm_enq_data[229]", "slow", "setup", "93.5", "82.3", "11.3", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[229]$_DFF_P_/D"
   "tm_enq_data[6]", "slow", "setup", "88.3", "77.1", "11.2", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[6]$_DFF_P_/D"
   "tm_enq_data[28]", "slow", "setup", "89.9", "78.7", "11.2", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[28]$_DFF_P_/D"
   "tm_enq_data[32]", "slow", "setup", "86.8", "75.6", "11.2", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[32]$_DFF_P_/D"
   "tm_enq_data[68]", "slow", "setup", "96.5", "85.2", "11.2", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[68]$_DFF_P_/D"
   "tm_enq_data[93]", "slow", "setup", "84.6", "73.4", "11.2", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[93]$_DFF_P_/D"
   "tm_enq_data[174]", "slow", "setup", "102.6", "91.3", "11.2", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[174]$_DFF_P_/D"
   "tm_enq_data[181]", "slow", "setup", "90.0", "78.8", "11.2", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[181]$_DFF_P_/D"
   "tm_enq_data[198]", "slow", "setup", "104.2", "93.0", "11.2", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[198]$_DFF_P_/D"
   "tm_enq_data[204]", "slow", "setup", "92.4", "81.2", "11.2", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[204]$_DFF_P_/D"
   "tm_enq_queue[8]", "slow", "setup", "120.9", "109.7", "11.2", "u_queue_engine.u_tm_ingress.g_enq_entry[2].entry_queue[8]$_DFF_P_/D"
   "tm_enq_data[7]", "slow", "setup", "83.6", "72.5", "11.1", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[7]$_DFF_P_/D"
   "tm_enq_data[25]", "slow", "setup", "87.1", "75.9", "11.1", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[25]$_DFF_P_/D"
   "tm_enq_data[138]", "slow", "setup", "108.3", "97.2", "11.1", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[138]$_DFF_P_/D"
   "tm_enq_data[141]", "slow", "setup", "109.2", "98.2", "11.1", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[141]$_DFF_P_/D"
   "tm_enq_data[178]", "slow", "setup", "141.2", "130.1", "11.1", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[178]$_DFF_P_/D"
   "tm_enq_data[183]", "slow", "setup", "113.7", "102.6", "11.1", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[183]$_DFF_P_/D"
   "tm_enq_data[189]", "slow", "setup", "105.3", "94.2", "11.1", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[189]$_DFF_P_/D"
   "tm_enq_data[61]", "slow", "setup", "86.1", "75.1", "11.0", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[61]$_DFF_P_/D"
   "tm_enq_data[79]", "slow", "setup", "89.8", "78.8", "11.0", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[79]$_DFF_P_/D"
   "tm_enq_data[135]", "slow", "setup", "93.2", "82.1", "11.0", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[135]$_DFF_P_/D"
   "tm_enq_data[220]", "slow", "setup", "110.2", "99.2", "11.0", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[220]$_DFF_P_/D"
   "tm_enq_data[34]", "slow", "setup", "90.9", "80.0", "10.9", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[34]$_DFF_P_/D"
   "tm_enq_data[58]", "slow", "setup", "92.6", "81.7", "10.9", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[58]$_DFF_P_/D"
   "tm_enq_data[73]", "slow", "setup", "102.0", "91.1", "10.9", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[73]$_DFF_P_/D"
   "tm_enq_data[102]", "slow", "setup", "83.5", "72.6", "10.9", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[102]$_DFF_P_/D"
   "tm_enq_data[108]", "slow", "setup", "93.5", "82.6", "10.9", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[108]$_DFF_P_/D"
   "tm_enq_data[120]", "slow", "setup", "84.7", "73.8", "10.9", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[120]$_DFF_P_/D"
   "tm_enq_data[128]", "slow", "setup", "83.7", "72.8", "10.9", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[128]$_DFF_P_/D"
   "tm_enq_data[155]", "slow", "setup", "101.3", "90.4", "10.9", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[155]$_DFF_P_/D"
   "tm_enq_data[180]", "slow", "setup", "148.9", "138.0", "10.9", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[180]$_DFF_P_/D"
   "tm_enq_data[197]", "slow", "setup", "106.7", "95.8", "10.9", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[197]$_DFF_P_/D"
   "tm_enq_data[219]", "slow", "setup", "104.7", "93.8", "10.9", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[219]$_DFF_P_/D"
   "tm_enq_data[222]", "slow", "setup", "88.8", "77.9", "10.9", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[222]$_DFF_P_/D"
   "tm_enq_data[246]", "slow", "setup", "129.2", "118.4", "10.9", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[246]$_DFF_P_/D"
   "scan_in[5]", "slow", "setup", "203.3", "192.4", "10.9", "scan_retime_in_u_ch1_1/D"
   "scan_in[10]", "slow", "setup", "198.6", "187.7", "10.9", "scan_retime_in_u_ch2_2/D"
   "tm_enq_data[13]", "slow", "setup", "84.4", "73.6", "10.8", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[13]$_DFF_P_/D"
   "tm_enq_data[15]", "slow", "setup", "82.6", "71.8", "10.8", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[15]$_DFF_P_/D"
   "tm_enq_data[81]", "slow", "setup", "86.3", "75.4", "10.8", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[81]$_DFF_P_/D"
   "tm_enq_data[85]", "slow", "setup", "88.1", "77.3", "10.8", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[85]$_DFF_P_/D"
   "tm_enq_data[94]", "slow", "setup", "92.7", "81.9", "10.8", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[94]$_DFF_P_/D"
   "tm_enq_data[98]", "slow", "setup", "82.5", "71.7", "10.8", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[98]$_DFF_P_/D"
   "tm_enq_data[143]", "slow", "setup", "88.3", "77.5", "10.8", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[143]$_DFF_P_/D"
   "tm_enq_data[175]", "slow", "setup", "105.9", "95.2", "10.8", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[175]$_DFF_P_/D"
   "tm_enq_data[212]", "slow", "setup", "88.5", "77.7", "10.8", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[212]$_DFF_P_/D"
   "tm_enq_data[214]", "slow", "setup", "96.6", "85.8", "10.8", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[214]$_DFF_P_/D"
   "tm_enq_data[221]", "slow", "setup", "97.0", "86.3", "10.8", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[221]$_DFF_P_/D"
   "tm_enq_data[227]", "slow", "setup", "86.8", "76.0", "10.8", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[227]$_DFF_P_/D"
   "tm_enq_data[233]", "slow", "setup", "90.0", "79.2", "10.8", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[233]$_DFF_P_/D"
   "tm_enq_data[236]", "slow", "setup", "92.6", "81.8", "10.8", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[236]$_DFF_P_/D"
   "tm_enq_data[16]", "slow", "setup", "82.4", "71.7", "10.7", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[16]$_DFF_P_/D"
   "tm_enq_data[40]", "slow", "setup", "90.1", "79.3", "10.7", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[40]$_DFF_P_/D"
   "tm_enq_data[47]", "slow", "setup", "90.4", "79.8", "10.7", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[47]$_DFF_P_/D"
   "tm_enq_data[110]", "slow", "setup", "86.9", "76.2", "10.7", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[110]$_DFF_P_/D"
   "tm_enq_data[118]", "slow", "setup", "87.8", "77.1", "10.7", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[118]$_DFF_P_/D"
   "tm_enq_data[136]", "slow", "setup", "103.1", "92.4", "10.7", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[136]$_DFF_P_/D"
   "tm_enq_data[150]", "slow", "setup", "157.9", "147.2", "10.7", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[150]$_DFF_P_/D"
   "tm_enq_data[160]", "slow", "setup", "143.9", "133.3", "10.7", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[160]$_DFF_P_/D"
   "tm_enq_data[167]", "slow", "setup", "150.2", "139.5", "10.7", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[167]$_DFF_P_/D"
   "tm_enq_data[202]", "slow", "setup", "103.1", "92.4", "10.7", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[202]$_DFF_P_/D"
   "tm_enq_data[205]", "slow", "setup", "94.0", "83.2", "10.7", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[205]$_DFF_P_/D"
   "tm_enq_data[215]", "slow", "setup", "88.4", "77.7", "10.7", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[215]$_DFF_P_/D"
   "tm_enq_data[234]", "slow", "setup", "127.0", "116.2", "10.7", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[234]$_DFF_P_/D"
   "scan_in[27]", "slow", "setup", "206.6", "195.9", "10.7", "scan_retime_in_u_ch6_3/D"
   "tm_deq_queue[3]", "slow", "setup", "108.0", "97.5", "10.6", "u_rob.pushed_queue[3]$_DFF_P_/D"
   "tm_enq_data[97]", "slow", "setup", "90.2", "79.6", "10.6", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[97]$_DFF_P_/D"
   "tm_enq_data[109]", "slow", "setup", "80.8", "70.2", "10.6", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[109]$_DFF_P_/D"
   "tm_enq_data[248]", "slow", "setup", "88.7", "78.1", "10.6", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[248]$_DFF_P_/D"
   "tm_enq_data[65]", "slow", "setup", "84.9", "74.4", "10.5", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[65]$_DFF_P_/D"
   "tm_enq_data[96]", "slow", "setup", "96.3", "85.8", "10.5", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[96]$_DFF_P_/D"
   "tm_enq_data[208]", "slow", "setup", "106.7", "96.2", "10.5", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[208]$_DFF_P_/D"
   "tm_enq_data[242]", "slow", "setup", "95.6", "85.1", "10.5", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[242]$_DFF_P_/D"
   "tm_enq_queue[3]", "slow", "setup", "111.6", "101.1", "10.5", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_queue[3]$_DFF_P_/D"
   "tm_deq_queue[0]", "slow", "setup", "95.9", "85.5", "10.4", "u_queue_engine.u_tm_ingress.g_deq_entry[1].entry_queue[0]$_DFF_P_/D"
   "tm_enq_data[56]", "slow", "setup", "87.4", "77.0", "10.4", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[56]$_DFF_P_/D"
   "tm_enq_data[121]", "slow", "setup", "86.5", "76.1", "10.4", "u_queue_engine.u_tm_ingress.g_enq_entry[2].entry_data[121]$_DFF_P_/D"
   "tm_enq_data[161]", "slow", "setup", "91.6", "81.2", "10.4", "u_queue_engine.u_tm_ingress.g_enq_entry[2].entry_data[161]$_DFF_P_/D"
   "tm_enq_data[194]", "slow", "setup", "94.0", "83.7", "10.4", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[194]$_DFF_P_/D"
   "tm_enq_data[240]", "slow", "setup", "102.7", "92.4", "10.4", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[240]$_DFF_P_/D"
   "tm_enq_data[66]", "slow", "setup", "90.3", "80.0", "10.3", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[66]$_DFF_P_/D"
   "tm_enq_data[173]", "slow", "setup", "104.1", "93.8", "10.3", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[173]$_DFF_P_/D"
   "tm_enq_data[201]", "slow", "setup", "100.3", "90.1", "10.3", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[201]$_DFF_P_/D"
   "scan_in[1]", "fast", "setup", "435.2", "424.9", "10.3", "scan_retime_in_u_ch0_1/D"
   "tm_enq_data[52]", "slow", "setup", "97.1", "87.0", "10.2", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[52]$_DFF_P_/D"
   "tm_enq_data[91]", "slow", "setup", "113.4", "103.1", "10.2", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[91]$_DFF_P_/D"
   "tm_enq_data[92]", "slow", "setup", "95.3", "85.1", "10.2", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[92]$_DFF_P_/D"
   "tm_enq_data[124]", "slow", "setup", "92.9", "82.8", "10.2", "u_queue_engine.u_tm_ingress.g_enq_entry[2].entry_data[124]$_DFF_P_/D"
   "tm_enq_data[142]", "slow", "setup", "113.6", "103.3", "10.2", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[142]$_DFF_P_/D"
   "tm_enq_queue[6]", "slow", "setup", "113.4", "103.2", "10.2", "u_queue_engine.u_tm_ingress.g_enq_entry[2].entry_queue[6]$_DFF_P_/D"
   "tm_enq_data[19]", "slow", "setup", "89.3", "79.2", "10.1", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[19]$_DFF_P_/D"
   "tm_enq_data[22]", "slow", "setup", "92.1", "82.0", "10.1", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[22]$_DFF_P_/D"
   "tm_enq_data[95]", "slow", "setup", "80.2", "70.0", "10.1", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[95]$_DFF_P_/D"
   "tm_enq_data[230]", "slow", "setup", "97.8", "87.6", "10.1", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[230]$_DFF_P_/D"
   "scan_in[8]", "fast", "setup", "430.3", "420.2", "10.1", "scan_retime_in_u_ch2_0/D"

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

   "tm_enq_valid", "slow", "setup time", "-123.2", "-125.2", "-125.3", "-0.1", "none", "none", "0.0", "-0.1"
   "tm_enq_valid", "slow", "hold time", "375.1", "377.9", "377.9", "-0.0", "none", "none", "0.0", "0.0"
   "tm_enq_data[145]", "slow", "setup time", "-153.6", "-155.6", "-155.7", "-0.1", "none", "none", "0.0", "-0.1"
   "tm_enq_data[145]", "slow", "hold time", "332.6", "335.5", "335.5", "-0.0", "none", "none", "0.0", "0.0"
   "tm_cell_data[220]", "slow", "setup delay", "929.6", "932.4", "931.6", "-0.9", "none", "none", "0.0", "-0.9"
   "tm_cell_data[220]", "slow", "hold delay", "807.7", "809.7", "809.9", "-0.2", "none", "none", "0.0", "-0.2"
   "tm_cell_valid", "slow", "setup delay", "968.3", "971.1", "970.9", "-0.2", "none", "none", "0.0", "-0.2"
   "tm_cell_valid", "slow", "hold delay", "807.3", "809.4", "809.6", "-0.3", "none", "none", "0.0", "-0.3"
   "ch0_ca_addr[7]", "slow", "setup delay", "949.7", "952.6", "950.8", "-1.8", "none", "none", "0.0", "-1.8"
   "ch0_ca_addr[7]", "slow", "hold delay", "804.2", "806.2", "806.0", "0.2", "none", "none", "0.0", "0.2"
   "ch3_rd0_data[0]", "slow", "setup time", "98.0", "91.4", "91.6", "0.1", "none", "none", "0.0", "0.1"
   "ch3_rd0_data[0]", "slow", "hold time", "-19.5", "-11.0", "-11.3", "-0.3", "none", "none", "0.0", "-0.3"
   "ch3_wr0_data[0]", "slow", "setup delay", "647.8", "650.6", "649.9", "-0.8", "560.0", "560.5", "22.4", "-23.7"
   "ch3_wr0_data[0]", "slow", "hold delay", "553.2", "555.2", "555.6", "-0.3", "662.9", "662.2", "22.4", "-23.5"
   "apb_wdata[0]", "slow", "setup time", "220.3", "218.3", "218.3", "0.0", "none", "none", "0.0", "0.0"
   "apb_wdata[0]", "slow", "hold time", "-99.1", "-96.2", "-96.3", "-0.1", "none", "none", "0.0", "-0.1"
   "apb_rdata[0]", "slow", "setup delay", "387.0", "389.8", "389.5", "-0.3", "none", "none", "0.0", "-0.3"
   "apb_rdata[0]", "slow", "hold delay", "322.6", "324.7", "324.7", "-0.0", "none", "none", "0.0", "-0.0"
   "scan_in[20]", "slow", "setup time", "-117.0", "-119.0", "-119.3", "-0.2", "none", "none", "0.0", "-0.7"
   "scan_in[20]", "slow", "hold time", "266.4", "269.2", "269.4", "0.2", "none", "none", "0.0", "0.6"
   "scan_out[32]", "slow", "setup delay", "764.9", "767.7", "767.1", "-0.6", "none", "none", "0.0", "-0.6"
   "scan_out[32]", "slow", "hold delay", "656.0", "658.0", "658.3", "-0.2", "none", "none", "0.0", "-0.2"
   "rst_n", "slow", "setup time", "214.0", "212.0", "445.2", "233.2", "none", "none", "0.0", "198.1"
   "rst_n", "slow", "hold time", "none", "none", "none", "none", "none", "none", "none", "none"
   "tm_enq_valid", "fast", "setup time", "-107.1", "-108.2", "-108.2", "0.0", "none", "none", "0.0", "-0.1"
   "tm_enq_valid", "fast", "hold time", "234.4", "235.8", "235.8", "-0.1", "none", "none", "0.0", "-0.0"
   "tm_enq_data[145]", "fast", "setup time", "-115.3", "-116.5", "-116.4", "0.0", "none", "none", "0.0", "-0.0"
   "tm_enq_data[145]", "fast", "hold time", "210.4", "211.9", "211.9", "-0.0", "none", "none", "0.0", "0.0"
   "tm_cell_data[220]", "fast", "setup delay", "521.8", "523.2", "522.7", "-0.5", "none", "none", "0.0", "-0.5"
   "tm_cell_data[220]", "fast", "hold delay", "454.3", "455.4", "455.5", "-0.1", "none", "none", "0.0", "-0.1"
   "tm_cell_valid", "fast", "setup delay", "547.7", "549.2", "549.0", "-0.2", "none", "none", "0.0", "-0.2"
   "tm_cell_valid", "fast", "hold delay", "461.4", "462.5", "462.9", "-0.4", "none", "none", "0.0", "-0.4"
   "ch0_ca_addr[7]", "fast", "setup delay", "519.9", "521.4", "520.5", "-0.9", "none", "none", "0.0", "-0.9"
   "ch0_ca_addr[7]", "fast", "hold delay", "446.9", "448.1", "448.1", "-0.0", "none", "none", "0.0", "-0.0"
   "ch3_rd0_data[0]", "fast", "setup time", "41.5", "38.1", "38.2", "0.1", "none", "none", "0.0", "0.1"
   "ch3_rd0_data[0]", "fast", "hold time", "2.4", "6.6", "6.4", "-0.2", "none", "none", "0.0", "-0.2"
   "ch3_wr0_data[0]", "fast", "setup delay", "391.6", "393.1", "392.5", "-0.6", "335.2", "335.7", "14.7", "-15.7"
   "ch3_wr0_data[0]", "fast", "hold delay", "336.3", "337.4", "337.7", "-0.3", "395.1", "394.9", "14.7", "-15.2"
   "apb_wdata[0]", "fast", "setup time", "84.8", "83.7", "83.7", "0.0", "none", "none", "0.0", "0.0"
   "apb_wdata[0]", "fast", "hold time", "-38.3", "-36.8", "-36.9", "-0.1", "none", "none", "0.0", "-0.0"
   "apb_rdata[0]", "fast", "setup delay", "195.5", "197.0", "196.8", "-0.2", "none", "none", "0.0", "-0.2"
   "apb_rdata[0]", "fast", "hold delay", "165.1", "166.2", "166.2", "0.0", "none", "none", "0.0", "0.0"
   "scan_in[20]", "fast", "setup time", "-116.8", "-118.0", "-118.1", "-0.1", "none", "none", "0.0", "-0.6"
   "scan_in[20]", "fast", "hold time", "201.3", "202.8", "202.9", "0.1", "none", "none", "0.0", "0.5"
   "scan_out[32]", "fast", "setup delay", "432.4", "433.9", "433.3", "-0.6", "none", "none", "0.0", "-0.6"
   "scan_out[32]", "fast", "hold delay", "375.2", "376.3", "376.5", "-0.1", "none", "none", "0.0", "-0.1"
   "rst_n", "fast", "setup time", "101.4", "100.3", "202.1", "101.8", "none", "none", "0.0", "66.8"
   "rst_n", "fast", "hold time", "none", "none", "none", "none", "none", "none", "none", "none"

Sessions
--------

* celestite flat at the fast corner: 6_final.v, FF.spef, channel/parasitics/FF.spef
* celestite flat at the slow corner: 6_final.v, SS.spef, channel/parasitics/SS.spef
* celestite flat, layout parasitics at the fast corner: 6_final.v, 6_final.spef, channel/base/6_final.spef
* celestite flat, layout parasitics at the slow corner: 6_final.v, 6_final.spef, channel/base/6_final.spef
* celestite views at the fast corner: celestite_wrapper.v, celestite.lef, handoff/celestite/celestite_fast.lib
* celestite views at the slow corner: celestite_wrapper.v, celestite.lef, handoff/celestite/celestite_slow.lib

::

   views_test: PASS, celestite flat func fast: 2131 ports, worst data port setup 75.83 ps, hold 40.58 ps, clk_core outside latency 326.6 ps (slacks recorded, not judged)
   views_test: PASS, celestite flat func slow: 2131 ports, worst data port setup 47.2 ps, hold 58.38 ps, clk_core outside latency 541.5 ps (slacks recorded, not judged)
   views_test: PASS, celestite flat, layout parasitics func fast: 2131 ports, worst data port setup 74.95 ps, hold 36.24 ps, clk_core outside latency 326.6 ps (slacks recorded, not judged)
   views_test: PASS, celestite flat, layout parasitics func slow: 2131 ports, worst data port setup 46.4 ps, hold 59.68 ps, clk_core outside latency 541.5 ps (slacks recorded, not judged)
   views_test: PASS, celestite views func fast: 2131 ports, worst data port setup 57.16 ps, hold 40.44 ps, clk_core outside latency 326.6 ps (slacks recorded, not judged)
   views_test: PASS, celestite views func slow: 2131 ports, worst data port setup 17.87 ps, hold 28.99 ps, clk_core outside latency 541.5 ps (slacks recorded, not judged)
