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

   "slow", "clk_core", "531.0"
   "slow", "pclk", "150.3"
   "fast", "clk_core", "321.0"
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

   "tm inputs", "func", "slow", "277", "108.2", "108.2", "0.0", "-0.5 to 0.1", "160.0", "159.9", "0.0", "-0.1 to 0.4"
   "tm outputs", "func", "slow", "270", "109.9", "110.5", "-0.6", "-1.1 to -0.1", "129.2", "129.7", "-0.5", "-1.4 to -0.0"
   "ca outputs", "func", "slow", "208", "194.5", "196.3", "-1.8", "-2.0 to -1.2", "218.4", "218.5", "-0.2", "-0.3 to 0.9"
   "read lane inputs", "func", "slow", "592", "215.3", "215.5", "-0.2", "-0.4 to 0.2", "145.2", "145.4", "-0.2", "-0.3 to 0.2"
   "write lane outputs", "func", "slow", "592", "22.5", "49.1", "-26.5", "-27.8 to -23.8", "30.9", "58.3", "-27.4", "-27.6 to -23.4"
   "APB inputs", "func", "slow", "47", "2153.6", "2153.6", "0.0", "-0.0 to 0.1", "231.5", "231.6", "-0.1", "-0.1 to -0.0"
   "APB outputs", "func", "slow", "34", "2704.8", "2705.1", "-0.3", "-0.5 to -0.3", "164.7", "164.7", "-0.0", "-0.1 to -0.0"
   "scan inputs", "func", "slow", "36", "163.1", "163.1", "0.0", "-2.2 to 0.0", "214.6", "214.7", "-0.1", "-0.1 to 1.8"
   "scan outputs", "func", "slow", "36", "130.6", "130.8", "-0.3", "-0.9 to -0.1", "82.5", "82.6", "-0.1", "-1.4 to -0.1"
   "reset inputs", "func", "slow", "2", "837.5", "635.8", "201.7", "200.4 to 201.7", "none", "none", "none", "none"
   "tm inputs", "func", "fast", "277", "294.4", "294.7", "-0.2", "-0.3 to 0.0", "84.1", "84.0", "0.0", "-0.1 to 0.3"
   "tm outputs", "func", "fast", "270", "336.7", "337.0", "-0.3", "-0.9 to -0.2", "57.6", "57.8", "-0.3", "-0.8 to 0.1"
   "ca outputs", "func", "fast", "208", "418.5", "419.3", "-0.8", "-1.0 to -0.4", "107.0", "106.8", "0.2", "-0.4 to 0.4"
   "read lane inputs", "func", "fast", "592", "351.8", "352.1", "-0.2", "-0.4 to 0.1", "131.4", "131.4", "-0.0", "-0.2 to 0.3"
   "write lane outputs", "func", "fast", "592", "58.5", "76.0", "-17.5", "-17.9 to -15.7", "84.7", "102.1", "-17.4", "-17.5 to -15.1"
   "APB inputs", "func", "fast", "47", "2583.4", "2583.4", "0.0", "-0.0 to -0.0", "113.3", "113.3", "-0.0", "-0.1 to -0.0"
   "APB outputs", "func", "fast", "34", "2844.6", "2844.8", "-0.2", "-0.2 to -0.1", "72.1", "72.0", "0.0", "0.0 to 0.0"
   "scan inputs", "func", "fast", "36", "401.3", "401.9", "-0.6", "-1.9 to 0.0", "99.9", "99.2", "0.7", "-0.1 to 1.6"
   "scan outputs", "func", "fast", "36", "366.2", "366.4", "-0.2", "-0.7 to -0.1", "38.3", "38.4", "-0.0", "-0.8 to 0.0"
   "reset inputs", "func", "fast", "2", "962.2", "895.2", "67.0", "67.0 to 67.2", "none", "none", "none", "none"

Ports more optimistic in the views than 10.0 ps
-----------------------------------------------

