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
   "celestite flat", "u_ch0", "rd0", "fast", "243", "42.1", "45.5", "pass", "3.4", "pass", "366.9", "pass", "128.0", "pass"
   "celestite flat", "u_ch0", "rd1", "fast", "243", "50.5", "53.7", "pass", "3.2", "pass", "357.0", "pass", "124.0", "pass"
   "celestite flat", "u_ch1", "rd0", "fast", "243", "42.1", "45.5", "pass", "3.4", "pass", "366.9", "pass", "128.0", "pass"
   "celestite flat", "u_ch1", "rd1", "fast", "243", "50.5", "53.7", "pass", "3.2", "pass", "357.0", "pass", "124.1", "pass"
   "celestite flat", "u_ch2", "rd0", "fast", "243", "42.1", "45.5", "pass", "3.4", "pass", "366.9", "pass", "128.0", "pass"
   "celestite flat", "u_ch2", "rd1", "fast", "243", "50.5", "53.7", "pass", "3.2", "pass", "357.0", "pass", "124.0", "pass"
   "celestite flat", "u_ch3", "rd0", "fast", "243", "42.2", "45.6", "pass", "3.4", "pass", "359.9", "pass", "130.8", "pass"
   "celestite flat", "u_ch3", "rd1", "fast", "243", "50.5", "53.7", "pass", "3.2", "pass", "357.0", "pass", "124.0", "pass"
   "celestite flat", "u_ch4", "rd0", "fast", "243", "42.1", "45.5", "pass", "3.4", "pass", "359.8", "pass", "131.0", "pass"
   "celestite flat", "u_ch4", "rd1", "fast", "243", "50.5", "53.8", "pass", "3.2", "pass", "356.9", "pass", "124.1", "pass"
   "celestite flat", "u_ch5", "rd0", "fast", "243", "42.1", "45.5", "pass", "3.4", "pass", "359.7", "pass", "130.9", "pass"
   "celestite flat", "u_ch5", "rd1", "fast", "243", "50.5", "53.8", "pass", "3.2", "pass", "357.1", "pass", "123.9", "pass"
   "celestite flat", "u_ch6", "rd0", "fast", "243", "42.1", "45.5", "pass", "3.4", "pass", "359.8", "pass", "130.8", "pass"
   "celestite flat", "u_ch6", "rd1", "fast", "243", "50.5", "53.8", "pass", "3.2", "pass", "357.0", "pass", "124.0", "pass"
   "celestite flat", "u_ch7", "rd0", "fast", "243", "42.3", "45.7", "pass", "3.4", "pass", "359.8", "pass", "130.8", "pass"
   "celestite flat", "u_ch7", "rd1", "fast", "243", "50.5", "53.7", "pass", "3.2", "pass", "356.9", "pass", "124.0", "pass"
   "celestite flat", "u_ch0", "rd0", "slow", "243", "74.3", "77.5", "pass", "3.2", "pass", "243.9", "pass", "131.9", "pass"
   "celestite flat", "u_ch0", "rd1", "slow", "243", "88.5", "91.4", "pass", "2.9", "pass", "222.6", "pass", "131.7", "pass"
   "celestite flat", "u_ch1", "rd0", "slow", "243", "74.3", "77.6", "pass", "3.2", "pass", "244.0", "pass", "131.8", "pass"
   "celestite flat", "u_ch1", "rd1", "slow", "243", "88.5", "91.4", "pass", "2.9", "pass", "222.7", "pass", "131.6", "pass"
   "celestite flat", "u_ch2", "rd0", "slow", "243", "74.3", "77.5", "pass", "3.2", "pass", "243.9", "pass", "131.8", "pass"
   "celestite flat", "u_ch2", "rd1", "slow", "243", "88.5", "91.4", "pass", "2.9", "pass", "222.6", "pass", "131.8", "pass"
   "celestite flat", "u_ch3", "rd0", "slow", "243", "74.5", "77.8", "pass", "3.2", "pass", "224.0", "pass", "141.9", "pass"
   "celestite flat", "u_ch3", "rd1", "slow", "243", "88.5", "91.4", "pass", "2.9", "pass", "222.5", "pass", "131.9", "pass"
   "celestite flat", "u_ch4", "rd0", "slow", "243", "74.3", "77.6", "pass", "3.2", "pass", "223.9", "pass", "142.3", "pass"
   "celestite flat", "u_ch4", "rd1", "slow", "243", "88.5", "91.5", "pass", "2.9", "pass", "222.3", "pass", "131.6", "pass"
   "celestite flat", "u_ch5", "rd0", "slow", "243", "74.3", "77.6", "pass", "3.2", "pass", "223.7", "pass", "142.1", "pass"
   "celestite flat", "u_ch5", "rd1", "slow", "243", "88.5", "91.5", "pass", "2.9", "pass", "222.7", "pass", "131.8", "pass"
   "celestite flat", "u_ch6", "rd0", "slow", "243", "74.3", "77.6", "pass", "3.2", "pass", "223.9", "pass", "142.1", "pass"
   "celestite flat", "u_ch6", "rd1", "slow", "243", "88.5", "91.5", "pass", "2.9", "pass", "222.6", "pass", "131.6", "pass"
   "celestite flat", "u_ch7", "rd0", "slow", "243", "74.7", "77.9", "pass", "3.2", "pass", "223.9", "pass", "142.1", "pass"
   "celestite flat", "u_ch7", "rd1", "slow", "243", "88.5", "91.4", "pass", "2.9", "pass", "222.5", "pass", "131.7", "pass"

