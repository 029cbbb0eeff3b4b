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

   "channel alone", "channel", "rd0", "fast", "236", "36.0", "39.5", "pass", "3.5", "pass", "366.0", "pass", "123.9", "pass"
   "channel alone", "channel", "rd1", "fast", "236", "40.5", "43.8", "pass", "3.3", "pass", "371.7", "pass", "118.7", "pass"
   "channel alone", "channel", "rd0", "slow", "236", "64.0", "67.0", "pass", "3.0", "pass", "245.1", "pass", "127.3", "pass"
   "channel alone", "channel", "rd1", "slow", "236", "71.5", "74.5", "pass", "3.0", "pass", "252.4", "pass", "117.5", "pass"
   "celestite flat", "u_ch0", "rd0", "fast", "236", "36.4", "40.0", "pass", "3.5", "pass", "355.5", "pass", "136.3", "pass"
   "celestite flat", "u_ch0", "rd1", "fast", "236", "40.9", "44.2", "pass", "3.3", "pass", "356.7", "pass", "131.6", "pass"
   "celestite flat", "u_ch1", "rd0", "fast", "236", "36.4", "40.0", "pass", "3.5", "pass", "355.5", "pass", "136.3", "pass"
   "celestite flat", "u_ch1", "rd1", "fast", "236", "40.9", "44.2", "pass", "3.3", "pass", "356.6", "pass", "131.6", "pass"
   "celestite flat", "u_ch2", "rd0", "fast", "236", "36.4", "40.0", "pass", "3.5", "pass", "355.4", "pass", "136.3", "pass"
   "celestite flat", "u_ch2", "rd1", "fast", "236", "40.9", "44.2", "pass", "3.3", "pass", "356.7", "pass", "131.6", "pass"
   "celestite flat", "u_ch3", "rd0", "fast", "236", "36.6", "40.2", "pass", "3.5", "pass", "350.7", "pass", "136.2", "pass"
   "celestite flat", "u_ch3", "rd1", "fast", "236", "40.9", "44.2", "pass", "3.3", "pass", "356.7", "pass", "131.6", "pass"
   "celestite flat", "u_ch4", "rd0", "fast", "236", "36.4", "40.0", "pass", "3.5", "pass", "350.6", "pass", "136.4", "pass"
   "celestite flat", "u_ch4", "rd1", "fast", "236", "40.9", "44.2", "pass", "3.3", "pass", "356.7", "pass", "131.6", "pass"
   "celestite flat", "u_ch5", "rd0", "fast", "236", "36.4", "40.0", "pass", "3.5", "pass", "350.6", "pass", "136.3", "pass"
   "celestite flat", "u_ch5", "rd1", "fast", "236", "40.9", "44.2", "pass", "3.3", "pass", "356.7", "pass", "131.6", "pass"
   "celestite flat", "u_ch6", "rd0", "fast", "236", "36.4", "40.0", "pass", "3.5", "pass", "350.6", "pass", "136.4", "pass"
   "celestite flat", "u_ch6", "rd1", "fast", "236", "40.9", "44.2", "pass", "3.3", "pass", "356.7", "pass", "131.6", "pass"
   "celestite flat", "u_ch7", "rd0", "fast", "236", "36.7", "40.2", "pass", "3.5", "pass", "350.8", "pass", "136.1", "pass"
   "celestite flat", "u_ch7", "rd1", "fast", "236", "40.9", "44.2", "pass", "3.3", "pass", "356.7", "pass", "131.6", "pass"
   "celestite flat", "u_ch0", "rd0", "slow", "236", "64.9", "67.9", "pass", "3.0", "pass", "225.8", "pass", "148.7", "pass"
   "celestite flat", "u_ch0", "rd1", "slow", "236", "72.4", "75.5", "pass", "3.0", "pass", "222.6", "pass", "145.4", "pass"
   "celestite flat", "u_ch1", "rd0", "slow", "236", "64.9", "67.9", "pass", "3.0", "pass", "225.8", "pass", "148.7", "pass"
   "celestite flat", "u_ch1", "rd1", "slow", "236", "72.4", "75.5", "pass", "3.0", "pass", "222.5", "pass", "145.4", "pass"
   "celestite flat", "u_ch2", "rd0", "slow", "236", "64.9", "67.9", "pass", "3.0", "pass", "225.7", "pass", "148.8", "pass"
   "celestite flat", "u_ch2", "rd1", "slow", "236", "72.4", "75.4", "pass", "3.0", "pass", "222.6", "pass", "145.4", "pass"
   "celestite flat", "u_ch3", "rd0", "slow", "236", "65.2", "68.2", "pass", "3.0", "pass", "212.3", "pass", "154.0", "pass"
   "celestite flat", "u_ch3", "rd1", "slow", "236", "72.4", "75.4", "pass", "3.0", "pass", "222.6", "pass", "145.4", "pass"
   "celestite flat", "u_ch4", "rd0", "slow", "236", "64.9", "67.9", "pass", "3.0", "pass", "212.0", "pass", "154.4", "pass"
   "celestite flat", "u_ch4", "rd1", "slow", "236", "72.4", "75.5", "pass", "3.0", "pass", "222.6", "pass", "145.5", "pass"
   "celestite flat", "u_ch5", "rd0", "slow", "236", "64.9", "67.9", "pass", "3.0", "pass", "212.0", "pass", "154.3", "pass"
   "celestite flat", "u_ch5", "rd1", "slow", "236", "72.4", "75.5", "pass", "3.0", "pass", "222.6", "pass", "145.4", "pass"
   "celestite flat", "u_ch6", "rd0", "slow", "236", "64.9", "67.9", "pass", "3.0", "pass", "212.0", "pass", "154.3", "pass"
   "celestite flat", "u_ch6", "rd1", "slow", "236", "72.4", "75.5", "pass", "3.0", "pass", "222.6", "pass", "145.4", "pass"
   "celestite flat", "u_ch7", "rd0", "slow", "236", "65.3", "68.3", "pass", "3.0", "pass", "212.4", "pass", "153.9", "pass"
   "celestite flat", "u_ch7", "rd1", "slow", "236", "72.4", "75.5", "pass", "3.0", "pass", "222.5", "pass", "145.5", "pass"

