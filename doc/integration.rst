Integration notes
=================

Celestite is delivered as a hardened top level ``celestite`` that contains
eight copies of the hardened channel partition ``channel``. The chip's top
level places ``celestite`` as one macro. This document lists what the
integrator receives and what the block expects from its surroundings.

Deliverables
------------

``make handoff`` collects the views of both levels from one build into
``build/handoff/``, with ``manifest.txt`` giving the commit, the run, and
the size and SHA-256 sum of every file:

.. list-table::
   :header-rows: 1

   * - view
     - ``channel``
     - ``celestite``
   * - layout
     - GDS, merged and filled as signed off
     - GDS with the eight partitions merged
   * - abstract
     - LEF
     - LEF
   * - timing model
     - Liberty at SS, TT and FF, for both modes
     - Liberty at SS, TT and FF for ``func``, and in ``shift/`` for
       ``shift``
   * - netlist
     - Verilog
     - Verilog
   * - parasitics
     - SPEF
     - SPEF
   * - constraints
     - SDC for ``func`` and ``shift``
     - SDC for ``func`` and ``shift``
   * - scan
     - chain list
     - chain list
   * - power
     - pins on M6
     - bump sites (``bumps.toml``)

The lane report (``lanes.rst``) and the clock report (``clocks.rst``) of the
same build come with them. Each timing model is written in a session with
one corner loaded, from the constraints without a driving cell on the
ports, so that the fast model carries fast delays and the arcs hold no
driver of the project's choosing. The top's models are written once from
the ``func`` constraints and once from the ``shift`` constraints, because
``scan_en`` and ``test_mode`` are held constant in each and the clock
muxes choose different sources. The partition's models leave out the
test controls' case analysis, so one set serves both modes. The SPEF is the sign-off command's
extraction of the routed layout, and the timing models are written from
it. That extraction has one RC set, so one SPEF serves every corner.

Placement and orientation
-------------------------

The block is 448.632 um wide and 199.530 um tall and is placed in R0. The
eight partitions sit in two rows, channels 0 to 3 on the north edge
(mirrored, MX) and 4 to 7 on the south edge, with the top's logic and SRAMs
in the strip between them. Signals use M1 to M7. M8 and M9 carry the power
mesh, which the chip feeds from its bumps above the block.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layers
   * - north
     - ``ch0_*`` to ``ch3_*``, each port straight outside the partition
       pin it feeds, ``wr0``, ``wr1``, ``ca``, ``rd0``, ``rd1`` from west
       to east within each channel
     - the partitions' pin layers
   * - south
     - ``ch4_*`` to ``ch7_*``, in the same order
     - the partitions' pin layers
   * - west
     - ``clk_core`` at mid-height, ``scan_clk`` just below it and
       ``rst_n`` just above it; the enqueue and dequeue ports above them
       and the cell output ports below
     - M6 for the clocks and ``rst_n``, M4 and M6
   * - east
     - ``pclk``, ``presetn`` and the APB ports above
       mid-height, ``test_mode``, ``scan_en``, ``scan_in`` and
       ``scan_out`` below
     - M4 and M6

The LEF gives every pin's shape, and ``celestite_physical.v`` the netlist
with the physical-only cells and supply pins for LVS at the chip.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - expectation
   * - ``clk_core``
     - 900 MHz from the chip PLL. The block's insertion delay is built to
       at most 595 ps to every flop and SRAM, which the PHY and traffic
       manager trees balance to. Measured flat on the routed block (runs
       top-16, release-1.0.2 to release-1.0.5): 497.8 to 580.3 ps at SS (mean 541.5 ps, skew
       82.5 ps) and 301.9 to 348.3 ps at FF (mean 326.6 ps, skew
       46.4 ps).
   * - ``chN_rqkL``
     - forwarded by the PHY with each read lane; no relation to
       ``clk_core`` or to the other lanes is assumed. The insertion from
       the port to the lane's 236 registers is at most 75.0 ps at SS and
       44.0 ps at FF, with a spread of at most 3.7 ps within a lane, in
       every placement (runs top-16, release-1.0.2 to release-1.0.5).
   * - ``chN_wckL``
     - output, the inverted ``clk_core`` of the lane's output registers.
       Write data and enables leave within -12.2 to +4.7 ps of ``wck`` at
       the pins at SS and FF (limit 40 ps, runs top-16, release-1.0.2 to release-1.0.5).
   * - ``pclk``
     - 200 MHz APB clock, asynchronous
   * - ``scan_clk``
     - 100 MHz tester clock, used with ``test_mode`` high; the tester must
       drive every ``chN_rqkL`` port with the same clock in ``shift`` mode

