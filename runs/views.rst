.. made by scripts/views_table.tcl from the rows of scripts/views_test.tcl, run: partition 6_final, top 6_final

Hand-off views against flat timing
==================================

The top's LEF abstract and Liberty model are read into a session of their own with a wrapper that
passes every port of ``celestite`` straight through, and timed in each mode with the Liberty model of
that mode. The flat top is timed with the same port budgets, once with the parasitics of the other
timing checks, the sign-off command's extraction from which the hand-off views are written, and once
with the layout's own. In every session the budgets on ``clk_core`` and ``pclk`` (on ``scan_clk`` in
shift) count from the clock edge at the port plus an outside tree latency, which is the mean
insertion that the first flat session measures in the mode at the corner. The constraints' derates
apply to the model's delay arcs as to any cell, and its setup and hold arcs are used as written. A
difference is the views' slack minus the flat slack, so a positive one means that the views are
optimistic.

.. csv-table::
   :header: "mode", "corner", "clock", "outside latency ps"

   "func", "slow", "clk_core", "552.6"
   "func", "slow", "pclk", "319.4"
   "func", "fast", "clk_core", "333.6"
   "func", "fast", "pclk", "190.8"
   "shift", "slow", "scan_clk", "516.0"
   "shift", "fast", "scan_clk", "309.7"

The 37 clock and test control ports are not compared. The slack of a clock port in
the flat top is that of every path its clock launches, which the model hides, and the test controls
are held constant in each mode.

Port groups
-----------

Worst slack of each group against the flat top with the parasitics of the other timing checks, and
the spread of the differences port by port.

.. csv-table::
   :header: "port group", "mode", "corner", "ports", "setup views ps", "setup flat ps", "difference ps", "per port", "hold views ps", "hold flat ps", "difference ps", "per port"

   "tm inputs", "func", "slow", "277", "70.5", "70.6", "-0.1", "-0.9 to 0.1", "199.5", "199.3", "0.2", "-0.1 to 0.6"
   "tm outputs", "func", "slow", "270", "109.0", "109.8", "-0.9", "-1.1 to -0.2", "132.2", "132.4", "-0.2", "-1.4 to -0.0"
   "ca outputs", "func", "slow", "208", "213.0", "214.7", "-1.7", "-2.2 to -1.1", "141.8", "141.6", "0.2", "-0.3 to 0.8"
   "read lane inputs", "func", "slow", "592", "222.1", "222.3", "-0.2", "-0.5 to 0.2", "131.5", "131.6", "-0.1", "-0.3 to 2.3"
   "write lane outputs", "func", "slow", "592", "-2.2", "26.5", "-28.7", "-30.6 to -26.7", "45.8", "75.8", "-30.1", "-30.2 to -26.2"
   "APB inputs", "func", "slow", "47", "1724.2", "1724.2", "-0.1", "-2.1 to 0.0", "473.8", "473.1", "0.7", "-0.1 to 1.5"
   "APB outputs", "func", "slow", "34", "2531.2", "2531.7", "-0.5", "-0.5 to -0.4", "163.1", "163.3", "-0.2", "-0.3 to -0.1"
   "scan inputs", "func", "slow", "36", "158.9", "159.2", "-0.2", "-1.3 to 0.0", "207.0", "206.2", "0.8", "-0.1 to 1.0"
   "scan outputs", "func", "slow", "36", "128.4", "128.7", "-0.3", "-0.8 to -0.2", "103.4", "103.6", "-0.2", "-1.4 to -0.2"
   "reset inputs", "func", "slow", "2", "537.7", "537.6", "0.0", "0.0 to 5.2", "none", "none", "none", "none"
   "tm inputs", "func", "fast", "277", "277.8", "277.8", "0.0", "-0.7 to -0.0", "98.9", "98.5", "0.3", "-0.1 to 0.6"
   "tm outputs", "func", "fast", "270", "343.7", "344.1", "-0.4", "-0.9 to -0.2", "57.6", "57.9", "-0.2", "-0.7 to 0.1"
   "ca outputs", "func", "fast", "208", "425.6", "426.3", "-0.7", "-1.2 to -0.6", "69.0", "69.0", "0.1", "-0.2 to 0.4"
   "read lane inputs", "func", "fast", "592", "356.6", "356.9", "-0.3", "-0.4 to 0.1", "124.0", "123.9", "0.0", "-0.1 to 2.6"
   "write lane outputs", "func", "fast", "592", "48.5", "67.4", "-18.9", "-19.8 to -17.0", "89.9", "109.1", "-19.2", "-19.3 to -16.7"
   "APB inputs", "func", "fast", "47", "2375.9", "2376.0", "-0.1", "-1.9 to 0.0", "234.3", "233.3", "1.0", "-0.1 to 1.0"
   "APB outputs", "func", "fast", "34", "2756.5", "2757.1", "-0.6", "-0.6 to -0.2", "72.3", "72.4", "-0.1", "-0.1 to -0.0"
   "scan inputs", "func", "fast", "36", "393.3", "394.2", "-0.9", "-1.1 to 0.0", "103.7", "103.4", "0.3", "0.0 to 0.9"
   "scan outputs", "func", "fast", "36", "348.9", "349.1", "-0.3", "-0.8 to -0.1", "40.1", "40.2", "-0.1", "-0.8 to -0.0"
   "reset inputs", "func", "fast", "2", "705.3", "705.6", "-0.4", "-0.4 to 0.0", "none", "none", "none", "none"
   "tm inputs", "shift", "slow", "277", "5549.2", "5549.0", "0.2", "-0.6 to 0.4", "165.9", "166.2", "-0.3", "-0.6 to 0.1"
   "tm outputs", "shift", "slow", "270", "1581.7", "1582.3", "-0.6", "-1.7 to -0.5", "161.8", "161.8", "-0.1", "-0.6 to 0.1"
   "ca outputs", "shift", "slow", "208", "5518.3", "5520.6", "-2.3", "-2.9 to -1.7", "171.4", "171.0", "0.4", "-0.2 to 1.0"
   "read lane inputs", "shift", "slow", "592", "5195.9", "5195.3", "0.6", "0.3 to 1.1", "449.1", "497.6", "-48.5", "-48.8 to -48.1"
   "write lane outputs", "shift", "slow", "592", "4432.7", "4458.2", "-25.6", "-27.5 to -23.3", "4489.6", "4517.0", "-27.3", "-27.5 to -23.4"
   "APB inputs", "shift", "slow", "47", "4875.8", "4875.2", "0.6", "-1.4 to 0.7", "273.0", "273.1", "-0.1", "-0.9 to 1.1"
   "APB outputs", "shift", "slow", "34", "1412.2", "1413.0", "-0.7", "-1.0 to -0.7", "322.1", "321.8", "0.4", "0.0 to 0.6"
   "scan inputs", "shift", "slow", "36", "5521.7", "5521.6", "0.1", "-1.0 to 0.3", "173.4", "173.1", "0.3", "-0.6 to 0.5"
   "scan outputs", "shift", "slow", "36", "5427.7", "5428.6", "-0.9", "-1.4 to -0.8", "133.0", "133.1", "-0.1", "-0.7 to -0.0"
   "reset inputs", "shift", "slow", "2", "1412.2", "1413.0", "-0.7", "-0.7 to -0.6", "-206.2", "179.8", "-385.9", "-385.9 to -301.8"
   "tm inputs", "shift", "fast", "277", "5745.2", "5745.1", "0.1", "-0.6 to 0.1", "78.8", "79.0", "-0.2", "-0.7 to 0.0"
   "tm outputs", "shift", "fast", "270", "1762.4", "1762.7", "-0.3", "-1.3 to -0.3", "75.9", "76.2", "-0.2", "-0.4 to 0.0"
   "ca outputs", "shift", "fast", "208", "5744.4", "5745.8", "-1.3", "-1.7 to -1.1", "87.3", "87.2", "0.0", "-0.2 to 0.4"
   "read lane inputs", "shift", "fast", "592", "5536.5", "5536.2", "0.3", "0.2 to 0.7", "258.4", "283.6", "-25.2", "-25.6 to -24.9"
   "write lane outputs", "shift", "fast", "592", "4489.7", "4505.6", "-15.9", "-16.8 to -14.0", "4532.3", "4549.5", "-17.2", "-17.2 to -14.6"
   "APB inputs", "shift", "fast", "47", "5473.1", "5472.6", "0.5", "-1.4 to 0.6", "106.2", "105.3", "0.9", "-0.7 to 0.9"
   "APB outputs", "shift", "fast", "34", "1705.7", "1706.0", "-0.3", "-1.0 to -0.3", "175.3", "175.0", "0.3", "0.0 to 0.4"
   "scan inputs", "shift", "fast", "36", "5744.7", "5745.4", "-0.8", "-1.0 to 0.1", "83.7", "83.9", "-0.2", "-0.6 to 0.3"
   "scan outputs", "shift", "fast", "36", "5661.9", "5662.6", "-0.8", "-1.2 to -0.7", "58.4", "58.5", "-0.1", "-0.5 to -0.0"
   "reset inputs", "shift", "fast", "2", "1705.7", "1706.0", "-0.3", "-0.3 to -0.3", "-143.6", "84.0", "-227.5", "-227.5 to -156.2"