.. csv-table::
   :header: "port", "corner", "check", "views ps", "flat ps", "difference ps", "flat endpoint"

   "presetn", "slow", "setup", "837.5", "635.8", "201.7", "_068043_/B"
   "rst_n", "slow", "setup", "845.0", "644.6", "200.4", "_068097_/B"
   "rst_n", "fast", "setup", "966.1", "898.9", "67.2", "_068097_/B"
   "presetn", "fast", "setup", "962.2", "895.2", "67.0", "_068043_/B"

Ports timed at one level only
-----------------------------

None.

Against the layout's own parasitics
-----------------------------------

The same comparison with the flat top on the layout's own extraction, which the flow's timing
reports and repairs read.
27 port checks are more optimistic in the views than 10.0 ps.

.. csv-table::
   :header: "port group", "mode", "corner", "ports", "setup views ps", "setup flat ps", "difference ps", "per port", "hold views ps", "hold flat ps", "difference ps", "per port"

   "tm inputs", "func", "slow", "277", "108.2", "102.5", "5.7", "3.1 to 10.3", "160.0", "165.6", "-5.6", "-11.7 to -3.3"
   "tm outputs", "func", "slow", "270", "109.9", "100.7", "9.2", "-2.7 to 13.9", "129.2", "129.6", "-0.4", "-11.4 to 1.5"
   "ca outputs", "func", "slow", "208", "194.5", "199.0", "-4.5", "-5.8 to 0.2", "218.4", "217.2", "1.1", "-2.5 to 3.7"
   "read lane inputs", "func", "slow", "592", "215.3", "212.2", "3.1", "-0.1 to 3.9", "145.2", "145.3", "-0.1", "-2.0 to 0.2"
   "write lane outputs", "func", "slow", "592", "22.5", "47.6", "-25.1", "-26.8 to -21.7", "30.9", "60.0", "-29.1", "-30.1 to -24.8"
   "APB inputs", "func", "slow", "47", "2153.6", "2150.2", "3.4", "-0.5 to 4.2", "231.5", "231.3", "0.2", "-1.7 to 0.3"
   "APB outputs", "func", "slow", "34", "2704.8", "2699.9", "4.9", "1.6 to 5.6", "164.7", "168.7", "-4.0", "-5.3 to -1.6"
   "scan inputs", "func", "slow", "36", "163.1", "156.1", "6.9", "3.2 to 15.4", "214.6", "225.4", "-10.8", "-13.2 to -4.8"
   "scan outputs", "func", "slow", "36", "130.6", "119.4", "11.2", "-4.7 to 11.2", "82.5", "79.8", "2.7", "-9.9 to 3.3"
   "reset inputs", "func", "slow", "2", "837.5", "634.7", "202.8", "201.1 to 202.8", "none", "none", "none", "none"
   "tm inputs", "func", "fast", "277", "294.4", "288.5", "6.0", "4.2 to 8.3", "84.1", "89.4", "-5.4", "-7.9 to -4.1"
   "tm outputs", "func", "fast", "270", "336.7", "336.8", "-0.1", "-5.4 to 2.3", "57.6", "54.4", "3.1", "-3.0 to 4.1"
   "ca outputs", "func", "fast", "208", "418.5", "424.2", "-5.8", "-6.6 to -3.7", "107.0", "102.9", "4.1", "2.3 to 5.3"
   "read lane inputs", "func", "fast", "592", "351.8", "350.7", "1.1", "-0.1 to 1.4", "131.4", "131.5", "-0.1", "-1.5 to 0.1"
   "write lane outputs", "func", "fast", "592", "58.5", "74.7", "-16.3", "-16.8 to -14.0", "84.7", "103.7", "-18.9", "-19.2 to -16.5"
   "APB inputs", "func", "fast", "47", "2583.4", "2581.8", "1.6", "-0.2 to 1.9", "113.3", "113.0", "0.2", "-0.6 to 0.2"
   "APB outputs", "func", "fast", "34", "2844.6", "2842.8", "1.9", "0.6 to 2.4", "72.1", "73.7", "-1.7", "-2.2 to -0.7"
   "scan inputs", "func", "fast", "36", "401.3", "394.9", "6.3", "3.5 to 9.6", "99.9", "106.3", "-6.5", "-9.8 to -4.4"
   "scan outputs", "func", "fast", "36", "366.2", "364.8", "1.4", "-6.5 to 1.4", "38.3", "33.8", "4.6", "-2.1 to 5.0"
   "reset inputs", "func", "fast", "2", "962.2", "894.7", "67.5", "67.5 to 67.5", "none", "none", "none", "none"

