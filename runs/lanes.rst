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

   "channel alone", "channel", "rd0", "fast", "236", "40.4", "42.8", "pass", "2.4", "pass", "348.4", "pass", "119.6", "pass"
   "channel alone", "channel", "rd1", "fast", "236", "41.0", "43.9", "pass", "2.9", "pass", "361.4", "pass", "118.1", "pass"
   "channel alone", "channel", "rd0", "slow", "236", "72.1", "74.2", "pass", "2.1", "pass", "209.9", "pass", "117.8", "pass"
   "channel alone", "channel", "rd1", "slow", "236", "71.8", "74.4", "pass", "2.6", "pass", "218.7", "pass", "117.2", "pass"
   "celestite flat", "u_ch0", "rd0", "fast", "236", "40.8", "43.2", "pass", "2.4", "pass", "339.3", "pass", "131.7", "pass"
   "celestite flat", "u_ch0", "rd1", "fast", "236", "41.5", "44.3", "pass", "2.9", "pass", "346.0", "pass", "131.0", "pass"
   "celestite flat", "u_ch1", "rd0", "fast", "236", "40.8", "43.2", "pass", "2.4", "pass", "339.4", "pass", "131.9", "pass"
   "celestite flat", "u_ch1", "rd1", "fast", "236", "41.5", "44.4", "pass", "2.9", "pass", "346.0", "pass", "131.0", "pass"
   "celestite flat", "u_ch2", "rd0", "fast", "236", "40.8", "43.2", "pass", "2.4", "pass", "339.4", "pass", "131.7", "pass"
   "celestite flat", "u_ch2", "rd1", "fast", "236", "41.5", "44.3", "pass", "2.9", "pass", "346.1", "pass", "131.0", "pass"
   "celestite flat", "u_ch3", "rd0", "fast", "236", "41.0", "43.4", "pass", "2.4", "pass", "334.2", "pass", "131.6", "pass"
   "celestite flat", "u_ch3", "rd1", "fast", "236", "41.5", "44.3", "pass", "2.9", "pass", "346.0", "pass", "131.0", "pass"
   "celestite flat", "u_ch4", "rd0", "fast", "236", "40.8", "43.2", "pass", "2.4", "pass", "334.0", "pass", "131.7", "pass"
   "celestite flat", "u_ch4", "rd1", "fast", "236", "41.5", "44.4", "pass", "2.9", "pass", "346.0", "pass", "131.1", "pass"
   "celestite flat", "u_ch5", "rd0", "fast", "236", "40.8", "43.2", "pass", "2.4", "pass", "333.9", "pass", "131.8", "pass"
   "celestite flat", "u_ch5", "rd1", "fast", "236", "41.5", "44.4", "pass", "2.9", "pass", "346.0", "pass", "131.0", "pass"
   "celestite flat", "u_ch6", "rd0", "fast", "236", "40.8", "43.3", "pass", "2.4", "pass", "334.0", "pass", "131.7", "pass"
   "celestite flat", "u_ch6", "rd1", "fast", "236", "41.5", "44.4", "pass", "2.9", "pass", "346.0", "pass", "131.0", "pass"
   "celestite flat", "u_ch7", "rd0", "fast", "236", "41.0", "43.4", "pass", "2.4", "pass", "334.2", "pass", "131.6", "pass"
   "celestite flat", "u_ch7", "rd1", "fast", "236", "41.5", "44.4", "pass", "2.9", "pass", "346.0", "pass", "131.1", "pass"
   "celestite flat", "u_ch0", "rd0", "slow", "236", "72.9", "75.0", "pass", "2.1", "pass", "194.9", "pass", "144.1", "pass"
   "celestite flat", "u_ch0", "rd1", "slow", "236", "72.7", "75.3", "pass", "2.6", "pass", "187.8", "pass", "145.2", "pass"
   "celestite flat", "u_ch1", "rd0", "slow", "236", "72.9", "75.0", "pass", "2.1", "pass", "195.1", "pass", "144.5", "pass"
   "celestite flat", "u_ch1", "rd1", "slow", "236", "72.7", "75.3", "pass", "2.6", "pass", "187.6", "pass", "145.1", "pass"
   "celestite flat", "u_ch2", "rd0", "slow", "236", "72.9", "75.0", "pass", "2.1", "pass", "195.2", "pass", "144.1", "pass"
   "celestite flat", "u_ch2", "rd1", "slow", "236", "72.7", "75.3", "pass", "2.6", "pass", "187.8", "pass", "145.2", "pass"
   "celestite flat", "u_ch3", "rd0", "slow", "236", "73.2", "75.3", "pass", "2.1", "pass", "179.1", "pass", "143.8", "pass"
   "celestite flat", "u_ch3", "rd1", "slow", "236", "72.7", "75.3", "pass", "2.6", "pass", "187.7", "pass", "145.2", "pass"
   "celestite flat", "u_ch4", "rd0", "slow", "236", "73.0", "75.0", "pass", "2.1", "pass", "178.8", "pass", "144.1", "pass"
   "celestite flat", "u_ch4", "rd1", "slow", "236", "72.7", "75.3", "pass", "2.6", "pass", "187.8", "pass", "145.3", "pass"
   "celestite flat", "u_ch5", "rd0", "slow", "236", "73.0", "75.0", "pass", "2.1", "pass", "178.5", "pass", "144.3", "pass"
   "celestite flat", "u_ch5", "rd1", "slow", "236", "72.7", "75.4", "pass", "2.6", "pass", "187.7", "pass", "145.2", "pass"
   "celestite flat", "u_ch6", "rd0", "slow", "236", "73.0", "75.1", "pass", "2.1", "pass", "178.9", "pass", "144.0", "pass"
   "celestite flat", "u_ch6", "rd1", "slow", "236", "72.7", "75.4", "pass", "2.6", "pass", "187.7", "pass", "145.3", "pass"
   "celestite flat", "u_ch7", "rd0", "slow", "236", "73.3", "75.4", "pass", "2.1", "pass", "179.2", "pass", "144.0", "pass"
   "celestite flat", "u_ch7", "rd1", "slow", "236", "72.7", "75.3", "pass", "2.6", "pass", "187.7", "pass", "145.3", "pass"