Ports more optimistic in the views than 10.0 ps
-----------------------------------------------

None, in either mode at either corner.

Ports timed at one level only
-----------------------------

None.

Against the layout's own parasitics
-----------------------------------

The same comparison with the flat top on the layout's own extraction, which the flow's timing
reports and repairs read.
152 port checks are more optimistic in the views than 10.0 ps.

.. csv-table::
   :header: "port group", "mode", "corner", "ports", "setup views ps", "setup flat ps", "difference ps", "per port", "hold views ps", "hold flat ps", "difference ps", "per port"

   "tm inputs", "func", "slow", "277", "70.5", "62.9", "7.6", "3.8 to 13.1", "199.5", "206.1", "-6.6", "-16.0 to -4.8"
   "tm outputs", "func", "slow", "270", "109.0", "107.5", "1.5", "-8.4 to 5.9", "132.2", "127.7", "4.6", "-5.9 to 6.9"
   "ca outputs", "func", "slow", "208", "213.0", "218.3", "-5.3", "-9.8 to -2.5", "141.8", "138.0", "3.8", "0.5 to 7.2"
   "read lane inputs", "func", "slow", "592", "222.1", "215.9", "6.2", "-0.7 to 6.3", "131.5", "131.3", "0.2", "-2.6 to 2.5"
   "write lane outputs", "func", "slow", "592", "-2.2", "24.5", "-26.7", "-29.7 to -23.3", "45.8", "77.0", "-31.3", "-33.3 to -27.3"
   "APB inputs", "func", "slow", "47", "1724.2", "1705.9", "18.3", "2.1 to 18.6", "473.8", "475.7", "-1.9", "-10.3 to -1.9"
   "APB outputs", "func", "slow", "34", "2531.2", "2520.7", "10.5", "1.3 to 12.3", "163.1", "163.6", "-0.6", "-10.8 to -0.6"
   "scan inputs", "func", "slow", "36", "158.9", "146.3", "12.6", "6.6 to 21.4", "207.0", "221.5", "-14.5", "-19.0 to -7.8"
   "scan outputs", "func", "slow", "36", "128.4", "121.4", "7.1", "-9.7 to 9.8", "103.4", "98.2", "5.2", "-7.2 to 8.3"
   "reset inputs", "func", "slow", "2", "537.7", "535.8", "1.9", "1.9 to 9.1", "none", "none", "none", "none"
   "tm inputs", "func", "fast", "277", "277.8", "271.1", "6.7", "4.3 to 10.0", "98.9", "105.7", "-6.9", "-10.6 to -4.7"
   "tm outputs", "func", "fast", "270", "343.7", "346.9", "-3.2", "-8.1 to -1.7", "57.6", "52.5", "5.2", "0.8 to 6.5"
   "ca outputs", "func", "fast", "208", "425.6", "433.8", "-8.3", "-8.8 to -4.7", "69.0", "64.0", "5.0", "3.5 to 7.3"
   "read lane inputs", "func", "fast", "592", "356.6", "354.6", "2.0", "-0.5 to 2.0", "124.0", "124.0", "-0.1", "-1.1 to 2.5"
   "write lane outputs", "func", "fast", "592", "48.5", "65.8", "-17.3", "-18.7 to -14.8", "89.9", "110.6", "-20.7", "-21.8 to -18.2"
   "APB inputs", "func", "fast", "47", "2375.9", "2366.8", "9.1", "2.1 to 9.3", "234.3", "237.8", "-3.5", "-5.5 to -1.9"
   "APB outputs", "func", "fast", "34", "2756.5", "2755.4", "1.2", "-1.5 to 3.6", "72.3", "71.3", "1.0", "-3.6 to 1.0"
   "scan inputs", "func", "fast", "36", "393.3", "382.9", "10.4", "5.7 to 13.2", "103.7", "112.5", "-8.8", "-13.5 to -6.6"
   "scan outputs", "func", "fast", "36", "348.9", "350.4", "-1.6", "-8.9 to -1.1", "40.1", "32.9", "7.2", "-0.0 to 7.4"
   "reset inputs", "func", "fast", "2", "705.3", "699.7", "5.6", "1.9 to 5.6", "none", "none", "none", "none"
   "tm inputs", "shift", "slow", "277", "5549.2", "5542.1", "7.1", "3.3 to 12.5", "165.9", "172.6", "-6.7", "-15.2 to -4.0"
   "tm outputs", "shift", "slow", "270", "1581.7", "1571.6", "10.1", "-7.8 to 11.4", "161.8", "157.9", "3.9", "-6.0 to 6.2"
   "ca outputs", "shift", "slow", "208", "5518.3", "5522.9", "-4.6", "-9.2 to -1.8", "171.4", "168.3", "3.1", "-0.2 to 6.5"
   "read lane inputs", "shift", "slow", "592", "5195.9", "5188.9", "7.0", "0.0 to 7.1", "449.1", "497.2", "-48.2", "-51.0 to -47.1"
   "write lane outputs", "shift", "slow", "592", "4432.7", "4455.6", "-22.9", "-25.9 to -19.2", "4489.6", "4517.8", "-28.2", "-30.2 to -24.2"
   "APB inputs", "shift", "slow", "47", "4875.8", "4856.9", "18.9", "2.8 to 19.2", "273.0", "275.9", "-2.9", "-11.2 to -2.9"
   "APB outputs", "shift", "slow", "34", "1412.2", "1411.6", "0.6", "0.6 to 11.6", "322.1", "322.1", "0.0", "-10.2 to 0.0"
   "scan inputs", "shift", "slow", "36", "5521.7", "5509.6", "12.1", "6.1 to 20.9", "173.4", "187.1", "-13.8", "-18.2 to -7.0"
   "scan outputs", "shift", "slow", "36", "5427.7", "5420.0", "7.7", "-9.1 to 10.6", "133.0", "128.5", "4.5", "-7.3 to 7.6"
   "reset inputs", "shift", "slow", "2", "1412.2", "1411.6", "0.6", "0.6 to 10.1", "-206.2", "195.8", "-402.0", "-402.0 to -303.9"
   "tm inputs", "shift", "fast", "277", "5745.2", "5738.8", "6.5", "4.0 to 9.8", "78.8", "85.7", "-6.9", "-10.7 to -4.8"
   "tm outputs", "shift", "fast", "270", "1762.4", "1757.5", "4.9", "-7.9 to 5.7", "75.9", "71.1", "4.8", "0.8 to 6.1"
   "ca outputs", "shift", "fast", "208", "5744.4", "5752.8", "-8.3", "-8.8 to -4.8", "87.3", "82.6", "4.6", "3.1 to 7.0"
   "read lane inputs", "shift", "fast", "592", "5536.5", "5533.9", "2.6", "0.1 to 2.7", "258.4", "283.7", "-25.3", "-26.8 to -24.7"
   "write lane outputs", "shift", "fast", "592", "4489.7", "4503.7", "-14.0", "-15.4 to -11.5", "4532.3", "4550.8", "-18.4", "-19.5 to -15.8"
   "APB inputs", "shift", "fast", "47", "5473.1", "5462.0", "11.1", "4.0 to 11.2", "106.2", "111.6", "-5.4", "-7.9 to -4.3"
   "APB outputs", "shift", "fast", "34", "1705.7", "1705.6", "0.1", "-3.5 to 1.6", "175.3", "172.5", "2.8", "-1.8 to 2.8"
   "scan inputs", "shift", "fast", "36", "5744.7", "5734.6", "10.1", "5.5 to 12.9", "83.7", "92.5", "-8.8", "-13.6 to -6.7"
   "scan outputs", "shift", "fast", "36", "5661.9", "5663.4", "-1.5", "-8.7 to -1.1", "58.4", "51.5", "6.8", "-0.1 to 7.0"
   "reset inputs", "shift", "fast", "2", "1705.7", "1705.6", "0.1", "0.1 to 4.9", "-143.6", "94.5", "-238.0", "-238.0 to -159.9"