.. csv-table::
   :header: "port", "corner", "check", "views ps", "flat ps", "difference ps", "flat endpoint"

   "presetn", "slow", "setup", "837.5", "634.7", "202.8", "_068043_/B"
   "rst_n", "slow", "setup", "845.0", "643.9", "201.1", "_068097_/B"
   "presetn", "fast", "setup", "962.2", "894.7", "67.5", "_068043_/B"
   "rst_n", "fast", "setup", "966.1", "898.6", "67.5", "_068097_/B"
   "scan_in[1]", "slow", "setup", "241.6", "226.2", "15.4", "scan_retime_in_u_ch0_1/D"
   "scan_in[27]", "slow", "setup", "226.3", "212.0", "14.3", "scan_retime_in_u_ch6_3/D"
   "tm_cell_data[197]", "slow", "setup", "125.5", "111.6", "13.9", "tm_cell_data[197]"
   "scan_in[9]", "slow", "setup", "223.6", "209.7", "13.8", "scan_retime_in_u_ch2_1/D"
   "tm_cell_data[228]", "slow", "setup", "131.7", "118.3", "13.4", "tm_cell_data[228]"
   "scan_in[18]", "slow", "setup", "247.4", "234.4", "13.0", "scan_retime_in_u_ch4_2/D"
   "scan_in[3]", "slow", "setup", "256.1", "243.4", "12.6", "scan_retime_in_u_ch0_3/D"
   "scan_in[19]", "slow", "setup", "258.6", "246.8", "11.9", "scan_retime_in_u_ch4_3/D"
   "tm_cell_data[132]", "slow", "setup", "149.8", "138.1", "11.7", "tm_cell_data[132]"
   "tm_cell_data[161]", "slow", "setup", "127.6", "115.9", "11.7", "tm_cell_data[161]"
   "tm_cell_data[215]", "slow", "setup", "149.8", "138.2", "11.7", "tm_cell_data[215]"
   "scan_in[4]", "slow", "setup", "221.5", "210.1", "11.4", "scan_retime_in_u_ch1_0/D"
   "scan_in[0]", "slow", "setup", "221.2", "210.1", "11.2", "scan_retime_in_u_ch0_0/D"
   "scan_out[1]", "slow", "setup", "130.6", "119.4", "11.2", "scan_out[1]"
   "tm_cell_data[138]", "slow", "setup", "159.5", "148.7", "10.8", "tm_cell_data[138]"
   "tm_cell_data[242]", "slow", "setup", "138.7", "128.1", "10.6", "tm_cell_data[242]"
   "scan_in[8]", "slow", "setup", "255.5", "244.9", "10.6", "scan_retime_in_u_ch2_0/D"
   "scan_in[16]", "slow", "setup", "242.5", "232.0", "10.5", "scan_retime_in_u_ch4_0/D"
   "tm_enq_data[195]", "slow", "setup", "115.7", "105.4", "10.3", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[195]$_DFF_P_/D"
   "tm_cell_data[91]", "slow", "setup", "198.3", "188.1", "10.2", "tm_cell_data[91]"
   "tm_cell_data[139]", "slow", "setup", "149.1", "139.1", "10.1", "tm_cell_data[139]"
   "tm_cell_data[184]", "slow", "setup", "130.9", "120.8", "10.1", "tm_cell_data[184]"
   "scan_out[0]", "slow", "setup", "131.1", "121.0", "10.1", "scan_out[0]"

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

   "tm_enq_valid", "slow", "setup time", "-135.6", "-137.6", "-137.5", "0.0", "none", "none", "0.0", "-0.2"
   "tm_enq_valid", "slow", "hold time", "367.0", "369.9", "369.7", "-0.1", "none", "none", "0.0", "0.0"
   "tm_enq_data[145]", "slow", "setup time", "-133.4", "-135.4", "-135.6", "-0.2", "none", "none", "0.0", "-0.2"
   "tm_enq_data[145]", "slow", "hold time", "303.4", "306.2", "306.3", "0.1", "none", "none", "0.0", "0.1"
   "tm_cell_data[220]", "slow", "setup delay", "993.6", "996.4", "996.2", "-0.2", "none", "none", "0.0", "-0.2"
   "tm_cell_data[220]", "slow", "hold delay", "863.1", "865.1", "866.5", "-1.4", "none", "none", "0.0", "-1.4"
   "tm_cell_valid", "slow", "setup delay", "955.8", "958.6", "958.4", "-0.3", "none", "none", "0.0", "-0.3"
   "tm_cell_valid", "slow", "hold delay", "772.7", "774.7", "774.9", "-0.1", "none", "none", "0.0", "-0.1"
   "ch0_ca_addr[7]", "slow", "setup delay", "959.6", "962.4", "960.6", "-1.8", "none", "none", "0.0", "-1.8"
   "ch0_ca_addr[7]", "slow", "hold delay", "809.0", "811.0", "810.7", "0.2", "none", "none", "0.0", "0.3"
   "ch3_rd0_data[0]", "slow", "setup time", "98.3", "91.7", "91.8", "0.2", "none", "none", "0.0", "0.1"
   "ch3_rd0_data[0]", "slow", "hold time", "-19.7", "-11.2", "-11.5", "-0.3", "none", "none", "0.0", "-0.3"
   "ch3_wr0_data[0]", "slow", "setup delay", "646.1", "648.9", "648.1", "-0.8", "558.8", "559.3", "22.5", "-23.8"
   "ch3_wr0_data[0]", "slow", "hold delay", "551.7", "553.7", "554.0", "-0.3", "661.5", "660.8", "22.5", "-23.5"
   "apb_wdata[0]", "slow", "setup time", "218.8", "216.7", "216.8", "0.0", "none", "none", "0.0", "0.1"
   "apb_wdata[0]", "slow", "hold time", "-97.4", "-94.5", "-94.7", "-0.1", "none", "none", "0.0", "-0.1"
   "apb_rdata[0]", "slow", "setup delay", "407.7", "410.5", "410.2", "-0.3", "none", "none", "0.0", "-0.3"
   "apb_rdata[0]", "slow", "hold delay", "338.5", "340.5", "340.5", "-0.0", "none", "none", "0.0", "-0.0"
   "scan_in[20]", "slow", "setup time", "-102.3", "-104.3", "-104.4", "-0.1", "none", "none", "0.0", "-0.9"
   "scan_in[20]", "slow", "hold time", "256.6", "259.4", "259.4", "-0.0", "none", "none", "0.0", "0.7"
   "scan_out[32]", "slow", "setup delay", "831.9", "834.7", "834.1", "-0.5", "none", "none", "0.0", "-0.5"
   "scan_out[32]", "slow", "hold delay", "710.3", "712.3", "712.6", "-0.2", "none", "none", "0.0", "-0.2"
   "rst_n", "slow", "setup time", "231.5", "229.5", "465.0", "235.5", "none", "none", "0.0", "200.4"
   "rst_n", "slow", "hold time", "none", "none", "none", "none", "none", "none", "none", "none"
   "tm_enq_valid", "fast", "setup time", "-102.4", "-103.5", "-103.4", "0.1", "none", "none", "0.0", "-0.2"
   "tm_enq_valid", "fast", "hold time", "230.9", "232.4", "232.2", "-0.2", "none", "none", "0.0", "0.0"
   "tm_enq_data[145]", "fast", "setup time", "-126.3", "-127.4", "-127.5", "-0.1", "none", "none", "0.0", "-0.1"
   "tm_enq_data[145]", "fast", "hold time", "210.2", "211.7", "211.8", "0.0", "none", "none", "0.0", "0.1"
   "tm_cell_data[220]", "fast", "setup delay", "558.1", "559.5", "559.1", "-0.4", "none", "none", "0.0", "-0.4"
   "tm_cell_data[220]", "fast", "hold delay", "486.1", "487.2", "487.9", "-0.6", "none", "none", "0.0", "-0.6"
   "tm_cell_valid", "fast", "setup delay", "543.1", "544.5", "544.3", "-0.3", "none", "none", "0.0", "-0.3"
   "tm_cell_valid", "fast", "hold delay", "439.2", "440.3", "440.6", "-0.3", "none", "none", "0.0", "-0.3"
   "ch0_ca_addr[7]", "fast", "setup delay", "523.3", "524.7", "523.9", "-0.8", "none", "none", "0.0", "-0.8"
   "ch0_ca_addr[7]", "fast", "hold delay", "449.7", "450.8", "450.9", "-0.1", "none", "none", "0.0", "-0.1"
   "ch3_rd0_data[0]", "fast", "setup time", "41.6", "38.2", "38.4", "0.1", "none", "none", "0.0", "0.1"
   "ch3_rd0_data[0]", "fast", "hold time", "2.3", "6.5", "6.3", "-0.2", "none", "none", "0.0", "-0.2"
   "ch3_wr0_data[0]", "fast", "setup delay", "390.9", "392.4", "391.8", "-0.6", "334.6", "335.1", "14.7", "-15.8"
   "ch3_wr0_data[0]", "fast", "hold delay", "335.6", "336.8", "337.1", "-0.3", "394.4", "394.2", "14.7", "-15.2"
   "apb_wdata[0]", "fast", "setup time", "83.7", "82.5", "82.6", "0.0", "none", "none", "0.0", "0.0"
   "apb_wdata[0]", "fast", "hold time", "-36.9", "-35.5", "-35.5", "-0.1", "none", "none", "0.0", "-0.1"
   "apb_rdata[0]", "fast", "setup delay", "204.9", "206.4", "206.2", "-0.2", "none", "none", "0.0", "-0.2"
   "apb_rdata[0]", "fast", "hold delay", "173.3", "174.5", "174.4", "0.0", "none", "none", "0.0", "0.0"
   "scan_in[20]", "fast", "setup time", "-113.3", "-114.4", "-114.4", "0.0", "none", "none", "0.0", "-0.8"
   "scan_in[20]", "fast", "hold time", "195.3", "196.7", "196.7", "-0.0", "none", "none", "0.0", "0.7"
   "scan_out[32]", "fast", "setup delay", "467.4", "468.9", "468.3", "-0.6", "none", "none", "0.0", "-0.6"
   "scan_out[32]", "fast", "hold delay", "403.7", "404.8", "404.9", "-0.1", "none", "none", "0.0", "-0.1"
   "rst_n", "fast", "setup time", "110.3", "109.2", "211.4", "102.2", "none", "none", "0.0", "67.2"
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

   views_test: PASS, celestite flat func fast: 2131 ports, worst data port setup 75.99 ps, hold 38.37 ps, clk_core outside latency 321.0 ps (slacks recorded, not judged)
   views_test: PASS, celestite flat func slow: 2131 ports, worst data port setup 49.06 ps, hold 58.28 ps, clk_core outside latency 531.0 ps (slacks recorded, not judged)
   views_test: PASS, celestite flat, layout parasitics func fast: 2131 ports, worst data port setup 74.72 ps, hold 33.76 ps, clk_core outside latency 321.0 ps (slacks recorded, not judged)
   views_test: PASS, celestite flat, layout parasitics func slow: 2131 ports, worst data port setup 47.65 ps, hold 59.99 ps, clk_core outside latency 531.0 ps (slacks recorded, not judged)
   views_test: PASS, celestite views func fast: 2131 ports, worst data port setup 58.45 ps, hold 38.34 ps, clk_core outside latency 321.0 ps (slacks recorded, not judged)
   views_test: PASS, celestite views func slow: 2131 ports, worst data port setup 22.53 ps, hold 30.86 ps, clk_core outside latency 531.0 ps (slacks recorded, not judged)