Write lanes
-----------

.. csv-table::
   :header: "level", "placement", "lane", "corner", "bits", "earliest ps", "latest ps", "skew ps", "", "setup ps", "", "hold ps", ""

   "channel alone", "channel", "wr0", "fast", "37", "-0.0", "4.9", "4.9", "pass", "102.6", "pass", "134.8", "pass"
   "channel alone", "channel", "wr1", "fast", "37", "-0.3", "4.1", "4.1", "pass", "103.2", "pass", "134.2", "pass"
   "channel alone", "channel", "wr0", "slow", "37", "-3.4", "3.2", "3.4", "pass", "91.4", "pass", "118.4", "pass"
   "channel alone", "channel", "wr1", "slow", "37", "-3.4", "2.5", "3.4", "pass", "91.9", "pass", "118.2", "pass"
   "celestite flat", "u_ch0", "wr0", "fast", "37", "-1.9", "3.2", "3.2", "pass", "76.4", "pass", "105.1", "pass"
   "celestite flat", "u_ch0", "wr1", "fast", "37", "-2.3", "2.3", "2.3", "pass", "77.2", "pass", "104.4", "pass"
   "celestite flat", "u_ch1", "wr0", "fast", "37", "-2.1", "3.0", "3.0", "pass", "76.0", "pass", "104.2", "pass"
   "celestite flat", "u_ch1", "wr1", "fast", "37", "-2.5", "2.1", "2.5", "pass", "76.7", "pass", "103.6", "pass"
   "celestite flat", "u_ch2", "wr0", "fast", "37", "-1.7", "3.4", "3.4", "pass", "75.9", "pass", "104.9", "pass"
   "celestite flat", "u_ch2", "wr1", "fast", "37", "-2.0", "2.5", "2.5", "pass", "76.6", "pass", "104.3", "pass"
   "celestite flat", "u_ch3", "wr0", "fast", "37", "-1.1", "4.0", "4.0", "pass", "75.5", "pass", "105.7", "pass"
   "celestite flat", "u_ch3", "wr1", "fast", "37", "-1.5", "3.1", "3.1", "pass", "76.3", "pass", "105.1", "pass"
   "celestite flat", "u_ch4", "wr0", "fast", "37", "-2.0", "3.1", "3.1", "pass", "76.4", "pass", "104.8", "pass"
   "celestite flat", "u_ch4", "wr1", "fast", "37", "-2.4", "2.2", "2.4", "pass", "77.1", "pass", "104.2", "pass"
   "celestite flat", "u_ch5", "wr0", "fast", "37", "-2.6", "2.5", "2.6", "pass", "76.2", "pass", "103.4", "pass"
   "celestite flat", "u_ch5", "wr1", "fast", "37", "-2.9", "1.6", "2.9", "pass", "76.9", "pass", "102.8", "pass"
   "celestite flat", "u_ch6", "wr0", "fast", "37", "-1.7", "3.4", "3.4", "pass", "75.9", "pass", "104.8", "pass"
   "celestite flat", "u_ch6", "wr1", "fast", "37", "-2.1", "2.5", "2.5", "pass", "76.6", "pass", "104.2", "pass"
   "celestite flat", "u_ch7", "wr0", "fast", "37", "-1.8", "3.3", "3.3", "pass", "76.0", "pass", "104.8", "pass"
   "celestite flat", "u_ch7", "wr1", "fast", "37", "-2.2", "2.4", "2.4", "pass", "76.7", "pass", "104.2", "pass"
   "celestite flat", "u_ch0", "wr0", "slow", "37", "-12.7", "-4.8", "12.7", "pass", "52.2", "pass", "62.0", "pass"
   "celestite flat", "u_ch0", "wr1", "slow", "37", "-13.1", "-5.7", "13.1", "pass", "53.0", "pass", "61.4", "pass"
   "celestite flat", "u_ch1", "wr0", "slow", "37", "-11.5", "-3.5", "11.5", "pass", "49.1", "pass", "61.4", "pass"
   "celestite flat", "u_ch1", "wr1", "slow", "37", "-11.9", "-4.5", "11.9", "pass", "50.0", "pass", "60.7", "pass"
   "celestite flat", "u_ch2", "wr0", "slow", "37", "-11.0", "-3.1", "11.0", "pass", "50.1", "pass", "63.3", "pass"
   "celestite flat", "u_ch2", "wr1", "slow", "37", "-11.3", "-4.0", "11.3", "pass", "50.8", "pass", "62.7", "pass"
   "celestite flat", "u_ch3", "wr0", "slow", "37", "-10.6", "-2.6", "10.6", "pass", "49.2", "pass", "63.4", "pass"
   "celestite flat", "u_ch3", "wr1", "slow", "37", "-11.0", "-3.6", "11.0", "pass", "50.1", "pass", "62.7", "pass"
   "celestite flat", "u_ch4", "wr0", "slow", "37", "-12.7", "-4.8", "12.7", "pass", "52.0", "pass", "61.8", "pass"
   "celestite flat", "u_ch4", "wr1", "slow", "37", "-13.0", "-5.7", "13.0", "pass", "52.8", "pass", "61.2", "pass"
   "celestite flat", "u_ch5", "wr0", "slow", "37", "-12.2", "-4.2", "12.2", "pass", "49.5", "pass", "60.5", "pass"
   "celestite flat", "u_ch5", "wr1", "slow", "37", "-12.4", "-5.1", "12.4", "pass", "50.3", "pass", "59.9", "pass"
   "celestite flat", "u_ch6", "wr0", "slow", "37", "-12.8", "-4.9", "12.8", "pass", "51.7", "pass", "61.3", "pass"
   "celestite flat", "u_ch6", "wr1", "slow", "37", "-13.2", "-5.8", "13.2", "pass", "52.5", "pass", "60.6", "pass"
   "celestite flat", "u_ch7", "wr0", "slow", "37", "-11.0", "-3.0", "11.0", "pass", "49.5", "pass", "62.8", "pass"
   "celestite flat", "u_ch7", "wr1", "slow", "37", "-11.4", "-4.0", "11.4", "pass", "50.3", "pass", "62.1", "pass"

Sessions
--------

* celestite flat at the fast corner: 6_final.v with 6_final.spef, partition asap7/channel/base/6_final.spef
* celestite flat at the slow corner: 6_final.v with 6_final.spef, partition asap7/channel/base/6_final.spef
* channel alone at the fast corner: 6_final.v with 6_final.spef
* channel alone at the slow corner: 6_final.v with 6_final.spef

::

   lane_report: PASS, channel alone fast: 4 lanes
   lane_report: PASS, channel alone slow: 4 lanes
   lane_report: PASS, celestite flat fast: 32 lanes
   lane_report: PASS, celestite flat slow: 32 lanes