.. csv-table::
   :header: "port", "mode", "corner", "check", "views ps", "flat ps", "difference ps", "flat endpoint"

   "scan_in[2]", "func", "slow", "setup", "211.1", "189.7", "21.4", "scan_retime_in_u_ch0_2/D"
   "scan_in[3]", "func", "slow", "setup", "243.4", "222.2", "21.2", "scan_retime_in_u_ch0_3/D"
   "scan_in[18]", "func", "slow", "setup", "242.6", "221.6", "21.0", "scan_retime_in_u_ch4_2/D"
   "scan_in[2]", "shift", "slow", "setup", "5573.9", "5552.9", "20.9", "scan_retime_in_u_ch0_2/D"
   "scan_in[3]", "shift", "slow", "setup", "5606.2", "5585.5", "20.7", "scan_retime_in_u_ch0_3/D"
   "scan_in[18]", "shift", "slow", "setup", "5605.3", "5584.9", "20.5", "scan_retime_in_u_ch4_2/D"
   "apb_addr[5]", "shift", "slow", "setup", "4891.4", "4872.2", "19.2", "u_apb_regs.u_access_gate.u_icg/ENA"
   "apb_addr[10]", "shift", "slow", "setup", "4916.3", "4897.1", "19.2", "u_apb_regs.u_access_gate.u_icg/ENA"
   "apb_addr[11]", "shift", "slow", "setup", "4916.3", "4897.2", "19.1", "u_apb_regs.u_access_gate.u_icg/ENA"
   "apb_addr[2]", "shift", "slow", "setup", "4955.4", "4936.6", "18.9", "u_apb_regs.u_access_gate.u_icg/ENA"
   "apb_addr[3]", "shift", "slow", "setup", "4875.8", "4856.9", "18.9", "u_apb_regs.u_access_gate.u_icg/ENA"
   "apb_addr[6]", "shift", "slow", "setup", "4975.7", "4956.7", "18.9", "u_apb_regs.u_access_gate.u_icg/ENA"
   "apb_addr[10]", "func", "slow", "setup", "1764.7", "1746.1", "18.6", "u_apb_regs.u_access_gate.u_icg/ENA"
   "apb_addr[9]", "shift", "slow", "setup", "4948.0", "4929.4", "18.6", "u_apb_regs.u_access_gate.u_icg/ENA"
   "apb_addr[5]", "func", "slow", "setup", "1739.7", "1721.2", "18.5", "u_apb_regs.u_access_gate.u_icg/ENA"
   "apb_addr[4]", "shift", "slow", "setup", "5024.1", "5005.6", "18.5", "u_apb_regs.u_access_gate.u_icg/ENA"
   "apb_addr[11]", "func", "slow", "setup", "1764.7", "1746.3", "18.4", "u_apb_regs.u_access_gate.u_icg/ENA"
   "apb_addr[7]", "shift", "slow", "setup", "4986.4", "4968.0", "18.4", "u_apb_regs.u_access_gate.u_icg/ENA"
   "apb_addr[3]", "func", "slow", "setup", "1724.2", "1705.9", "18.3", "u_apb_regs.u_access_gate.u_icg/ENA"
   "apb_addr[6]", "func", "slow", "setup", "1824.0", "1805.8", "18.3", "u_apb_regs.u_access_gate.u_icg/ENA"
   "apb_addr[8]", "shift", "slow", "setup", "5055.1", "5036.8", "18.3", "u_apb_regs.u_access_gate.u_icg/ENA"
   "apb_addr[2]", "func", "slow", "setup", "1803.8", "1785.6", "18.2", "u_apb_regs.u_access_gate.u_icg/ENA"
   "apb_addr[4]", "func", "slow", "setup", "1872.5", "1854.6", "17.9", "u_apb_regs.u_access_gate.u_icg/ENA"
   "apb_addr[9]", "func", "slow", "setup", "1796.3", "1778.4", "17.9", "u_apb_regs.u_access_gate.u_icg/ENA"
   "apb_addr[7]", "func", "slow", "setup", "1834.8", "1817.0", "17.8", "u_apb_regs.u_access_gate.u_icg/ENA"
   "apb_addr[8]", "func", "slow", "setup", "1903.4", "1885.8", "17.6", "u_apb_regs.u_access_gate.u_icg/ENA"
   "scan_in[0]", "func", "slow", "setup", "190.8", "173.5", "17.3", "scan_retime_in_u_ch0_0/D"
   "scan_in[5]", "func", "slow", "setup", "243.3", "226.3", "17.0", "scan_retime_in_u_ch1_1/D"
   "scan_in[0]", "shift", "slow", "setup", "5553.5", "5536.7", "16.8", "scan_retime_in_u_ch0_0/D"
   "scan_in[5]", "shift", "slow", "setup", "5606.1", "5589.6", "16.5", "scan_retime_in_u_ch1_1/D"
   "scan_in[1]", "func", "slow", "setup", "268.7", "252.5", "16.2", "scan_retime_in_u_ch0_1/D"
   "scan_in[1]", "shift", "slow", "setup", "5631.5", "5615.7", "15.7", "scan_retime_in_u_ch0_1/D"
   "scan_in[17]", "func", "slow", "setup", "193.7", "178.5", "15.2", "scan_retime_in_u_ch4_1/D"
   "scan_in[20]", "func", "slow", "setup", "223.2", "208.1", "15.1", "scan_retime_in_u_ch5_0/D"
   "scan_in[21]", "func", "slow", "setup", "209.9", "195.1", "14.8", "scan_retime_in_u_ch5_1/D"
   "scan_in[23]", "func", "slow", "setup", "192.5", "177.7", "14.8", "scan_retime_in_u_ch5_3/D"
   "scan_in[4]", "func", "slow", "setup", "200.8", "186.1", "14.7", "scan_retime_in_u_ch1_0/D"
   "scan_in[17]", "shift", "slow", "setup", "5556.4", "5541.8", "14.7", "scan_retime_in_u_ch4_1/D"
   "scan_in[20]", "shift", "slow", "setup", "5585.9", "5571.3", "14.6", "scan_retime_in_u_ch5_0/D"
   "scan_in[7]", "func", "slow", "setup", "189.5", "175.2", "14.3", "scan_retime_in_u_ch1_3/D"
   "scan_in[21]", "shift", "slow", "setup", "5572.7", "5558.4", "14.3", "scan_retime_in_u_ch5_1/D"
   "scan_in[23]", "shift", "slow", "setup", "5555.3", "5541.0", "14.3", "scan_retime_in_u_ch5_3/D"
   "scan_in[4]", "shift", "slow", "setup", "5563.6", "5549.4", "14.2", "scan_retime_in_u_ch1_0/D"
   "scan_in[19]", "func", "slow", "setup", "181.1", "167.0", "14.1", "scan_retime_in_u_ch4_3/D"
   "scan_in[16]", "func", "slow", "setup", "166.2", "152.4", "13.9", "scan_retime_in_u_ch4_0/D"
   "scan_in[7]", "shift", "slow", "setup", "5552.3", "5538.5", "13.8", "scan_retime_in_u_ch1_3/D"
   "scan_in[19]", "shift", "slow", "setup", "5543.9", "5530.3", "13.6", "scan_retime_in_u_ch4_3/D"
   "scan_in[16]", "shift", "slow", "setup", "5529.0", "5515.6", "13.4", "scan_retime_in_u_ch4_0/D"
   "scan_in[18]", "func", "fast", "setup", "424.3", "411.1", "13.2", "scan_retime_in_u_ch4_2/D"
   "tm_deq_queue[5]", "func", "slow", "setup", "86.2", "73.1", "13.1", "u_rob.pushed_queue[5]$_DFF_P_/D"
   "tm_enq_queue[7]", "func", "slow", "setup", "139.2", "126.3", "13.0", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_queue[7]$_DFF_P_/D"
   "apb_sel", "shift", "slow", "setup", "5201.8", "5188.8", "13.0", "u_apb_regs.u_access_gate.u_icg/ENA"
   "scan_in[18]", "shift", "fast", "setup", "5775.7", "5762.8", "12.9", "scan_retime_in_u_ch4_2/D"
   "tm_deq_queue[4]", "func", "slow", "setup", "103.4", "90.5", "12.8", "u_rob.pushed_queue[4]$_DFF_P_/D"
   "tm_deq_queue[2]", "func", "slow", "setup", "96.9", "84.1", "12.7", "u_queue_engine.u_tm_ingress.g_deq_entry[0].entry_queue[2]$_DFF_P_/D"
   "scan_in[22]", "func", "slow", "setup", "211.9", "199.2", "12.7", "scan_retime_in_u_ch5_2/D"
   "tm_enq_data[85]", "func", "slow", "setup", "129.5", "116.9", "12.6", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[85]$_DFF_P_/D"
   "scan_in[11]", "func", "slow", "setup", "158.9", "146.3", "12.6", "scan_retime_in_u_ch2_3/D"
   "scan_in[3]", "func", "fast", "setup", "423.5", "410.9", "12.6", "scan_retime_in_u_ch0_3/D"
   "scan_in[2]", "func", "fast", "setup", "405.2", "392.7", "12.5", "scan_retime_in_u_ch0_2/D"
   "tm_deq_queue[5]", "shift", "slow", "setup", "5564.9", "5552.4", "12.5", "u_rob.pushed_queue[5]$_DFF_P_/D"
   "tm_enq_queue[7]", "shift", "slow", "setup", "5618.0", "5605.5", "12.5", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_queue[7]$_DFF_P_/D"
   "apb_sel", "func", "slow", "setup", "2050.2", "2037.8", "12.4", "u_apb_regs.u_access_gate.u_icg/ENA"
   "tm_enq_queue[5]", "func", "slow", "setup", "133.7", "121.4", "12.3", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_queue[5]$_DFF_P_/D"
   "apb_rdata[9]", "func", "slow", "setup", "2533.0", "2520.7", "12.3", "apb_rdata[9]"
   "scan_in[9]", "func", "slow", "setup", "223.3", "210.9", "12.3", "scan_retime_in_u_ch2_1/D"
   "tm_deq_queue[4]", "shift", "slow", "setup", "5582.1", "5569.8", "12.3", "u_rob.pushed_queue[4]$_DFF_P_/D"
   "scan_in[3]", "shift", "fast", "setup", "5774.8", "5762.5", "12.3", "scan_retime_in_u_ch0_3/D"
   "scan_in[10]", "func", "slow", "setup", "201.8", "189.5", "12.2", "scan_retime_in_u_ch2_2/D"
   "tm_deq_queue[2]", "shift", "slow", "setup", "5575.6", "5563.4", "12.2", "u_queue_engine.u_tm_ingress.g_deq_entry[0].entry_queue[2]$_DFF_P_/D"
   "scan_in[22]", "shift", "slow", "setup", "5574.7", "5562.5", "12.2", "scan_retime_in_u_ch5_2/D"
   "scan_in[2]", "shift", "fast", "setup", "5756.6", "5744.3", "12.2", "scan_retime_in_u_ch0_2/D"
   "tm_enq_data[85]", "shift", "slow", "setup", "5608.3", "5596.2", "12.1", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[85]$_DFF_P_/D"
   "scan_in[11]", "shift", "slow", "setup", "5521.7", "5509.6", "12.1", "scan_retime_in_u_ch2_3/D"
   "tm_enq_data[120]", "func", "slow", "setup", "124.9", "112.9", "12.0", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[120]$_DFF_P_/D"
   "tm_enq_data[251]", "func", "slow", "setup", "110.0", "98.1", "11.9", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[251]$_DFF_P_/D"
   "tm_deq_valid", "func", "slow", "setup", "84.9", "73.2", "11.8", "u_queue_engine.u_tm_ingress.deq_ready$_SDFF_PP0_/D"
   "apb_rdata[28]", "func", "slow", "setup", "2574.7", "2562.9", "11.8", "apb_rdata[28]"
   "tm_enq_queue[5]", "shift", "slow", "setup", "5612.4", "5600.6", "11.8", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_queue[5]$_DFF_P_/D"
   "scan_in[9]", "shift", "slow", "setup", "5586.0", "5574.2", "11.8", "scan_retime_in_u_ch2_1/D"
   "scan_in[27]", "func", "slow", "setup", "206.6", "194.9", "11.7", "scan_retime_in_u_ch6_3/D"
   "scan_in[10]", "shift", "slow", "setup", "5564.5", "5552.8", "11.7", "scan_retime_in_u_ch2_2/D"
   "apb_rdata[9]", "shift", "slow", "setup", "5332.5", "5320.9", "11.6", "apb_rdata[9]"
   "tm_enq_data[120]", "shift", "slow", "setup", "5603.6", "5592.1", "11.5", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[120]$_DFF_P_/D"
   "tm_enq_data[251]", "shift", "slow", "setup", "5588.7", "5577.3", "11.4", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[251]$_DFF_P_/D"
   "tm_deq_ready", "shift", "slow", "setup", "1589.9", "1578.5", "11.4", "tm_deq_ready"
   "tm_enq_queue[4]", "func", "slow", "setup", "142.9", "131.7", "11.3", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_queue[4]$_DFF_P_/D"
   "scan_in[17]", "func", "fast", "setup", "401.4", "390.1", "11.3", "scan_retime_in_u_ch4_1/D"
   "tm_deq_valid", "shift", "slow", "setup", "5563.7", "5552.4", "11.3", "u_queue_engine.u_tm_ingress.deq_ready$_SDFF_PP0_/D"
   "tm_deq_queue[6]", "func", "slow", "setup", "85.1", "73.9", "11.2", "u_rob.pushed_queue[6]$_DFF_P_/D"
   "apb_rdata[28]", "shift", "slow", "setup", "5374.3", "5363.1", "11.2", "apb_rdata[28]"
   "scan_in[27]", "shift", "slow", "setup", "5569.3", "5558.1", "11.2", "scan_retime_in_u_ch6_3/D"
   "apb_addr[5]", "shift", "fast", "setup", "5480.9", "5469.7", "11.2", "u_apb_regs.u_access_gate.u_icg/ENA"
   "apb_addr[10]", "shift", "fast", "setup", "5492.4", "5481.2", "11.2", "u_apb_regs.u_access_gate.u_icg/ENA"
   "apb_addr[11]", "shift", "fast", "setup", "5492.4", "5481.2", "11.2", "u_apb_regs.u_access_gate.u_icg/ENA"
   "tm_deq_queue[3]", "func", "slow", "setup", "76.8", "65.7", "11.1", "u_queue_engine.u_tm_ingress.g_deq_entry[1].entry_queue[3]$_DFF_P_/D"
   "scan_in[6]", "func", "slow", "setup", "245.2", "234.1", "11.1", "scan_retime_in_u_ch1_2/D"
   "scan_in[29]", "func", "slow", "setup", "212.3", "201.2", "11.1", "scan_retime_in_u_ch7_1/D"
   "apb_addr[2]", "shift", "fast", "setup", "5508.5", "5497.4", "11.1", "u_apb_regs.u_access_gate.u_icg/ENA"
   "apb_addr[3]", "shift", "fast", "setup", "5473.1", "5462.0", "11.1", "u_apb_regs.u_access_gate.u_icg/ENA"
   "apb_addr[6]", "shift", "fast", "setup", "5519.3", "5508.2", "11.1", "u_apb_regs.u_access_gate.u_icg/ENA"
   "scan_in[17]", "shift", "fast", "setup", "5752.8", "5741.7", "11.1", "scan_retime_in_u_ch4_1/D"
   "tm_enq_data[119]", "func", "slow", "setup", "127.2", "116.1", "11.0", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[119]$_DFF_P_/D"
   "tm_deq_queue[8]", "func", "slow", "setup", "93.7", "82.8", "10.9", "u_rob.pushed_queue[8]$_DFF_P_/D"
   "tm_enq_data[59]", "func", "slow", "setup", "92.4", "81.5", "10.9", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[59]$_DFF_P_/D"
   "scan_in[24]", "func", "slow", "setup", "181.6", "170.7", "10.9", "scan_retime_in_u_ch6_0/D"
   "apb_addr[4]", "shift", "fast", "setup", "5539.2", "5528.3", "10.9", "u_apb_regs.u_access_gate.u_icg/ENA"
   "tm_deq_queue[0]", "func", "slow", "setup", "99.8", "89.0", "10.8", "u_queue_engine.u_tm_ingress.g_deq_entry[1].entry_queue[0]$_DFF_P_/D"
   "tm_deq_queue[1]", "func", "slow", "setup", "85.5", "74.7", "10.8", "u_rob.pushed_queue[1]$_DFF_P_/D"
   "tm_enq_queue[4]", "shift", "slow", "setup", "5621.7", "5610.9", "10.8", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_queue[4]$_DFF_P_/D"
   "apb_addr[7]", "shift", "fast", "setup", "5523.4", "5512.6", "10.8", "u_apb_regs.u_access_gate.u_icg/ENA"
   "apb_addr[8]", "shift", "fast", "setup", "5555.1", "5544.2", "10.8", "u_apb_regs.u_access_gate.u_icg/ENA"
   "tm_enq_data[95]", "func", "slow", "setup", "111.3", "100.6", "10.7", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[95]$_DFF_P_/D"
   "scan_in[5]", "func", "fast", "setup", "424.1", "413.4", "10.7", "scan_retime_in_u_ch1_1/D"
   "tm_deq_queue[6]", "shift", "slow", "setup", "5563.8", "5553.1", "10.7", "u_rob.pushed_queue[6]$_DFF_P_/D"
   "tm_deq_queue[3]", "shift", "slow", "setup", "5555.6", "5545.0", "10.6", "u_queue_engine.u_tm_ingress.g_deq_entry[1].entry_queue[3]$_DFF_P_/D"
   "scan_in[6]", "shift", "slow", "setup", "5608.0", "5597.4", "10.6", "scan_retime_in_u_ch1_2/D"
   "scan_in[29]", "shift", "slow", "setup", "5575.1", "5564.4", "10.6", "scan_retime_in_u_ch7_1/D"
   "scan_out[17]", "shift", "slow", "setup", "5464.1", "5453.5", "10.6", "scan_out[17]"
   "apb_addr[9]", "shift", "fast", "setup", "5504.5", "5494.0", "10.6", "u_apb_regs.u_access_gate.u_icg/ENA"
   "tm_enq_data[62]", "func", "slow", "setup", "110.8", "100.3", "10.5", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[62]$_DFF_P_/D"
   "tm_enq_data[133]", "func", "slow", "setup", "113.8", "103.2", "10.5", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[133]$_DFF_P_/D"
   "tm_enq_queue[2]", "func", "slow", "setup", "129.2", "118.7", "10.5", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_queue[2]$_DFF_P_/D"
   "tm_enq_valid", "func", "slow", "setup", "97.9", "87.4", "10.5", "u_queue_engine.u_tm_ingress.enq_ready$_SDFF_PP0_/D"
   "scan_in[30]", "func", "slow", "setup", "221.7", "211.3", "10.5", "scan_retime_in_u_ch7_2/D"
   "scan_in[21]", "func", "fast", "setup", "403.6", "393.1", "10.5", "scan_retime_in_u_ch5_1/D"
   "tm_enq_data[119]", "shift", "slow", "setup", "5605.9", "5595.4", "10.5", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[119]$_DFF_P_/D"
   "tm_enq_data[250]", "func", "slow", "setup", "117.7", "107.4", "10.4", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[250]$_DFF_P_/D"
   "scan_in[0]", "func", "fast", "setup", "393.3", "382.9", "10.4", "scan_retime_in_u_ch0_0/D"
   "scan_in[4]", "func", "fast", "setup", "404.7", "394.3", "10.4", "scan_retime_in_u_ch1_0/D"
   "tm_deq_queue[8]", "shift", "slow", "setup", "5572.5", "5562.1", "10.4", "u_rob.pushed_queue[8]$_DFF_P_/D"
   "tm_enq_data[59]", "shift", "slow", "setup", "5571.1", "5560.8", "10.4", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[59]$_DFF_P_/D"
   "scan_in[24]", "shift", "slow", "setup", "5544.3", "5533.9", "10.4", "scan_retime_in_u_ch6_0/D"
   "scan_in[5]", "shift", "fast", "setup", "5775.5", "5765.1", "10.4", "scan_retime_in_u_ch1_1/D"
   "tm_deq_queue[0]", "shift", "slow", "setup", "5578.5", "5568.2", "10.3", "u_queue_engine.u_tm_ingress.g_deq_entry[1].entry_queue[0]$_DFF_P_/D"
   "tm_deq_queue[1]", "shift", "slow", "setup", "5564.2", "5553.9", "10.3", "u_rob.pushed_queue[1]$_DFF_P_/D"
   "tm_enq_data[67]", "func", "slow", "setup", "108.8", "98.7", "10.2", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[67]$_DFF_P_/D"
   "tm_enq_data[141]", "func", "slow", "setup", "122.3", "112.0", "10.2", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[141]$_DFF_P_/D"
   "tm_enq_queue[6]", "func", "slow", "setup", "115.7", "105.5", "10.2", "u_queue_engine.u_tm_ingress.g_enq_entry[0].entry_queue[6]$_DFF_P_/D"
   "apb_rdata[15]", "func", "slow", "setup", "2576.8", "2566.7", "10.2", "apb_rdata[15]"
   "scan_in[25]", "func", "slow", "setup", "165.5", "155.3", "10.2", "scan_retime_in_u_ch6_1/D"
   "scan_in[23]", "func", "fast", "setup", "406.1", "395.9", "10.2", "scan_retime_in_u_ch5_3/D"
   "tm_enq_data[95]", "shift", "slow", "setup", "5590.1", "5579.9", "10.2", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[95]$_DFF_P_/D"
   "scan_in[4]", "shift", "fast", "setup", "5756.1", "5745.9", "10.2", "scan_retime_in_u_ch1_0/D"
   "scan_in[21]", "shift", "fast", "setup", "5754.9", "5744.7", "10.2", "scan_retime_in_u_ch5_1/D"
   "tm_enq_data[9]", "func", "slow", "setup", "122.6", "112.6", "10.1", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_data[9]$_DFF_P_/D"
   "tm_enq_queue[3]", "func", "slow", "setup", "98.4", "88.3", "10.1", "u_queue_engine.u_tm_ingress.g_enq_entry[1].entry_queue[3]$_DFF_P_/D"
   "apb_rdata[2]", "func", "slow", "setup", "2568.1", "2558.0", "10.1", "apb_rdata[2]"
   "scan_in[7]", "func", "fast", "setup", "401.6", "391.5", "10.1", "scan_retime_in_u_ch1_3/D"
   "tm_enq_ready", "shift", "slow", "setup", "1581.7", "1571.6", "10.1", "tm_enq_ready"
   "rst_n", "shift", "slow", "setup", "1581.7", "1571.6", "10.1", "tm_enq_ready"
   "scan_in[0]", "shift", "fast", "setup", "5744.7", "5734.6", "10.1", "scan_retime_in_u_ch0_0/D"