Write lanes
-----------

.. csv-table::
   :header: "level", "placement", "lane", "corner", "bits", "earliest ps", "latest ps", "skew ps", "", "setup ps", "", "hold ps", ""

   "channel alone", "channel", "wr0", "fast", "37", "1.3", "5.8", "5.8", "pass", "100.8", "pass", "135.0", "pass"
   "channel alone", "channel", "wr1", "fast", "37", "-2.1", "3.3", "3.3", "pass", "102.4", "pass", "131.0", "pass"
   "channel alone", "channel", "wr0", "slow", "37", "0.8", "8.4", "8.4", "pass", "84.4", "pass", "120.9", "pass"
   "channel alone", "channel", "wr1", "slow", "37", "0.2", "8.1", "8.1", "pass", "84.1", "pass", "119.8", "pass"
   "celestite flat", "u_ch0", "wr0", "fast", "37", "-0.4", "4.3", "4.3", "pass", "74.2", "pass", "105.2", "pass"
   "celestite flat", "u_ch0", "wr1", "fast", "37", "-4.6", "1.6", "4.6", "pass", "76.1", "pass", "100.3", "pass"
   "celestite flat", "u_ch1", "wr0", "fast", "37", "-1.7", "3.1", "3.1", "pass", "74.5", "pass", "103.1", "pass"
   "celestite flat", "u_ch1", "wr1", "fast", "37", "-5.8", "0.4", "5.8", "pass", "76.4", "pass", "98.3", "pass"
   "celestite flat", "u_ch2", "wr0", "fast", "37", "-0.7", "4.1", "4.1", "pass", "74.2", "pass", "104.7", "pass"
   "celestite flat", "u_ch2", "wr1", "fast", "37", "-4.9", "1.4", "4.9", "pass", "76.1", "pass", "99.9", "pass"
   "celestite flat", "u_ch3", "wr0", "fast", "37", "-0.8", "4.0", "4.0", "pass", "73.7", "pass", "104.1", "pass"
   "celestite flat", "u_ch3", "wr1", "fast", "37", "-4.9", "1.4", "4.9", "pass", "75.6", "pass", "99.3", "pass"
   "celestite flat", "u_ch4", "wr0", "fast", "37", "-0.7", "4.0", "4.0", "pass", "74.3", "pass", "104.7", "pass"
   "celestite flat", "u_ch4", "wr1", "fast", "37", "-4.9", "1.3", "4.9", "pass", "76.2", "pass", "99.9", "pass"
   "celestite flat", "u_ch5", "wr0", "fast", "37", "-1.8", "3.0", "3.0", "pass", "74.4", "pass", "102.7", "pass"
   "celestite flat", "u_ch5", "wr1", "fast", "37", "-6.0", "0.3", "6.0", "pass", "76.3", "pass", "97.9", "pass"
   "celestite flat", "u_ch6", "wr0", "fast", "37", "-0.8", "4.0", "4.0", "pass", "74.3", "pass", "104.5", "pass"
   "celestite flat", "u_ch6", "wr1", "fast", "37", "-5.0", "1.3", "5.0", "pass", "76.2", "pass", "99.7", "pass"
   "celestite flat", "u_ch7", "wr0", "fast", "37", "-0.9", "3.8", "3.8", "pass", "73.7", "pass", "103.7", "pass"
   "celestite flat", "u_ch7", "wr1", "fast", "37", "-5.2", "1.1", "5.2", "pass", "75.6", "pass", "98.8", "pass"
   "celestite flat", "u_ch0", "wr0", "slow", "37", "-8.8", "0.2", "8.8", "pass", "44.4", "pass", "63.0", "pass"
   "celestite flat", "u_ch0", "wr1", "slow", "37", "-11.8", "-0.6", "11.8", "pass", "44.3", "pass", "59.2", "pass"
   "celestite flat", "u_ch1", "wr0", "slow", "37", "-13.0", "-4.0", "13.0", "pass", "47.0", "pass", "57.3", "pass"
   "celestite flat", "u_ch1", "wr1", "slow", "37", "-15.8", "-4.7", "15.8", "pass", "46.9", "pass", "53.7", "pass"
   "celestite flat", "u_ch2", "wr0", "slow", "37", "-10.9", "-2.0", "10.9", "pass", "46.7", "pass", "61.0", "pass"
   "celestite flat", "u_ch2", "wr1", "slow", "37", "-13.9", "-2.7", "13.9", "pass", "46.6", "pass", "57.3", "pass"
   "celestite flat", "u_ch3", "wr0", "slow", "37", "-14.5", "-5.6", "14.5", "pass", "48.9", "pass", "56.1", "pass"
   "celestite flat", "u_ch3", "wr1", "slow", "37", "-17.4", "-6.2", "17.4", "pass", "48.8", "pass", "52.4", "pass"
   "celestite flat", "u_ch4", "wr0", "slow", "37", "-9.3", "-0.3", "9.3", "pass", "44.7", "pass", "62.4", "pass"
   "celestite flat", "u_ch4", "wr1", "slow", "37", "-12.2", "-1.0", "12.2", "pass", "44.6", "pass", "58.7", "pass"
   "celestite flat", "u_ch5", "wr0", "slow", "37", "-13.1", "-4.1", "13.1", "pass", "46.7", "pass", "56.7", "pass"
   "celestite flat", "u_ch5", "wr1", "slow", "37", "-15.9", "-4.8", "15.9", "pass", "46.6", "pass", "53.2", "pass"
   "celestite flat", "u_ch6", "wr0", "slow", "37", "-10.5", "-1.6", "10.5", "pass", "45.9", "pass", "61.0", "pass"
   "celestite flat", "u_ch6", "wr1", "slow", "37", "-13.5", "-2.3", "13.5", "pass", "45.8", "pass", "57.3", "pass"
   "celestite flat", "u_ch7", "wr0", "slow", "37", "-14.3", "-5.3", "14.3", "pass", "48.5", "pass", "56.2", "pass"
   "celestite flat", "u_ch7", "wr1", "slow", "37", "-17.3", "-6.1", "17.3", "pass", "48.5", "pass", "52.4", "pass"

Sessions
--------

* celestite flat at the fast corner: 6_final.v with 6_final.spef, partition signoff/channel.full/parasitics/FF.spef
* celestite flat at the slow corner: 6_final.v with 6_final.spef, partition signoff/channel.full/parasitics/SS.spef
* channel alone at the fast corner: 6_final.v with FF.spef
* channel alone at the slow corner: 6_final.v with SS.spef

::

   lane_report: PASS, channel alone fast: 4 lanes
   lane_report: PASS, channel alone slow: 4 lanes
   lane_report: PASS, celestite flat fast: 32 lanes
   lane_report: PASS, celestite flat slow: 32 lanes