``runs/lanes.rst`` and ``runs/clocks.rst`` give every lane of the eight
placements and every level's insertion at both corners.

Port timing
-----------

The port budgets are those of the requirements and are written into the
delivered SDC of each mode. Those files are written from the routed layout
and stand alone. At the top, the budgets of the ``clk_core`` ports count
from a virtual clock, ``clk_core_outside``, whose latency is the outside
trees' balance point, 595 ps at SS. At FF the variable
``clk_core_outside_latency`` should be set before the file is read, and
the block's own port check uses 359.7 ps there (595 ps scaled by the
block's mean insertion at FF over that at SS). Every other budget counts
from the mean arrival of its clock at the block's registers, written as
the reference pin nearest that mean at SS. Sign-off picks its pin at each
corner from its own extraction, and on run top-13 its pins at SS arrived
within 1.5 ps of these.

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
   * - every port in ``shift``
     - 4 ns each way on ``scan_clk``, the write lanes keeping their window
       around ``wck``

The Liberty models must be timed with propagated clocks, because their
clock arcs carry the block's insertion, and with the chip's derates on
their delay arcs. A test of the views in a wrapper (``make views-test``,
``runs/views.rst``) compares each mode's models with flat timing of the
routed top on the same extraction. The table of ``runs/views.rst`` is
that of the layouts of run top-17 (views of run top-19). In ``func`` the
reset inputs now agree within 0.4 ps, and the write lanes read
pessimistic through the model, which cannot credit the common clock path
of data and ``wck``. In ``shift`` the hold checks of ``rst_n`` and
``presetn`` read 228 ps (FF) to 386 ps (SS) pessimistic through the
model, which gives them a hold slack of -144 ps at FF and -206 ps at SS
where the flat top has +84 ps and +180 ps. The chip's ``shift`` timing
should therefore take the reset inputs' hold from the flat netlist and
the hand-off SPEF, not from the Liberty model. The cause in the model
was not investigated. No port reads more than 10 ps better through the
model in either mode.

Resets
------

``rst_n`` and ``presetn`` assert asynchronously and are released through
two-stage synchronizers in each clock. Each must be held low for at least
30 ns, alone or together, in any order, and the ``rqk`` clocks must run
while ``rst_n`` is low and until the read lanes leave reset a few cycles
after it rises. After ``rst_n`` rises the block initializes for at most
1100 ``clk_core`` cycles, then sets STATUS.INIT_DONE and raises its
traffic manager ready outputs. Until then, and for up to four ``pclk``
cycles longer, every APB transfer completes with ``apb_slverr``. The
interface document's Resets section gives the behaviour of each port.

Test
----

``test_mode`` selects ``scan_clk`` for ``clk_core`` and ``pclk`` and
bypasses the reset synchronizers. ``scan_en`` shifts the 36 chains,
``scan_in[4c+k]`` to ``scan_out[4c+k]`` for chain k of channel c and chains
32 to 35 for the top. ``scan_chains.txt`` of each level lists every
chain's ports, length, lockup latches, inversion and the clock tree of
each segment.

.. list-table::
   :header-rows: 1

   * - chains
     - scan flops
     - lockup latches
     - inversion
   * - 4c to 4c+2 (partition chains 0 to 2)
     - 1068, and a retiming register at each end in the top
     - none
     - none
   * - 4c+3 (partition chain 3)
     - 1070, and a retiming register at each end
     - 4, around the ``rqk0`` and ``rqk1`` segments
     - none
   * - 32 to 34
     - 5679 each
     - none
     - inverting
   * - 35
     - 5759
     - 2, around the ``pclk`` segment
     - inverting

Power
-----

VDD and VSS enter on the M9 mesh from 16 um bump pads, each net on a
48 um array (``bumps.toml`` lists the sites). The partitions' power pins
are on M6 and join the top's M7 straps. The static IR drop inside the
block is held to 2.5% of the supply, 0.5% inside each partition and 2.0%
in the top. The analysis takes the SRAMs at 2.5 mW for each 128x64 macro
and 1.5 mW for each 64x64 macro, and the logic at the power of the
sustained workload.

The SRAMs have typical timing and power views only, so every figure that
rests on them (their paths, their share of the power and of the IR drop) is
an estimate.

Open items
----------

The items that ``signoff/pending`` lists are open in the delivered block,
which is therefore not signed off. It holds two.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - item
     - what is open
   * - ``celestite:size``
     - The top's size is 55,941 logic cells against the sign-off bar of
       45,000 (run top-19), after the order buffer grew to all 256
       reorder words. No function is cut.
   * - ``floorplan_celestite``
     - The placed top's utilization is 72.4% against the floorplan check's
       own range of 60.9 to 71.8%. The outline is the frozen one.