Liberty arcs of sample ports
----------------------------

For an input, the setup or hold time that the port sees against the clock edge at the clock's source.
For an output, the delay from the launching clock edge to the port. The Liberty column is the model's
own arc, a check as written and a delay with the session's derate. The views column adds the drivers
that the constraints put on the wrapper's ports. The clock columns give the latency of a generated
capture clock (``chN_wckL`` for a write lane). The views have no common clock path to credit, so the
flat CRPR is part of the slack difference. The flat top has the parasitics of the other timing checks.

.. csv-table::
   :header: "port", "mode", "corner", "arc", "Liberty ps", "views ps", "flat ps", "views optimistic by ps", "clock views ps", "clock flat ps", "CRPR flat ps", "slack difference ps"

   "tm_enq_valid", "func", "slow", "setup time", "-142.8", "-144.8", "-144.8", "0.0", "none", "none", "0.0", "-0.4"
   "tm_enq_valid", "func", "slow", "hold time", "351.9", "354.7", "354.6", "-0.2", "none", "none", "0.0", "0.2"
   "tm_enq_data[145]", "func", "slow", "setup time", "-158.8", "-160.8", "-160.8", "0.0", "none", "none", "0.0", "0.0"
   "tm_enq_data[145]", "func", "slow", "hold time", "329.3", "332.1", "332.0", "-0.1", "none", "none", "0.0", "-0.1"
   "tm_cell_data[220]", "func", "slow", "setup delay", "974.3", "977.1", "976.1", "-1.0", "none", "none", "0.0", "-1.0"
   "tm_cell_data[220]", "func", "slow", "hold delay", "839.4", "841.3", "842.0", "-0.6", "none", "none", "0.0", "-0.6"
   "tm_cell_valid", "func", "slow", "setup delay", "953.9", "956.7", "956.4", "-0.2", "none", "none", "0.0", "-0.2"
   "tm_cell_valid", "func", "slow", "hold delay", "772.6", "774.6", "775.2", "-0.6", "none", "none", "0.0", "-0.6"
   "ch0_ca_addr[7]", "func", "slow", "setup delay", "937.5", "940.3", "938.7", "-1.6", "none", "none", "0.0", "-1.6"
   "ch0_ca_addr[7]", "func", "slow", "hold delay", "801.7", "803.6", "803.6", "0.0", "none", "none", "0.0", "0.0"
   "ch3_rd0_data[0]", "func", "slow", "setup time", "94.0", "89.7", "89.8", "0.1", "none", "none", "0.0", "0.1"
   "ch3_rd0_data[0]", "func", "slow", "hold time", "-7.8", "-2.7", "-2.9", "-0.2", "none", "none", "0.0", "-0.2"
   "ch3_wr0_data[0]", "func", "slow", "setup delay", "705.1", "707.9", "707.2", "-0.7", "597.2", "597.7", "26.8", "-28.0"
   "ch3_wr0_data[0]", "func", "slow", "hold delay", "605.4", "607.4", "607.9", "-0.5", "703.4", "702.6", "26.8", "-28.0"
   "apb_wdata[0]", "func", "slow", "setup time", "420.5", "418.5", "418.5", "-0.0", "none", "none", "0.0", "-0.0"
   "apb_wdata[0]", "func", "slow", "hold time", "-185.1", "-182.3", "-182.3", "-0.0", "none", "none", "0.0", "-0.0"
   "apb_rdata[0]", "func", "slow", "setup delay", "702.4", "705.2", "704.7", "-0.5", "none", "none", "0.0", "-0.5"
   "apb_rdata[0]", "func", "slow", "hold delay", "608.9", "611.0", "611.2", "-0.3", "none", "none", "0.0", "-0.3"
   "scan_in[20]", "func", "slow", "setup time", "-149.9", "-151.8", "-151.9", "-0.1", "none", "none", "0.0", "-0.5"
   "scan_in[20]", "func", "slow", "hold time", "291.6", "294.4", "294.4", "0.0", "none", "none", "0.0", "0.4"
   "scan_out[32]", "func", "slow", "setup delay", "771.9", "774.7", "774.1", "-0.6", "none", "none", "0.0", "-0.6"
   "scan_out[32]", "func", "slow", "hold delay", "663.8", "665.7", "666.0", "-0.2", "none", "none", "0.0", "-0.2"
   "rst_n", "func", "slow", "setup time", "388.8", "386.7", "427.0", "40.3", "none", "none", "0.0", "5.2"
   "rst_n", "func", "slow", "hold time", "none", "none", "none", "none", "none", "none", "none", "none"
   "tm_enq_valid", "func", "fast", "setup time", "-104.9", "-106.0", "-105.9", "0.0", "none", "none", "0.0", "-0.4"
   "tm_enq_valid", "func", "fast", "hold time", "229.5", "230.9", "230.9", "-0.1", "none", "none", "0.0", "0.3"
   "tm_enq_data[145]", "func", "fast", "setup time", "-122.8", "-123.9", "-123.9", "0.0", "none", "none", "0.0", "0.0"
   "tm_enq_data[145]", "func", "fast", "hold time", "205.2", "206.6", "206.6", "-0.0", "none", "none", "0.0", "-0.0"
   "tm_cell_data[220]", "func", "fast", "setup delay", "545.8", "547.3", "546.7", "-0.6", "none", "none", "0.0", "-0.6"
   "tm_cell_data[220]", "func", "fast", "hold delay", "474.3", "475.4", "475.8", "-0.3", "none", "none", "0.0", "-0.3"
   "tm_cell_valid", "func", "fast", "setup delay", "541.1", "542.6", "542.2", "-0.4", "none", "none", "0.0", "-0.4"
   "tm_cell_valid", "func", "fast", "hold delay", "445.8", "446.9", "447.2", "-0.4", "none", "none", "0.0", "-0.4"
   "ch0_ca_addr[7]", "func", "fast", "setup delay", "518.9", "520.4", "519.6", "-0.7", "none", "none", "0.0", "-0.7"
   "ch0_ca_addr[7]", "func", "fast", "hold delay", "448.6", "449.6", "449.8", "-0.2", "none", "none", "0.0", "-0.2"
   "ch3_rd0_data[0]", "func", "fast", "setup time", "38.0", "36.0", "36.0", "-0.0", "none", "none", "0.0", "-0.0"
   "ch3_rd0_data[0]", "func", "fast", "hold time", "8.5", "10.9", "10.8", "-0.1", "none", "none", "0.0", "-0.0"
   "ch3_wr0_data[0]", "func", "fast", "setup delay", "420.4", "421.8", "421.0", "-0.8", "356.1", "356.3", "17.1", "-18.2"
   "ch3_wr0_data[0]", "func", "fast", "hold delay", "362.8", "363.9", "364.0", "-0.1", "417.8", "417.2", "17.1", "-17.8"
   "apb_wdata[0]", "func", "fast", "setup time", "148.3", "147.2", "147.2", "-0.0", "none", "none", "0.0", "-0.0"
   "apb_wdata[0]", "func", "fast", "hold time", "-66.0", "-64.5", "-64.5", "-0.0", "none", "none", "0.0", "-0.0"
   "apb_rdata[0]", "func", "fast", "setup delay", "375.9", "377.4", "376.8", "-0.6", "none", "none", "0.0", "-0.6"
   "apb_rdata[0]", "func", "fast", "hold delay", "327.7", "328.8", "328.9", "-0.1", "none", "none", "0.0", "-0.1"
   "scan_in[20]", "func", "fast", "setup time", "-127.3", "-128.4", "-128.4", "0.0", "none", "none", "0.0", "-0.5"
   "scan_in[20]", "func", "fast", "hold time", "207.7", "209.1", "209.1", "-0.0", "none", "none", "0.0", "0.4"
   "scan_out[32]", "func", "fast", "setup delay", "438.5", "440.0", "439.4", "-0.6", "none", "none", "0.0", "-0.6"
   "scan_out[32]", "func", "fast", "hold delay", "380.6", "381.7", "381.8", "-0.1", "none", "none", "0.0", "-0.1"
   "rst_n", "func", "fast", "setup time", "166.4", "403.5", "403.3", "-0.3", "none", "none", "0.0", "-0.4"
   "rst_n", "func", "fast", "hold time", "none", "none", "none", "none", "none", "none", "none", "none"
   "tm_enq_valid", "shift", "slow", "setup time", "-127.8", "-137.9", "-137.6", "0.3", "none", "none", "0.0", "-0.1"
   "tm_enq_valid", "shift", "slow", "hold time", "339.7", "351.7", "351.1", "-0.6", "none", "none", "0.0", "-0.3"
   "tm_enq_data[145]", "shift", "slow", "setup time", "-143.8", "-153.9", "-153.6", "0.4", "none", "none", "0.0", "0.4"
   "tm_enq_data[145]", "shift", "slow", "hold time", "317.0", "329.1", "328.5", "-0.6", "none", "none", "0.0", "-0.6"
   "tm_cell_data[220]", "shift", "slow", "setup delay", "962.2", "974.3", "972.6", "-1.7", "none", "none", "0.0", "-1.7"
   "tm_cell_data[220]", "shift", "slow", "hold delay", "824.8", "834.9", "834.8", "0.1", "none", "none", "0.0", "0.1"
   "tm_cell_valid", "shift", "slow", "setup delay", "4508.5", "4878.9", "4878.4", "-0.5", "none", "none", "0.0", "-0.5"
   "tm_cell_valid", "shift", "slow", "hold delay", "770.0", "780.1", "780.2", "-0.1", "none", "none", "0.0", "-0.1"
   "ch0_ca_addr[7]", "shift", "slow", "setup delay", "925.4", "937.5", "935.3", "-2.2", "none", "none", "0.0", "-2.2"
   "ch0_ca_addr[7]", "shift", "slow", "hold delay", "786.5", "796.6", "796.5", "0.1", "none", "none", "0.0", "0.1"
   "ch3_rd0_data[0]", "shift", "slow", "setup time", "99.1", "88.9", "89.8", "0.8", "none", "none", "0.0", "0.8"
   "ch3_rd0_data[0]", "shift", "slow", "hold time", "33.6", "45.6", "-2.9", "-48.5", "none", "none", "0.0", "-48.5"
   "ch3_wr0_data[0]", "shift", "slow", "setup delay", "693.1", "705.1", "703.8", "-1.4", "585.0", "584.9", "23.4", "-24.6"
   "ch3_wr0_data[0]", "shift", "slow", "hold delay", "590.2", "600.4", "600.7", "-0.4", "696.9", "695.4", "23.4", "-25.3"
   "apb_wdata[0]", "shift", "slow", "setup time", "80.5", "70.3", "71.0", "0.7", "none", "none", "0.0", "0.7"
   "apb_wdata[0]", "shift", "slow", "hold time", "203.0", "215.1", "214.2", "-0.9", "none", "none", "0.0", "-0.8"
   "apb_rdata[0]", "shift", "slow", "setup delay", "1090.2", "1102.2", "1101.2", "-1.0", "none", "none", "0.0", "-1.0"
   "apb_rdata[0]", "shift", "slow", "hold delay", "949.0", "959.2", "958.7", "0.4", "none", "none", "0.0", "0.4"
   "scan_in[20]", "shift", "slow", "setup time", "-134.9", "-145.0", "-144.8", "0.2", "none", "none", "0.0", "-0.2"
   "scan_in[20]", "shift", "slow", "hold time", "279.3", "291.4", "290.9", "-0.4", "none", "none", "0.0", "-0.1"
   "scan_out[32]", "shift", "slow", "setup delay", "759.8", "771.8", "770.6", "-1.2", "none", "none", "0.0", "-1.2"
   "scan_out[32]", "shift", "slow", "hold delay", "648.6", "658.7", "658.8", "-0.1", "none", "none", "0.0", "-0.1"
   "rst_n", "shift", "slow", "setup time", "3484.0", "3862.7", "3862.2", "-0.5", "none", "none", "0.0", "-0.6"
   "rst_n", "shift", "slow", "hold time", "706.2", "718.3", "332.0", "-386.3", "none", "none", "0.0", "-385.9"
   "tm_enq_valid", "shift", "fast", "setup time", "-95.7", "-100.4", "-100.3", "0.1", "none", "none", "0.0", "-0.3"
   "tm_enq_valid", "shift", "fast", "hold time", "221.5", "227.1", "226.4", "-0.6", "none", "none", "0.0", "-0.2"
   "tm_enq_data[145]", "shift", "fast", "setup time", "-113.7", "-118.4", "-118.2", "0.1", "none", "none", "0.0", "0.1"
   "tm_enq_data[145]", "shift", "fast", "hold time", "197.2", "202.8", "202.1", "-0.6", "none", "none", "0.0", "-0.6"
   "tm_cell_data[220]", "shift", "fast", "setup delay", "537.9", "543.4", "542.2", "-1.2", "none", "none", "0.0", "-1.2"
   "tm_cell_data[220]", "shift", "fast", "hold delay", "465.4", "470.1", "470.1", "-0.0", "none", "none", "0.0", "-0.0"
   "tm_cell_valid", "shift", "fast", "setup delay", "4306.3", "4505.1", "4504.8", "-0.3", "none", "none", "0.0", "-0.3"
   "tm_cell_valid", "shift", "fast", "hold delay", "444.3", "449.0", "449.1", "-0.1", "none", "none", "0.0", "-0.1"
   "ch0_ca_addr[7]", "shift", "fast", "setup delay", "510.9", "516.5", "515.2", "-1.3", "none", "none", "0.0", "-1.3"
   "ch0_ca_addr[7]", "shift", "fast", "hold delay", "439.3", "443.9", "444.1", "-0.2", "none", "none", "0.0", "-0.2"
   "ch3_rd0_data[0]", "shift", "fast", "setup time", "40.1", "35.4", "36.0", "0.6", "none", "none", "0.0", "0.6"
   "ch3_rd0_data[0]", "shift", "fast", "hold time", "30.7", "36.2", "10.8", "-25.4", "none", "none", "0.0", "-25.4"
   "ch3_wr0_data[0]", "shift", "fast", "setup delay", "412.2", "417.8", "416.6", "-1.2", "348.7", "348.3", "14.4", "-15.2"
   "ch3_wr0_data[0]", "shift", "fast", "hold delay", "353.5", "358.2", "358.3", "-0.1", "414.2", "413.0", "14.4", "-15.8"
   "apb_wdata[0]", "shift", "fast", "setup time", "-64.1", "-68.8", "-68.3", "0.5", "none", "none", "0.0", "0.5"
   "apb_wdata[0]", "shift", "fast", "hold time", "177.4", "183.0", "182.3", "-0.7", "none", "none", "0.0", "-0.6"
   "apb_rdata[0]", "shift", "fast", "setup delay", "618.9", "624.5", "623.7", "-0.8", "none", "none", "0.0", "-0.8"
   "apb_rdata[0]", "shift", "fast", "hold delay", "540.0", "544.7", "544.3", "0.4", "none", "none", "0.0", "0.4"
   "scan_in[20]", "shift", "fast", "setup time", "-118.1", "-122.8", "-122.7", "0.1", "none", "none", "0.0", "-0.4"
   "scan_in[20]", "shift", "fast", "hold time", "199.7", "205.3", "204.7", "-0.6", "none", "none", "0.0", "-0.2"
   "scan_out[32]", "shift", "fast", "setup delay", "430.3", "435.9", "434.9", "-0.9", "none", "none", "0.0", "-0.9"
   "scan_out[32]", "shift", "fast", "hold delay", "371.3", "376.0", "376.1", "-0.1", "none", "none", "0.0", "-0.1"
   "rst_n", "shift", "fast", "setup time", "3690.3", "3890.8", "3890.5", "-0.2", "none", "none", "0.0", "-0.3"
   "rst_n", "shift", "fast", "hold time", "441.5", "447.1", "219.5", "-227.7", "none", "none", "0.0", "-227.5"

