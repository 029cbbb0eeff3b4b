Integration notes
=================

Celestite is delivered as a hardened top level ``celestite`` that contains
eight copies of the hardened channel partition ``channel``. The chip's top
level places ``celestite`` as one macro. This document lists what the
integrator receives and what the block expects from its surroundings.

Deliverables
------------

``make views`` builds the hand-off views of both levels from a clean
checkout into ``build/views/``:

.. list-table::
   :header-rows: 1

   * - view
     - ``channel``
     - ``celestite``
   * - layout
     - GDS
     - GDS with the eight partitions merged
   * - abstract
     - LEF
     - LEF
   * - timing model
     - Liberty, one file for each corner
     - Liberty, one file for each corner
   * - netlist
     - Verilog
     - Verilog
   * - parasitics
     - SPEF for each corner
     - SPEF for each corner
   * - constraints
     - SDC for ``func`` and ``shift``
     - SDC for ``func`` and ``shift``

Each timing model is written from a session with one corner loaded and
from constraints without a driving cell on the clock ports, so that the
fast model carries fast delays.

Placement and orientation
-------------------------

The block's PHY ports lie on its north and south edges, four channels a
side, in the order ``wr0``, ``wr1``, ``ca``, ``rd0``, ``rd1`` within each
channel. The traffic manager ports are on the west edge and the APB and
scan ports on the east edge. ``clk_core`` enters at the middle of the west
edge. Signals use M1 to M7. M8 and M9 carry the power mesh, which the chip
feeds from its bumps above the block.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - expectation
   * - ``clk_core``
     - 900 MHz from the chip PLL. The block's insertion delay is built to
       at most 595 ps to every flop and SRAM, which the PHY and traffic
       manager trees balance to. Measured flat on the routed block (run
       top-13): 492.0 to 568.0 ps at SS (mean 527.2 ps) and 296.0 to
       342.2 ps at FF (mean 316.4 ps).
   * - ``chN_rqkL``
     - forwarded by the PHY with each read lane; no relation to
       ``clk_core`` or to the other lanes is assumed
   * - ``chN_wckL``
     - output, the inverted ``clk_core`` of the lane's output registers
   * - ``pclk``
     - 200 MHz APB clock, asynchronous
   * - ``scan_clk``
     - 100 MHz tester clock, used with ``test_mode`` high; the tester must
       drive every ``chN_rqkL`` port with the same clock in ``shift`` mode

Port timing
-----------

The port budgets are those of the requirements and are written into the
delivered SDC of each mode. Budgets of ports on ``clk_core`` count from the
mean arrival of the clock at the port registers.

.. list-table::
   :header-rows: 1

   * - ports
     - budget
   * - ``tm_*``
     - inputs arrive up to 560 ps after the clock, outputs are needed 500 ps
       before the next one
   * - ``chN_ca_*``
     - output delay 450 ps
   * - ``chN_rdL_*``
     - change 150 to 600 ps after each ``chN_rqkL`` rise at the pin
   * - ``chN_wrL_*``
     - held 400 ps before and after each ``chN_wckL`` rise at the pin
   * - ``apb_*``
     - 2 ns each way on ``pclk``

Test
----

``test_mode`` selects ``scan_clk`` for ``clk_core`` and ``pclk`` and
bypasses the reset synchronizers. ``scan_en`` shifts the 36 chains,
``scan_in[4c+k]`` to ``scan_out[4c+k]`` for chain k of channel c and chains
32 to 35 for the top.

Power
-----

The static IR drop inside the block is held to 2.5% of the supply, 0.5%
inside each partition and 2.0% in the top. The analysis takes the SRAMs at
2.5 mW for each 128x64 macro and 1.5 mW for each 64x64 macro, and the
logic at the power of the sustained workload.

The SRAMs have typical timing and power views only, so every figure that
rests on them (their paths, their share of the power and of the IR drop) is
an estimate.

Open items
----------

The items that ``signoff/pending`` lists are open in the delivered block. At
this writing it holds one: the top's synthesized cell count of 56,901 is
over the sign-off size bar of 45,000, after the order buffer grew to all 256
reorder words; no function is cut.
