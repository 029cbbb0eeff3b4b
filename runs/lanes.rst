.. made by scripts/sta_tables.tcl from the rows of scripts/lane_report.tcl, run: partition 6_final, top 6_final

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

   "channel alone", "channel", "rd0", "fast", "236", "35.6", "39.3", "pass", "3.7", "pass", "367.2", "pass", "123.8", "pass"
   "channel alone", "channel", "rd1", "fast", "236", "40.2", "43.6", "pass", "3.4", "pass", "372.2", "pass", "118.7", "pass"
   "channel alone", "channel", "rd0", "slow", "236", "63.2", "66.2", "pass", "3.0", "pass", "248.1", "pass", "127.3", "pass"
   "channel alone", "channel", "rd1", "slow", "236", "70.8", "74.0", "pass", "3.2", "pass", "256.2", "pass", "117.8", "pass"
   "celestite flat", "u_ch0", "rd0", "fast", "236", "36.0", "39.8", "pass", "3.7", "pass", "356.8", "pass", "135.9", "pass"
   "celestite flat", "u_ch0", "rd1", "fast", "236", "40.6", "44.0", "pass", "3.4", "pass", "357.4", "pass", "131.6", "pass"
   "celestite flat", "u_ch1", "rd0", "fast", "236", "36.0", "39.8", "pass", "3.7", "pass", "356.8", "pass", "135.9", "pass"
   "celestite flat", "u_ch1", "rd1", "fast", "236", "40.6", "44.0", "pass", "3.4", "pass", "357.3", "pass", "131.6", "pass"
   "celestite flat", "u_ch2", "rd0", "fast", "236", "36.0", "39.8", "pass", "3.7", "pass", "356.9", "pass", "136.0", "pass"
   "celestite flat", "u_ch2", "rd1", "fast", "236", "40.6", "44.0", "pass", "3.4", "pass", "357.3", "pass", "131.5", "pass"
   "celestite flat", "u_ch3", "rd0", "fast", "236", "36.2", "39.9", "pass", "3.7", "pass", "352.1", "pass", "135.8", "pass"
   "celestite flat", "u_ch3", "rd1", "fast", "236", "40.6", "44.0", "pass", "3.4", "pass", "357.4", "pass", "131.5", "pass"
   "celestite flat", "u_ch4", "rd0", "fast", "236", "36.1", "39.8", "pass", "3.7", "pass", "352.1", "pass", "136.0", "pass"
   "celestite flat", "u_ch4", "rd1", "fast", "236", "40.6", "44.0", "pass", "3.4", "pass", "357.4", "pass", "131.5", "pass"
   "celestite flat", "u_ch5", "rd0", "fast", "236", "36.1", "39.8", "pass", "3.7", "pass", "352.0", "pass", "135.9", "pass"
   "celestite flat", "u_ch5", "rd1", "fast", "236", "40.6", "44.0", "pass", "3.4", "pass", "357.4", "pass", "131.6", "pass"
   "celestite flat", "u_ch6", "rd0", "fast", "236", "36.1", "39.8", "pass", "3.7", "pass", "352.0", "pass", "136.0", "pass"
   "celestite flat", "u_ch6", "rd1", "fast", "236", "40.6", "44.0", "pass", "3.4", "pass", "357.3", "pass", "131.6", "pass"
   "celestite flat", "u_ch7", "rd0", "fast", "236", "36.3", "40.0", "pass", "3.7", "pass", "352.2", "pass", "135.7", "pass"
   "celestite flat", "u_ch7", "rd1", "fast", "236", "40.6", "44.0", "pass", "3.4", "pass", "357.4", "pass", "131.5", "pass"
   "celestite flat", "u_ch0", "rd0", "slow", "236", "64.1", "67.0", "pass", "3.0", "pass", "228.9", "pass", "148.1", "pass"
   "celestite flat", "u_ch0", "rd1", "slow", "236", "71.7", "74.9", "pass", "3.2", "pass", "226.6", "pass", "145.8", "pass"
   "celestite flat", "u_ch1", "rd0", "slow", "236", "64.1", "67.0", "pass", "3.0", "pass", "228.9", "pass", "148.2", "pass"
   "celestite flat", "u_ch1", "rd1", "slow", "236", "71.7", "74.9", "pass", "3.2", "pass", "226.6", "pass", "145.7", "pass"
   "celestite flat", "u_ch2", "rd0", "slow", "236", "64.1", "67.0", "pass", "3.0", "pass", "229.0", "pass", "148.1", "pass"
   "celestite flat", "u_ch2", "rd1", "slow", "236", "71.7", "74.9", "pass", "3.2", "pass", "226.6", "pass", "145.6", "pass"
   "celestite flat", "u_ch3", "rd0", "slow", "236", "64.3", "67.3", "pass", "3.0", "pass", "215.6", "pass", "153.6", "pass"
   "celestite flat", "u_ch3", "rd1", "slow", "236", "71.7", "74.9", "pass", "3.2", "pass", "226.6", "pass", "145.5", "pass"
   "celestite flat", "u_ch4", "rd0", "slow", "236", "64.1", "67.1", "pass", "3.0", "pass", "215.5", "pass", "153.9", "pass"
   "celestite flat", "u_ch4", "rd1", "slow", "236", "71.8", "75.0", "pass", "3.2", "pass", "226.8", "pass", "145.5", "pass"
   "celestite flat", "u_ch5", "rd0", "slow", "236", "64.1", "67.1", "pass", "3.0", "pass", "215.4", "pass", "153.8", "pass"
   "celestite flat", "u_ch5", "rd1", "slow", "236", "71.7", "75.0", "pass", "3.2", "pass", "226.8", "pass", "145.7", "pass"
   "celestite flat", "u_ch6", "rd0", "slow", "236", "64.1", "67.1", "pass", "3.0", "pass", "215.5", "pass", "153.9", "pass"
   "celestite flat", "u_ch6", "rd1", "slow", "236", "71.7", "74.9", "pass", "3.2", "pass", "226.5", "pass", "145.6", "pass"
   "celestite flat", "u_ch7", "rd0", "slow", "236", "64.5", "67.5", "pass", "3.0", "pass", "215.8", "pass", "153.4", "pass"
   "celestite flat", "u_ch7", "rd1", "slow", "236", "71.7", "74.9", "pass", "3.2", "pass", "226.7", "pass", "145.4", "pass"