Sessions
--------

* celestite flat in func at the fast corner: 6_final.v, FF.spef, channel/parasitics/FF.spef
* celestite flat in func at the slow corner: 6_final.v, SS.spef, channel/parasitics/SS.spef
* celestite flat in shift at the fast corner: 6_final.v, FF.spef, channel/parasitics/FF.spef
* celestite flat in shift at the slow corner: 6_final.v, SS.spef, channel/parasitics/SS.spef
* celestite flat, layout parasitics in func at the fast corner: 6_final.v, 6_final.spef, channel/base/6_final.spef
* celestite flat, layout parasitics in func at the slow corner: 6_final.v, 6_final.spef, channel/base/6_final.spef
* celestite flat, layout parasitics in shift at the fast corner: 6_final.v, 6_final.spef, channel/base/6_final.spef
* celestite flat, layout parasitics in shift at the slow corner: 6_final.v, 6_final.spef, channel/base/6_final.spef
* celestite views in func at the fast corner: celestite_wrapper.v, celestite.lef, handoff/celestite/celestite_fast.lib
* celestite views in func at the slow corner: celestite_wrapper.v, celestite.lef, handoff/celestite/celestite_slow.lib
* celestite views in shift at the fast corner: celestite_wrapper.v, celestite.lef, celestite/shift/celestite_fast.lib
* celestite views in shift at the slow corner: celestite_wrapper.v, celestite.lef, celestite/shift/celestite_slow.lib