Write lanes
-----------

.. csv-table::
   :header: "level", "placement", "lane", "corner", "bits", "earliest ps", "latest ps", "skew ps", "", "setup ps", "", "hold ps", ""

   "channel alone", "channel", "wr0", "fast", "37", "7.7", "12.1", "12.1", "pass", "95.5", "pass", "142.7", "pass"
   "channel alone", "channel", "wr1", "fast", "37", "8.2", "14.7", "14.7", "pass", "92.6", "pass", "143.0", "pass"
   "channel alone", "channel", "wr0", "slow", "37", "13.4", "23.4", "23.4", "pass", "70.4", "pass", "135.1", "pass"
   "channel alone", "channel", "wr1", "slow", "37", "14.0", "28.3", "28.3", "pass", "65.0", "pass", "135.4", "pass"
   "celestite flat", "u_ch0", "wr0", "fast", "37", "5.3", "9.9", "9.9", "pass", "69.2", "pass", "111.8", "pass"
   "celestite flat", "u_ch0", "wr1", "fast", "37", "5.7", "11.5", "11.5", "pass", "67.4", "pass", "112.1", "pass"
   "celestite flat", "u_ch1", "wr0", "fast", "37", "4.4", "9.0", "9.0", "pass", "69.7", "pass", "110.5", "pass"
   "celestite flat", "u_ch1", "wr1", "fast", "37", "4.8", "10.6", "10.6", "pass", "67.9", "pass", "110.9", "pass"
   "celestite flat", "u_ch2", "wr0", "fast", "37", "5.3", "9.9", "9.9", "pass", "69.3", "pass", "111.9", "pass"
   "celestite flat", "u_ch2", "wr1", "fast", "37", "5.7", "11.5", "11.5", "pass", "67.5", "pass", "112.2", "pass"
   "celestite flat", "u_ch3", "wr0", "fast", "37", "4.8", "9.4", "9.4", "pass", "69.3", "pass", "110.9", "pass"
   "celestite flat", "u_ch3", "wr1", "fast", "37", "5.2", "11.0", "11.0", "pass", "67.5", "pass", "111.2", "pass"
   "celestite flat", "u_ch4", "wr0", "fast", "37", "4.7", "9.4", "9.4", "pass", "69.6", "pass", "111.1", "pass"
   "celestite flat", "u_ch4", "wr1", "fast", "37", "5.2", "10.9", "10.9", "pass", "67.7", "pass", "111.3", "pass"
   "celestite flat", "u_ch5", "wr0", "fast", "37", "3.4", "8.0", "8.0", "pass", "70.3", "pass", "109.1", "pass"
   "celestite flat", "u_ch5", "wr1", "fast", "37", "3.8", "9.6", "9.6", "pass", "68.5", "pass", "109.4", "pass"
   "celestite flat", "u_ch6", "wr0", "fast", "37", "4.8", "9.4", "9.4", "pass", "69.5", "pass", "111.2", "pass"
   "celestite flat", "u_ch6", "wr1", "fast", "37", "5.3", "11.0", "11.0", "pass", "67.7", "pass", "111.5", "pass"
   "celestite flat", "u_ch7", "wr0", "fast", "37", "4.2", "8.8", "8.8", "pass", "69.6", "pass", "110.0", "pass"
   "celestite flat", "u_ch7", "wr1", "fast", "37", "4.7", "10.5", "10.5", "pass", "67.7", "pass", "110.3", "pass"
   "celestite flat", "u_ch0", "wr0", "slow", "37", "7.3", "15.4", "15.4", "pass", "29.6", "pass", "80.3", "pass"
   "celestite flat", "u_ch0", "wr1", "slow", "37", "7.7", "18.3", "18.3", "pass", "26.5", "pass", "80.2", "pass"
   "celestite flat", "u_ch1", "wr0", "slow", "37", "5.1", "13.2", "13.2", "pass", "30.9", "pass", "77.3", "pass"
   "celestite flat", "u_ch1", "wr1", "slow", "37", "5.5", "16.1", "16.1", "pass", "27.8", "pass", "77.2", "pass"
   "celestite flat", "u_ch2", "wr0", "slow", "37", "5.4", "13.4", "13.4", "pass", "31.7", "pass", "78.7", "pass"
   "celestite flat", "u_ch2", "wr1", "slow", "37", "5.8", "16.3", "16.3", "pass", "28.6", "pass", "78.5", "pass"
   "celestite flat", "u_ch3", "wr0", "slow", "37", "6.6", "14.7", "14.7", "pass", "29.6", "pass", "79.0", "pass"
   "celestite flat", "u_ch3", "wr1", "slow", "37", "7.0", "17.6", "17.6", "pass", "26.5", "pass", "78.9", "pass"
   "celestite flat", "u_ch4", "wr0", "slow", "37", "6.8", "14.8", "14.8", "pass", "30.0", "pass", "79.7", "pass"
   "celestite flat", "u_ch4", "wr1", "slow", "37", "7.1", "17.7", "17.7", "pass", "26.9", "pass", "79.5", "pass"
   "celestite flat", "u_ch5", "wr0", "slow", "37", "4.1", "12.1", "12.1", "pass", "31.7", "pass", "76.0", "pass"
   "celestite flat", "u_ch5", "wr1", "slow", "37", "4.5", "15.1", "15.1", "pass", "28.5", "pass", "75.8", "pass"
   "celestite flat", "u_ch6", "wr0", "slow", "37", "5.3", "13.3", "13.3", "pass", "31.4", "pass", "78.2", "pass"
   "celestite flat", "u_ch6", "wr1", "slow", "37", "5.7", "16.3", "16.3", "pass", "28.3", "pass", "78.0", "pass"
   "celestite flat", "u_ch7", "wr0", "slow", "37", "4.4", "12.5", "12.5", "pass", "31.2", "pass", "76.1", "pass"
   "celestite flat", "u_ch7", "wr1", "slow", "37", "4.9", "15.5", "15.5", "pass", "27.9", "pass", "76.1", "pass"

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