Write lanes
-----------

.. csv-table::
   :header: "level", "placement", "lane", "corner", "bits", "earliest ps", "latest ps", "skew ps", "", "setup ps", "", "hold ps", ""

   "channel alone", "channel", "wr0", "fast", "37", "-0.2", "4.7", "4.7", "pass", "102.8", "pass", "134.6", "pass"
   "channel alone", "channel", "wr1", "fast", "37", "-0.7", "3.6", "3.6", "pass", "103.7", "pass", "133.9", "pass"
   "channel alone", "channel", "wr0", "slow", "37", "-3.6", "2.8", "3.6", "pass", "91.8", "pass", "118.3", "pass"
   "channel alone", "channel", "wr1", "slow", "37", "-3.8", "1.6", "3.8", "pass", "92.8", "pass", "117.8", "pass"
   "celestite flat", "u_ch0", "wr0", "fast", "37", "-2.3", "2.7", "2.7", "pass", "76.2", "pass", "103.9", "pass"
   "celestite flat", "u_ch0", "wr1", "fast", "37", "-3.0", "1.5", "3.0", "pass", "77.2", "pass", "103.0", "pass"
   "celestite flat", "u_ch1", "wr0", "fast", "37", "-3.5", "1.5", "3.5", "pass", "76.2", "pass", "101.5", "pass"
   "celestite flat", "u_ch1", "wr1", "fast", "37", "-4.3", "0.3", "4.3", "pass", "77.2", "pass", "100.5", "pass"
   "celestite flat", "u_ch2", "wr0", "fast", "37", "-2.5", "2.6", "2.6", "pass", "76.2", "pass", "103.5", "pass"
   "celestite flat", "u_ch2", "wr1", "fast", "37", "-3.2", "1.4", "3.2", "pass", "77.2", "pass", "102.6", "pass"
   "celestite flat", "u_ch3", "wr0", "fast", "37", "-2.4", "2.6", "2.6", "pass", "76.2", "pass", "103.6", "pass"
   "celestite flat", "u_ch3", "wr1", "fast", "37", "-3.2", "1.4", "3.2", "pass", "77.2", "pass", "102.7", "pass"
   "celestite flat", "u_ch4", "wr0", "fast", "37", "-2.8", "2.3", "2.8", "pass", "76.5", "pass", "103.3", "pass"
   "celestite flat", "u_ch4", "wr1", "fast", "37", "-3.5", "1.1", "3.5", "pass", "77.5", "pass", "102.3", "pass"
   "celestite flat", "u_ch5", "wr0", "fast", "37", "-3.2", "1.8", "3.2", "pass", "75.9", "pass", "101.9", "pass"
   "celestite flat", "u_ch5", "wr1", "fast", "37", "-3.9", "0.7", "3.9", "pass", "76.9", "pass", "100.9", "pass"
   "celestite flat", "u_ch6", "wr0", "fast", "37", "-3.4", "1.6", "3.4", "pass", "76.3", "pass", "101.8", "pass"
   "celestite flat", "u_ch6", "wr1", "fast", "37", "-4.2", "0.4", "4.2", "pass", "77.3", "pass", "100.9", "pass"
   "celestite flat", "u_ch7", "wr0", "fast", "37", "-2.3", "2.7", "2.7", "pass", "75.8", "pass", "103.5", "pass"
   "celestite flat", "u_ch7", "wr1", "fast", "37", "-3.1", "1.5", "3.1", "pass", "76.9", "pass", "102.6", "pass"
   "celestite flat", "u_ch0", "wr0", "slow", "37", "-10.7", "-3.0", "10.7", "pass", "48.4", "pass", "62.0", "pass"
   "celestite flat", "u_ch0", "wr1", "slow", "37", "-11.3", "-4.5", "11.3", "pass", "49.7", "pass", "61.2", "pass"
   "celestite flat", "u_ch1", "wr0", "slow", "37", "-11.6", "-3.9", "11.6", "pass", "47.5", "pass", "59.3", "pass"
   "celestite flat", "u_ch1", "wr1", "slow", "37", "-12.2", "-5.4", "12.2", "pass", "48.8", "pass", "58.4", "pass"
   "celestite flat", "u_ch2", "wr0", "slow", "37", "-9.4", "-1.8", "9.4", "pass", "47.2", "pass", "63.3", "pass"
   "celestite flat", "u_ch2", "wr1", "slow", "37", "-10.0", "-3.3", "10.0", "pass", "48.5", "pass", "62.4", "pass"
   "celestite flat", "u_ch3", "wr0", "slow", "37", "-11.0", "-3.2", "11.0", "pass", "49.0", "pass", "62.1", "pass"
   "celestite flat", "u_ch3", "wr1", "slow", "37", "-11.5", "-4.7", "11.5", "pass", "50.4", "pass", "61.3", "pass"
   "celestite flat", "u_ch4", "wr0", "slow", "37", "-11.1", "-3.4", "11.1", "pass", "48.8", "pass", "61.5", "pass"
   "celestite flat", "u_ch4", "wr1", "slow", "37", "-11.7", "-4.9", "11.7", "pass", "50.0", "pass", "60.6", "pass"
   "celestite flat", "u_ch5", "wr0", "slow", "37", "-11.4", "-3.6", "11.4", "pass", "47.2", "pass", "59.5", "pass"
   "celestite flat", "u_ch5", "wr1", "slow", "37", "-11.9", "-5.2", "11.9", "pass", "48.6", "pass", "58.6", "pass"
   "celestite flat", "u_ch6", "wr0", "slow", "37", "-11.5", "-3.9", "11.5", "pass", "48.4", "pass", "60.2", "pass"
   "celestite flat", "u_ch6", "wr1", "slow", "37", "-12.1", "-5.4", "12.1", "pass", "49.7", "pass", "59.4", "pass"
   "celestite flat", "u_ch7", "wr0", "slow", "37", "-11.1", "-3.3", "11.1", "pass", "48.9", "pass", "61.8", "pass"
   "celestite flat", "u_ch7", "wr1", "slow", "37", "-11.7", "-4.9", "11.7", "pass", "50.3", "pass", "60.9", "pass"

Sessions
--------

* celestite flat at the fast corner: 6_final.v with FF.spef, partition signoff/channel/parasitics/FF.spef
* celestite flat at the slow corner: 6_final.v with SS.spef, partition signoff/channel/parasitics/SS.spef
* channel alone at the fast corner: 6_final.v with FF.spef
* channel alone at the slow corner: 6_final.v with SS.spef

::

   lane_report: PASS, channel alone fast: 4 lanes
   lane_report: PASS, channel alone slow: 4 lanes
   lane_report: PASS, celestite flat fast: 32 lanes
   lane_report: PASS, celestite flat slow: 32 lanes
