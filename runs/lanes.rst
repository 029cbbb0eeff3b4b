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

   "channel alone", "channel", "rd0", "fast", "243", "41.7", "45.0", "pass", "3.4", "pass", "374.5", "pass", "118.2", "pass"
   "channel alone", "channel", "rd1", "fast", "243", "50.1", "53.3", "pass", "3.2", "pass", "372.2", "pass", "110.9", "pass"
   "channel alone", "channel", "rd0", "slow", "243", "73.4", "76.7", "pass", "3.2", "pass", "254.2", "pass", "114.6", "pass"
   "channel alone", "channel", "rd1", "slow", "243", "87.6", "90.5", "pass", "2.9", "pass", "253.1", "pass", "103.4", "pass"
   "celestite flat", "u_ch0", "rd0", "fast", "243", "42.1", "45.5", "pass", "3.4", "pass", "366.9", "pass", "128.1", "pass"
   "celestite flat", "u_ch0", "rd1", "fast", "243", "50.5", "53.7", "pass", "3.2", "pass", "356.9", "pass", "124.0", "pass"
   "celestite flat", "u_ch1", "rd0", "fast", "243", "42.1", "45.5", "pass", "3.4", "pass", "366.9", "pass", "128.0", "pass"
   "celestite flat", "u_ch1", "rd1", "fast", "243", "50.5", "53.8", "pass", "3.2", "pass", "357.0", "pass", "124.1", "pass"
   "celestite flat", "u_ch2", "rd0", "fast", "243", "42.1", "45.5", "pass", "3.4", "pass", "366.9", "pass", "128.0", "pass"
   "celestite flat", "u_ch2", "rd1", "fast", "243", "50.5", "53.7", "pass", "3.2", "pass", "356.9", "pass", "124.0", "pass"
   "celestite flat", "u_ch3", "rd0", "fast", "243", "42.3", "45.7", "pass", "3.4", "pass", "359.8", "pass", "130.8", "pass"
   "celestite flat", "u_ch3", "rd1", "fast", "243", "50.5", "53.7", "pass", "3.2", "pass", "356.9", "pass", "124.0", "pass"
   "celestite flat", "u_ch4", "rd0", "fast", "243", "42.1", "45.5", "pass", "3.4", "pass", "359.7", "pass", "131.0", "pass"
   "celestite flat", "u_ch4", "rd1", "fast", "243", "50.5", "53.8", "pass", "3.2", "pass", "356.9", "pass", "124.1", "pass"
   "celestite flat", "u_ch5", "rd0", "fast", "243", "42.1", "45.5", "pass", "3.4", "pass", "359.6", "pass", "130.9", "pass"
   "celestite flat", "u_ch5", "rd1", "fast", "243", "50.5", "53.8", "pass", "3.2", "pass", "357.0", "pass", "124.0", "pass"
   "celestite flat", "u_ch6", "rd0", "fast", "243", "42.1", "45.5", "pass", "3.4", "pass", "359.7", "pass", "130.9", "pass"
   "celestite flat", "u_ch6", "rd1", "fast", "243", "50.5", "53.8", "pass", "3.2", "pass", "357.0", "pass", "124.1", "pass"
   "celestite flat", "u_ch7", "rd0", "fast", "243", "42.3", "45.7", "pass", "3.4", "pass", "359.8", "pass", "130.8", "pass"
   "celestite flat", "u_ch7", "rd1", "fast", "243", "50.5", "53.8", "pass", "3.2", "pass", "356.9", "pass", "124.0", "pass"
   "celestite flat", "u_ch0", "rd0", "slow", "243", "74.3", "77.6", "pass", "3.2", "pass", "243.8", "pass", "131.9", "pass"
   "celestite flat", "u_ch0", "rd1", "slow", "243", "88.5", "91.5", "pass", "2.9", "pass", "222.4", "pass", "131.8", "pass"
   "celestite flat", "u_ch1", "rd0", "slow", "243", "74.4", "77.6", "pass", "3.2", "pass", "243.9", "pass", "131.8", "pass"
   "celestite flat", "u_ch1", "rd1", "slow", "243", "88.5", "91.5", "pass", "2.9", "pass", "222.5", "pass", "131.7", "pass"
   "celestite flat", "u_ch2", "rd0", "slow", "243", "74.4", "77.6", "pass", "3.2", "pass", "244.0", "pass", "131.7", "pass"
   "celestite flat", "u_ch2", "rd1", "slow", "243", "88.5", "91.5", "pass", "2.9", "pass", "222.4", "pass", "131.8", "pass"
   "celestite flat", "u_ch3", "rd0", "slow", "243", "74.6", "77.9", "pass", "3.2", "pass", "223.9", "pass", "142.0", "pass"
   "celestite flat", "u_ch3", "rd1", "slow", "243", "88.5", "91.4", "pass", "2.9", "pass", "222.4", "pass", "132.0", "pass"
   "celestite flat", "u_ch4", "rd0", "slow", "243", "74.3", "77.6", "pass", "3.2", "pass", "223.8", "pass", "142.4", "pass"
   "celestite flat", "u_ch4", "rd1", "slow", "243", "88.6", "91.5", "pass", "2.9", "pass", "222.2", "pass", "131.7", "pass"
   "celestite flat", "u_ch5", "rd0", "slow", "243", "74.3", "77.6", "pass", "3.2", "pass", "223.5", "pass", "142.2", "pass"
   "celestite flat", "u_ch5", "rd1", "slow", "243", "88.6", "91.5", "pass", "2.9", "pass", "222.6", "pass", "131.9", "pass"
   "celestite flat", "u_ch6", "rd0", "slow", "243", "74.3", "77.6", "pass", "3.2", "pass", "223.8", "pass", "142.2", "pass"
   "celestite flat", "u_ch6", "rd1", "slow", "243", "88.6", "91.5", "pass", "2.9", "pass", "222.5", "pass", "131.7", "pass"
   "celestite flat", "u_ch7", "rd0", "slow", "243", "74.7", "78.0", "pass", "3.2", "pass", "223.8", "pass", "142.1", "pass"
   "celestite flat", "u_ch7", "rd1", "slow", "243", "88.5", "91.5", "pass", "2.9", "pass", "222.3", "pass", "131.7", "pass"