::

   views_test: PASS, celestite flat func fast: 2131 ports, worst data port setup 67.39 ps, hold 40.2 ps, clk_core outside latency 333.6 ps (slacks recorded, not judged)
   views_test: PASS, celestite flat func slow: 2131 ports, worst data port setup 26.49 ps, hold 75.85 ps, clk_core outside latency 552.6 ps (slacks recorded, not judged)
   views_test: PASS, celestite flat shift fast: 2131 ports, worst data port setup 1706.01 ps, hold 58.49 ps, scan_clk outside latency 309.7 ps (slacks recorded, not judged)
   views_test: PASS, celestite flat shift slow: 2131 ports, worst data port setup 1412.95 ps, hold 133.08 ps, scan_clk outside latency 516.0 ps (slacks recorded, not judged)
   views_test: PASS, celestite flat, layout parasitics func fast: 2131 ports, worst data port setup 65.76 ps, hold 32.9 ps, clk_core outside latency 333.6 ps (slacks recorded, not judged)
   views_test: PASS, celestite flat, layout parasitics func slow: 2131 ports, worst data port setup 24.51 ps, hold 77.04 ps, clk_core outside latency 552.6 ps (slacks recorded, not judged)
   views_test: PASS, celestite flat, layout parasitics shift fast: 2131 ports, worst data port setup 1705.62 ps, hold 51.53 ps, scan_clk outside latency 309.7 ps (slacks recorded, not judged)
   views_test: PASS, celestite flat, layout parasitics shift slow: 2131 ports, worst data port setup 1411.64 ps, hold 128.46 ps, scan_clk outside latency 516.0 ps (slacks recorded, not judged)
   views_test: PASS, celestite views func fast: 2131 ports, worst data port setup 48.49 ps, hold 40.09 ps, clk_core outside latency 333.6 ps (slacks recorded, not judged)
   views_test: PASS, celestite views func slow: 2131 ports, worst data port setup -2.19 ps, hold 45.75 ps, clk_core outside latency 552.6 ps (slacks recorded, not judged)
   views_test: PASS, celestite views shift fast: 2131 ports, worst data port setup 1705.67 ps, hold -143.55 ps, scan_clk outside latency 309.7 ps (slacks recorded, not judged)
   views_test: PASS, celestite views shift slow: 2131 ports, worst data port setup 1412.25 ps, hold -206.2 ps, scan_clk outside latency 516.0 ps (slacks recorded, not judged)
