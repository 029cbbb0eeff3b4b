.. made by scripts/sta_tables.tcl from the rows of scripts/lane_report.tcl, run: partition ch-08 (6_final), top 3_place with estimated parasitics

Lane report
===========

Read lanes: rqk insertion from the lane's clock port to every register of the lane (limit 150 ps),
its spread (limit 20 ps), and the worst setup and hold slack of the lane's data from its ports.
Write lanes: data and enable minus wck at the pins (limit 40 ps either way), and the worst
setup and hold slack against the 400 ps window.

Read lanes
----------

.. csv-table::
   :header: "level", "placement", "lane", "corner", "registers", "min ps", "max ps", "", "spread ps", "", "setup ps", "", "hold ps", ""

   "channel alone", "channel", "rd0", "fast", "236", "40.4", "42.8", "pass", "2.4", "pass", "348.4", "pass", "119.6", "pass"
   "channel alone", "channel", "rd1", "fast", "236", "41.0", "43.9", "pass", "2.9", "pass", "361.4", "pass", "118.1", "pass"
   "channel alone", "channel", "rd0", "slow", "236", "72.1", "74.2", "pass", "2.1", "pass", "209.9", "pass", "117.8", "pass"
   "channel alone", "channel", "rd1", "slow", "236", "71.8", "74.4", "pass", "2.6", "pass", "218.7", "pass", "117.2", "pass"
   "celestite flat", "u_ch0", "rd0", "fast", "236", "41.2", "43.6", "pass", "2.4", "pass", "340.3", "pass", "131.6", "pass"
   "celestite flat", "u_ch0", "rd1", "fast", "236", "41.9", "44.8", "pass", "2.9", "pass", "346.2", "pass", "130.8", "pass"
   "celestite flat", "u_ch1", "rd0", "fast", "236", "41.2", "43.6", "pass", "2.4", "pass", "340.4", "pass", "131.6", "pass"
   "celestite flat", "u_ch1", "rd1", "fast", "236", "41.9", "44.8", "pass", "2.9", "pass", "346.2", "pass", "130.8", "pass"
   "celestite flat", "u_ch2", "rd0", "fast", "236", "41.2", "43.6", "pass", "2.4", "pass", "340.3", "pass", "131.5", "pass"
   "celestite flat", "u_ch2", "rd1", "fast", "236", "41.9", "44.8", "pass", "2.9", "pass", "346.0", "pass", "130.8", "pass"
   "celestite flat", "u_ch3", "rd0", "fast", "236", "41.2", "43.6", "pass", "2.4", "pass", "334.1", "pass", "131.5", "pass"
   "celestite flat", "u_ch3", "rd1", "fast", "236", "41.9", "44.8", "pass", "2.9", "pass", "346.2", "pass", "130.8", "pass"
   "celestite flat", "u_ch4", "rd0", "fast", "236", "41.2", "43.6", "pass", "2.4", "pass", "334.1", "pass", "131.6", "pass"
   "celestite flat", "u_ch4", "rd1", "fast", "236", "41.9", "44.8", "pass", "2.9", "pass", "346.1", "pass", "130.9", "pass"
   "celestite flat", "u_ch5", "rd0", "fast", "236", "41.2", "43.6", "pass", "2.4", "pass", "333.9", "pass", "131.6", "pass"
   "celestite flat", "u_ch5", "rd1", "fast", "236", "41.9", "44.8", "pass", "2.9", "pass", "346.2", "pass", "130.8", "pass"
   "celestite flat", "u_ch6", "rd0", "fast", "236", "41.2", "43.6", "pass", "2.4", "pass", "333.9", "pass", "131.7", "pass"
   "celestite flat", "u_ch6", "rd1", "fast", "236", "41.9", "44.8", "pass", "2.9", "pass", "346.1", "pass", "130.8", "pass"
   "celestite flat", "u_ch7", "rd0", "fast", "236", "41.2", "43.6", "pass", "2.4", "pass", "334.1", "pass", "131.7", "pass"
   "celestite flat", "u_ch7", "rd1", "fast", "236", "41.9", "44.8", "pass", "2.9", "pass", "346.1", "pass", "130.8", "pass"
   "celestite flat", "u_ch0", "rd0", "slow", "236", "73.7", "75.8", "pass", "2.1", "pass", "196.9", "pass", "143.9", "pass"
   "celestite flat", "u_ch0", "rd1", "slow", "236", "73.5", "76.1", "pass", "2.6", "pass", "187.8", "pass", "145.0", "pass"
   "celestite flat", "u_ch1", "rd0", "slow", "236", "73.7", "75.8", "pass", "2.1", "pass", "197.0", "pass", "144.0", "pass"
   "celestite flat", "u_ch1", "rd1", "slow", "236", "73.5", "76.1", "pass", "2.6", "pass", "187.8", "pass", "144.9", "pass"
   "celestite flat", "u_ch2", "rd0", "slow", "236", "73.7", "75.8", "pass", "2.1", "pass", "197.0", "pass", "143.9", "pass"
   "celestite flat", "u_ch2", "rd1", "slow", "236", "73.5", "76.1", "pass", "2.6", "pass", "187.3", "pass", "145.0", "pass"
   "celestite flat", "u_ch3", "rd0", "slow", "236", "73.7", "75.8", "pass", "2.1", "pass", "178.9", "pass", "143.8", "pass"
   "celestite flat", "u_ch3", "rd1", "slow", "236", "73.5", "76.1", "pass", "2.6", "pass", "187.6", "pass", "145.0", "pass"
   "celestite flat", "u_ch4", "rd0", "slow", "236", "73.7", "75.8", "pass", "2.1", "pass", "178.8", "pass", "143.9", "pass"
   "celestite flat", "u_ch4", "rd1", "slow", "236", "73.5", "76.1", "pass", "2.6", "pass", "187.5", "pass", "145.1", "pass"
   "celestite flat", "u_ch5", "rd0", "slow", "236", "73.7", "75.8", "pass", "2.1", "pass", "178.4", "pass", "144.0", "pass"
   "celestite flat", "u_ch5", "rd1", "slow", "236", "73.5", "76.1", "pass", "2.6", "pass", "187.7", "pass", "144.9", "pass"
   "celestite flat", "u_ch6", "rd0", "slow", "236", "73.7", "75.8", "pass", "2.1", "pass", "178.5", "pass", "144.2", "pass"
   "celestite flat", "u_ch6", "rd1", "slow", "236", "73.5", "76.1", "pass", "2.6", "pass", "187.6", "pass", "145.0", "pass"
   "celestite flat", "u_ch7", "rd0", "slow", "236", "73.7", "75.8", "pass", "2.1", "pass", "178.9", "pass", "144.1", "pass"
   "celestite flat", "u_ch7", "rd1", "slow", "236", "73.5", "76.1", "pass", "2.6", "pass", "187.5", "pass", "144.9", "pass"