Write lanes
-----------

.. csv-table::
   :header: "level", "placement", "lane", "corner", "bits", "earliest ps", "latest ps", "skew ps", "", "setup ps", "", "hold ps", ""

   "channel alone", "channel", "wr0", "fast", "37", "7.7", "12.1", "12.1", "pass", "95.5", "pass", "142.7", "pass"
   "channel alone", "channel", "wr1", "fast", "37", "8.2", "14.7", "14.7", "pass", "92.6", "pass", "143.0", "pass"
   "channel alone", "channel", "wr0", "slow", "37", "13.4", "23.4", "23.4", "pass", "70.4", "pass", "135.1", "pass"
   "channel alone", "channel", "wr1", "slow", "37", "14.0", "28.3", "28.3", "pass", "65.0", "pass", "135.4", "pass"
   "celestite flat", "u_ch0", "wr0", "fast", "37", "6.4", "11.1", "11.1", "pass", "68.3", "pass", "113.2", "pass"
   "celestite flat", "u_ch0", "wr1", "fast", "37", "6.9", "12.6", "12.6", "pass", "66.5", "pass", "113.5", "pass"
   "celestite flat", "u_ch1", "wr0", "fast", "37", "5.5", "10.1", "10.1", "pass", "68.8", "pass", "111.9", "pass"
   "celestite flat", "u_ch1", "wr1", "fast", "37", "6.0", "11.7", "11.7", "pass", "67.0", "pass", "112.2", "pass"
   "celestite flat", "u_ch2", "wr0", "fast", "37", "6.6", "11.2", "11.2", "pass", "68.2", "pass", "113.4", "pass"
   "celestite flat", "u_ch2", "wr1", "fast", "37", "7.0", "12.8", "12.8", "pass", "66.4", "pass", "113.6", "pass"
   "celestite flat", "u_ch3", "wr0", "fast", "37", "6.0", "10.7", "10.7", "pass", "68.2", "pass", "112.2", "pass"
   "celestite flat", "u_ch3", "wr1", "fast", "37", "6.5", "12.2", "12.2", "pass", "66.3", "pass", "112.6", "pass"
   "celestite flat", "u_ch4", "wr0", "fast", "37", "5.9", "10.6", "10.6", "pass", "68.6", "pass", "112.5", "pass"
   "celestite flat", "u_ch4", "wr1", "fast", "37", "6.4", "12.1", "12.1", "pass", "66.8", "pass", "112.8", "pass"
   "celestite flat", "u_ch5", "wr0", "fast", "37", "4.5", "9.2", "9.2", "pass", "69.4", "pass", "110.5", "pass"
   "celestite flat", "u_ch5", "wr1", "fast", "37", "5.0", "10.7", "10.7", "pass", "67.6", "pass", "110.8", "pass"
   "celestite flat", "u_ch6", "wr0", "fast", "37", "6.2", "10.8", "10.8", "pass", "68.3", "pass", "112.6", "pass"
   "celestite flat", "u_ch6", "wr1", "fast", "37", "6.6", "12.4", "12.4", "pass", "66.4", "pass", "112.9", "pass"
   "celestite flat", "u_ch7", "wr0", "fast", "37", "5.5", "10.2", "10.2", "pass", "68.4", "pass", "111.5", "pass"
   "celestite flat", "u_ch7", "wr1", "fast", "37", "6.0", "11.8", "11.8", "pass", "66.5", "pass", "111.8", "pass"
   "celestite flat", "u_ch0", "wr0", "slow", "37", "8.1", "16.2", "16.2", "pass", "29.0", "pass", "81.4", "pass"
   "celestite flat", "u_ch0", "wr1", "slow", "37", "8.5", "19.1", "19.1", "pass", "25.9", "pass", "81.2", "pass"
   "celestite flat", "u_ch1", "wr0", "slow", "37", "6.0", "14.1", "14.1", "pass", "30.2", "pass", "78.5", "pass"
   "celestite flat", "u_ch1", "wr1", "slow", "37", "6.5", "17.0", "17.0", "pass", "27.2", "pass", "78.4", "pass"
   "celestite flat", "u_ch2", "wr0", "slow", "37", "6.4", "14.4", "14.4", "pass", "30.9", "pass", "79.8", "pass"
   "celestite flat", "u_ch2", "wr1", "slow", "37", "6.8", "17.3", "17.3", "pass", "27.8", "pass", "79.6", "pass"
   "celestite flat", "u_ch3", "wr0", "slow", "37", "7.6", "15.7", "15.7", "pass", "28.8", "pass", "80.2", "pass"
   "celestite flat", "u_ch3", "wr1", "slow", "37", "8.0", "18.6", "18.6", "pass", "25.7", "pass", "80.1", "pass"
   "celestite flat", "u_ch4", "wr0", "slow", "37", "7.6", "15.7", "15.7", "pass", "29.2", "pass", "80.7", "pass"
   "celestite flat", "u_ch4", "wr1", "slow", "37", "8.0", "18.6", "18.6", "pass", "26.2", "pass", "80.5", "pass"
   "celestite flat", "u_ch5", "wr0", "slow", "37", "5.0", "13.1", "13.1", "pass", "30.9", "pass", "77.1", "pass"
   "celestite flat", "u_ch5", "wr1", "slow", "37", "5.4", "16.0", "16.0", "pass", "27.8", "pass", "77.0", "pass"
   "celestite flat", "u_ch6", "wr0", "slow", "37", "6.3", "14.4", "14.4", "pass", "30.6", "pass", "79.4", "pass"
   "celestite flat", "u_ch6", "wr1", "slow", "37", "6.7", "17.3", "17.3", "pass", "27.4", "pass", "79.2", "pass"
   "celestite flat", "u_ch7", "wr0", "slow", "37", "5.4", "13.5", "13.5", "pass", "30.3", "pass", "77.4", "pass"
   "celestite flat", "u_ch7", "wr1", "slow", "37", "6.0", "16.6", "16.6", "pass", "27.0", "pass", "77.3", "pass"

Sessions
--------

* celestite flat at the fast corner: 6_final.v with 6_final.spef, partition signoff/channel/parasitics/FF.spef
* celestite flat at the slow corner: 6_final.v with 6_final.spef, partition signoff/channel/parasitics/SS.spef
* channel alone at the fast corner: 6_final.v with FF.spef
* channel alone at the slow corner: 6_final.v with SS.spef

::

   lane_report: PASS, channel alone fast: 4 lanes
   lane_report: PASS, channel alone slow: 4 lanes
   lane_report: PASS, celestite flat fast: 32 lanes
   lane_report: PASS, celestite flat slow: 32 lanes