Write lanes
-----------

.. csv-table::
   :header: "level", "placement", "lane", "corner", "bits", "earliest ps", "latest ps", "skew ps", "", "setup ps", "", "hold ps", ""

   "channel alone", "channel", "wr0", "fast", "37", "1.3", "5.8", "5.8", "pass", "100.8", "pass", "135.0", "pass"
   "channel alone", "channel", "wr1", "fast", "37", "-2.1", "3.3", "3.3", "pass", "102.4", "pass", "131.0", "pass"
   "channel alone", "channel", "wr0", "slow", "37", "0.8", "8.4", "8.4", "pass", "84.4", "pass", "120.9", "pass"
   "channel alone", "channel", "wr1", "slow", "37", "0.2", "8.1", "8.1", "pass", "84.1", "pass", "119.8", "pass"
   "celestite flat", "u_ch0", "wr0", "fast", "37", "-5095.6", "-5090.9", "5095.6", "fail", "557.7", "pass", "-9601.7", "fail"
   "celestite flat", "u_ch0", "wr1", "fast", "37", "-5099.3", "-5092.6", "5099.3", "fail", "558.6", "pass", "-9606.0", "fail"
   "celestite flat", "u_ch1", "wr0", "fast", "37", "-4929.0", "-4924.2", "4929.0", "fail", "496.7", "pass", "-9329.3", "fail"
   "celestite flat", "u_ch1", "wr1", "fast", "37", "-4932.6", "-4925.9", "4932.6", "fail", "497.7", "pass", "-9333.6", "fail"
   "celestite flat", "u_ch2", "wr0", "fast", "37", "-3820.4", "-3815.6", "3820.4", "fail", "219.9", "pass", "-7388.9", "fail"
   "celestite flat", "u_ch2", "wr1", "fast", "37", "-3823.9", "-3817.3", "3823.9", "fail", "220.9", "pass", "-7393.0", "fail"
   "celestite flat", "u_ch3", "wr0", "fast", "37", "-1495.5", "-1490.7", "1495.5", "fail", "-95.8", "fail", "-3054.9", "fail"
   "celestite flat", "u_ch3", "wr1", "fast", "37", "-1499.4", "-1492.8", "1499.4", "fail", "-94.6", "fail", "-3059.5", "fail"
   "celestite flat", "u_ch4", "wr0", "fast", "37", "-4031.0", "-4026.2", "4031.0", "fail", "-235.6", "fail", "-8265.7", "fail"
   "celestite flat", "u_ch4", "wr1", "fast", "37", "-4034.5", "-4027.9", "4034.5", "fail", "-234.7", "fail", "-8269.7", "fail"
   "celestite flat", "u_ch5", "wr0", "fast", "37", "-3903.1", "-3898.3", "3903.1", "fail", "-199.6", "fail", "-7973.8", "fail"
   "celestite flat", "u_ch5", "wr1", "fast", "37", "-3906.6", "-3900.0", "3906.6", "fail", "-198.6", "fail", "-7977.9", "fail"
   "celestite flat", "u_ch6", "wr0", "fast", "37", "-3419.0", "-3414.2", "3419.0", "fail", "-11.3", "fail", "-6817.4", "fail"
   "celestite flat", "u_ch6", "wr1", "fast", "37", "-3422.6", "-3415.9", "3422.6", "fail", "-10.3", "fail", "-6821.5", "fail"
   "celestite flat", "u_ch7", "wr0", "fast", "37", "-1186.3", "-1181.5", "1186.3", "fail", "-153.7", "fail", "-2494.4", "fail"
   "celestite flat", "u_ch7", "wr1", "fast", "37", "-1190.3", "-1183.6", "1190.3", "fail", "-152.5", "fail", "-2499.0", "fail"
   "celestite flat", "u_ch0", "wr0", "slow", "37", "-1648.0", "-1639.1", "1648.0", "fail", "-4288.1", "fail", "-7548.1", "fail"
   "celestite flat", "u_ch0", "wr1", "slow", "37", "-1650.7", "-1638.8", "1650.7", "fail", "-4288.9", "fail", "-7551.1", "fail"
   "celestite flat", "u_ch1", "wr0", "slow", "37", "-1560.4", "-1551.5", "1560.4", "fail", "-4231.4", "fail", "-7316.0", "fail"
   "celestite flat", "u_ch1", "wr1", "slow", "37", "-1563.0", "-1551.1", "1563.0", "fail", "-4232.2", "fail", "-7319.0", "fail"
   "celestite flat", "u_ch2", "wr0", "slow", "37", "-1075.5", "-1066.6", "1075.5", "fail", "-3803.4", "fail", "-5918.2", "fail"
   "celestite flat", "u_ch2", "wr1", "slow", "37", "-1078.1", "-1066.2", "1078.1", "fail", "-3803.9", "fail", "-5920.9", "fail"
   "celestite flat", "u_ch3", "wr0", "slow", "37", "-165.3", "-156.5", "165.3", "fail", "-2288.2", "fail", "-2582.8", "fail"
   "celestite flat", "u_ch3", "wr1", "slow", "37", "-168.2", "-156.4", "168.2", "fail", "-2289.0", "fail", "-2586.3", "fail"
   "celestite flat", "u_ch4", "wr0", "slow", "37", "-1159.4", "-1150.5", "1159.4", "fail", "-4485.6", "fail", "-6768.2", "fail"
   "celestite flat", "u_ch4", "wr1", "slow", "37", "-1161.9", "-1150.2", "1161.9", "fail", "-4486.0", "fail", "-6770.8", "fail"
   "celestite flat", "u_ch5", "wr0", "slow", "37", "-1104.8", "-1095.8", "1104.8", "fail", "-4354.6", "fail", "-6527.9", "fail"
   "celestite flat", "u_ch5", "wr1", "slow", "37", "-1107.3", "-1095.5", "1107.3", "fail", "-4355.0", "fail", "-6530.5", "fail"
   "celestite flat", "u_ch6", "wr0", "slow", "37", "-904.9", "-896.0", "904.9", "fail", "-3779.3", "fail", "-5552.8", "fail"
   "celestite flat", "u_ch6", "wr1", "slow", "37", "-907.6", "-895.7", "907.6", "fail", "-3779.9", "fail", "-5555.8", "fail"
   "celestite flat", "u_ch7", "wr0", "slow", "37", "-61.2", "-52.2", "61.2", "fail", "-2065.2", "fail", "-2151.4", "fail"
   "celestite flat", "u_ch7", "wr1", "slow", "37", "-64.1", "-52.3", "64.1", "fail", "-2065.9", "fail", "-2154.9", "fail"

Sessions
--------

* celestite flat at the fast corner: celestite_3_place.v with celestite_3_place.spef, partition signoff/channel.full/parasitics/FF.spef
* celestite flat at the slow corner: celestite_3_place.v with celestite_3_place.spef, partition signoff/channel.full/parasitics/SS.spef
* channel alone at the fast corner: 6_final.v with FF.spef
* channel alone at the slow corner: 6_final.v with SS.spef

::

   lane_report: PASS, channel alone fast: 4 lanes
   lane_report: PASS, channel alone slow: 4 lanes
   lane_report: FAIL, celestite flat fast: 32 lanes, missed: u_ch0 wr0 skew, u_ch0 wr0 hold, u_ch0 wr1 skew, u_ch0 wr1 hold, u_ch1 wr0 skew, u_ch1 wr0 hold and 36 more
   lane_report: FAIL, celestite flat slow: 32 lanes, missed: u_ch0 wr0 skew, u_ch0 wr0 setup, u_ch0 wr0 hold, u_ch0 wr1 skew, u_ch0 wr1 setup, u_ch0 wr1 hold and 42 more
