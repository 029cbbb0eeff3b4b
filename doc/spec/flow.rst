Implementation flow
-------------------

The partition is synthesized flat and laid out by the stock
OpenROAD-flow-scripts stages, with the project's own hooks for the size of
the die, the pins, the scan flops and chains, the lane regions, the power
grid and the clock trees. The top uses the same make rules and hooks. The
tools that run each step and their versions are listed in the Tools
document (sections Versions and Steps). The figures in this section come
from run ch-08 of the run records, the routed partition of the RTL with a
window depth of 24.

Partition floorplan
~~~~~~~~~~~~~~~~~~~

The die is a 2:1 rectangle of 104.274 x 52.110 um (1931 sites by 193 rows),
with a core margin of 1.08 um (4 rows, 20 sites) on all four sides. It was
sized from the synthesized cells for 58% utilization at the end of the flow,
as the table below derives, and was frozen with the RTL. The settings now
give the die and the core as fixed figures (``DIE_AREA``, ``CORE_AREA``), so
that a rebuilt netlist or an ECO cannot move the pins on which the top's
floorplan rests, and the floorplan check fails on any other die.

.. list-table:: Size of the partition, run ch-08
   :header-rows: 1

   * - quantity
     - value
     - from
   * - synthesized cells
     - 2352.6 um2 (14,564 cells)
     - synthesis report
   * - scan flops
     - 311.6 um2 more
     - 4274 flip-flops, each 0.0729 um2 larger as ``SDFHx1``
   * - final cells
     - 2930.6 um2
     - 10% growth for the clock trees, repair, hold and scan buffers
   * - core
     - 5052.7 um2 needed, 5100.6 um2 after rounding
     - final cells at 58%
   * - core margin
     - 1.08 um (4 rows, 20 sites)
     - ``CORE_AREA``
   * - die
     - 104.274 x 52.110 um
     - 2:1 around the core
   * - utilization after placement
     - 55.5%
     - ``scripts/check_floorplan.py``
   * - utilization after routing
     - 57.8% (17,419 cells, 2925.5 um2, and the taps)
     - ``scripts/check_floorplan.py`` on ``6_final.def``

The growth allowance of the sizing was the measured one. With a first
allowance of 15%, run ch-06 grew by 9.5% from the scan netlist to the routed
layout and ended at 55.2%, so the die was sized with 10%. The signal pins lie
in the core margin, where the M5 straps of the grid do not reach.

The PHY edge is south. The write path lies in the west half, the read path
in the east half, and the window and scheduler in the centre, where the
placer puts them from the pins' positions. In run ch-08 the registers of the
write buffer lie at a mean x of 19 um, those of the window at 58 um and
those of the response path at 86 um. The registers of each lane are held in
a region at the south edge, centred on the lane's pins, so that the lane's
clock tree stays short and its outputs match. A region holds its registers
at half density, is at least as wide as its pins plus 2 um and at most one
fifth of the die less 1 um, and is a whole number of rows high.

.. image:: ../images/channel_final.png
   :alt: placed partition, cells coloured by unit, lane regions outlined

The picture shows the placed partition of run ch-11 (``make pictures``), with
the write buffer (red) in the west half, the window (green) in the centre,
the response path (blue) in the east half and the four lane regions outlined
at the south edge.

.. list-table:: Lane regions, run ch-08
   :header-rows: 1

   * - region
     - registers
     - x (um)
     - y (um)
   * - ``u_wr_lane0``
     - 38 (13.5 um2)
     - 5.77 to 14.90
     - 1.08 to 4.05
   * - ``u_wr_lane1``
     - 38 (13.5 um2)
     - 26.65 to 35.78
     - 1.08 to 4.05
   * - ``u_rd_lane0``
     - 244 (88.7 um2)
     - 63.51 to 82.34
     - 1.08 to 10.53
   * - ``u_rd_lane1``
     - 244 (88.7 um2)
     - 84.34 to 103.17
     - 1.08 to 10.53

Only registers carry their module's name in the flat netlist, so the
regions hold registers. The lanes' gates follow them by their connections.

Pin plan
~~~~~~~~

All signal pins are on M5, the vertical layer below the partition's top
routing layer, and are placed on M5 tracks by ``pins.tcl``. The south edge
is divided into five equal slots, and each PHY group is centred in its slot
at four tracks (0.192 um) a pin, which keeps a lane within 7.1 um. Each
lane's data bits are split in two halves with the enable or valid pin and
the lane clock between them.

.. list-table:: South edge, west to east
   :header-rows: 1

   * - group
     - pins
     - order
   * - write lane 0
     - 38
     - ``wr0_data[0:17]``, ``wr0_en``, ``wck0``, ``wr0_data[18:35]``
   * - write lane 1
     - 38
     - ``wr1_data[0:17]``, ``wr1_en``, ``wck1``, ``wr1_data[18:35]``
   * - command/address
     - 26
     - ``ca_cmd``, ``ca_bank``, ``ca_addr``
   * - read lane 0
     - 38
     - ``rd0_data[0:17]``, ``rd0_valid``, ``rqk0``, ``rd0_data[18:35]``
   * - read lane 1
     - 38
     - ``rd1_data[0:17]``, ``rd1_valid``, ``rqk1``, ``rd1_data[18:35]``

The north edge carries 671 pins at one pitch, the widest whole number of
tracks that fits them into the edge less 2 um at each corner. At
104.274 um that is three tracks (0.144 um), and the three groups span
96.5 um around the middle.

.. list-table:: North edge, west to east, run ch-08
   :header-rows: 1

   * - group
     - pins
     - x (um)
     - ports
   * - write requests
     - 287
     - 3.8 to 44.9
     - ``req_wr_*``
   * - centre
     - 98
     - 45.1 to 59.0
     - ``req_rd_*``, ``cfg_sel``, ``cfg_write``, ``cfg_addr``,
       ``cfg_wdata``, ``clk_core``, ``credit_*``, ``cfg_rdata``,
       ``stat_lane_error``, ``rst_n``, ``test_mode``, ``scan_en``,
       ``scan_in``, ``scan_out``
   * - responses
     - 286
     - 59.2 to 100.2
     - ``rsp_*``

At the top the north-row partitions are mirrored (MX), so their PHY edge
faces the die edge and their top-side pins face the middle strip.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - layer
     - shape
     - width (um)
     - pitch (um)
   * - M1, M2
     - rails along the rows
     - 0.018
     - 0.54 (a pair of rows)
   * - M5
     - VDD and VSS straps, 0.072 um apart, from x = 0.3
     - 0.12
     - 5.4
   * - M6
     - VDD and VSS straps, 0.096 um apart, from y = 0.513
     - 0.288
     - 5.4

The M6 straps are the partition's power pins, and the top's M7 straps land
on them. With a strap pair every 20 rows no rail is more than 2.7 um from a
strap, which is the grid planned for the partition's 0.5% share of the
static drop. On the routed partition of run ch-08 the sign-off IR check read
0.41% on VSS and 0.37% on VDD, at the workload's 3.29 mW at TT.

Budgets of the partition's ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The PHY ports take the specification's budgets: command/address outputs
450 ps against the mean arrival of ``clk_core``, read lane inputs 150 to
600 ps after ``rqk`` at the pin, and write lane outputs within 400 ps before
and after the rise of ``wck`` at the pin. The top-side ports
(``req_*``, ``rsp_*``, ``credit_*``, ``cfg_*``, ``stat_*``, ``rst_n`` and
the scan ports in functional operation) get 40% of the period, 444 ps, each
way against the mean arrival of ``clk_core``, with a minimum of 0.

The budget follows from the top floorplan. The spine registers sit in the
middle strip, about 100 um of wire from the partition's north edge.

.. list-table:: Outside path of a top-side input at SS, estimated
   :header-rows: 1

   * - part
     - ps
   * - spine register, clock to output
     - 50
   * - buffer driving 100 um of M6 (17.6 fF, 1.19 kOhm) and the wire
     - 45
   * - partition port buffer
     - 25
   * - skew between the spine register and the partition register, at most
     - 100
   * - 5% derate on the above
     - 10
   * - total
     - 230

The 444 ps leave 214 ps for the spine's own logic and detours. Inside, the
partition keeps 1111 - 35 - 444 = 632 ps for its port buffer, up to 50 um of
wire and the setup of the ``req_in`` register, which takes about 100 ps.
Outputs mirror this: the partition's output registers, port buffer and wire
take about 150 ps of their 667 ps, and the top keeps 444 ps for the wire
back to the strip and its own register. In ``shift`` every port gets 40% of
the tester's period, 4 ns, each way.

Scan chains
~~~~~~~~~~~

The scan flops replace the flip-flops after the floorplan. Each flip-flop
without reset takes the ``SDFH`` of its drive and threshold flavour, with
``SE`` on ``scan_en`` and ``SI`` on its own output until the chains are
stitched. The first stages of the synchronizers and the reset
synchronizers' asynchronous flops stay as they are, and every clock gate's
test enable is joined to ``scan_en``.

The four chains are stitched by ``scan_stitch.tcl`` after global placement,
when every flop has a place. The clk_core flops are sorted by x into
stripes, and each chain runs down the west half of its stripe and back up
its east half in bands of four rows, so that it starts and ends near the
scan pins in the middle of the north edge. Chain 3 also takes the 468 rqk
flops of both read lanes. Near the bottom of its U, by the lane regions,
the chain enters the rqk0 flops, returns to clk_core flops, enters the rqk1
flops and returns again, with a ``DLLx1`` lockup latch at each of the four
changes of tree. A lockup latch is clocked by the flop before it and is open
while that clock is low, so it gives the next tree half a period of hold.
The chain crosses between the two rqk trees only through clk_core flops,
so no path joins ``rqk0`` and ``rqk1``. Each chain begins at a buffer on its
``scan_in`` pin and ends at a buffer on its ``scan_out`` pin, and no chain
holds a synchronizer's first stage.

Once the clock trees are built, ``scan_reorder.tcl`` puts each chain segment
between lockup latches in the order of its clock leaves, the flops of a
leaf in the order that they had. A scan input then sees the clock of its own
leaf at the flop before it, which cut the hold buffers after the tree from
1946 to 618 in run ch-05. The output registers of the write lanes pass the
chain on through a buffer of their own, so that every data output carries
the same load.

.. list-table:: Chains, run ch-08
   :header-rows: 1

   * - chain
     - scan flops
     - lockup latches
     - clock leaves
     - wire between flops after stitching (um)
   * - 0
     - 1068
     - 0
     - 43
     - 1228
   * - 1
     - 1068
     - 0
     - 48
     - 1291
   * - 2
     - 1068
     - 0
     - 63
     - 1815
   * - 3
     - 1070 (602 clk_core, 234 rqk0, 234 rqk1)
     - 4
     - 65
     - 1461

``scan_en`` drives 4274 scan flops and 34 clock gates through a buffer tree
that placement and repair build from its port buffer. The layout's
constraints leave ``scan_en`` and ``test_mode`` free, so that these ports
get their buffers and the scan paths get hold repair in functional timing.
The equivalence check of a placed netlist holds ``scan_en`` low and leaves
the stitched scan outputs out of both designs.

Clock trees
~~~~~~~~~~~

Every tree is built of LVT buffers (``BUFx4``, ``BUFx6f``, ``BUFx8``,
``BUFx12f``) and routes on M5 and M6 (``MIN_CLK_ROUTING_LAYER``), which
have about a third of the resistance per micron that the platform assumes
for clock wires. The tree builder's skew is bounded at 25 ps, because the
builder would otherwise spend skew on timing.

The ``clk_core`` tree starts at the pin in the middle of the north edge and
reaches 3816 register clock pins and 34 clock gates. Each read lane's
``rqk`` tree starts at its pin in the middle of the lane's pins and stays in
the lane region. It has a root buffer and one level of leaves, and no clock
gate.

A write lane's clock leaves from the lane's own leaf. ``pre_cts.tcl`` puts
one ``BUFx6f`` leaf at the centre of the lane's 37 output registers and has
it drive those registers and the lane's ``INVx2`` wck inverter, and the
tree builder leaves that net as it is. Two RVT ``BUFx2`` buffers follow the
inverter. They stand for the clock-to-output of the data registers and the
inverter behind each of them, so that data and wck take about the same
time from the leaf to their output buffers, which are the same ``BUFx3``
cells. The cells and nets of these output paths are held fixed from the
tree on.

The figures below are read by ``report_clocks.tcl`` at one corner a
session, with the wires extracted from the routed layout. Each time is
midway between its early and late arrival, so that the 5% derates, which
the checks count as margins, stay out. The times count from the partition
pin behind the SDC's ``BUFx4`` driver, which stands in for the top's port
buffer. Write lane skew is the arrival of each data and enable transition
at its pin less the arrival of the wck rise at its pin, less half a period.

.. list-table:: Clock trees, run ch-08
   :header-rows: 1

   * - quantity
     - target
     - SS (ps)
     - FF (ps)
   * - ``clk_core`` insertion, min to max (mean)
     - 150 to 200 inside the partition
     - 151 to 163 (159)
     - 85 to 95 (91)
   * - ``clk_core`` spread over the registers
     - a share of 100 at the top
     - 12.0
     - 10.5
   * - ``rqk0`` insertion, min to max
     - 100 from the pin, 150 from the top's port
     - 69.1 to 75.0
     - 40.1 to 43.2
   * - ``rqk1`` insertion, min to max
     - as ``rqk0``
     - 68.9 to 74.7
     - 39.6 to 44.0
   * - ``rqk`` spread within a lane, worst
     - 20
     - 5.9
     - 4.4
   * - write lane 0, data minus wck
     - within 40
     - 0.7 to 8.9
     - 1.2 to 5.9
   * - write lane 1, data minus wck
     - within 40
     - 0.6 to 9.4
     - -1.8 to 4.0

Repair behind the tree
~~~~~~~~~~~~~~~~~~~~~~

The flow repairs setup at the slow corner and hold at the fast one
(``CORNERS = slow fast``). The stage's own repair is skipped
(``SKIP_CTS_REPAIR_TIMING = 1``), and ``post_cts.tcl`` reorders the chains,
holds the write lanes' output paths, sets ``::clock_tree_built``, reads the
layout's constraints again and repairs. Port budgets then count from the
mean arrival of the built tree.

.. list-table::
   :header-rows: 1

   * - setting
     - value
     - reason
   * - layout constraints
     - ``channel.func.sdc`` without its two ``set_case_analysis`` lines
     - scan paths get hold repair, and ``scan_en`` and ``test_mode`` get
       port buffers. Sign-off holds the two by case analysis in each mode.
   * - ``HOLD_SLACK_MARGIN``
     - 15 ps
     - with 10 ps, sign-off read 1.8 ps of hold in ``shift`` at FF (run
       ch-07), where the mean arrival that the input budgets count from is
       lower than in functional timing, and flat timing of a hold path
       inside a partition reads 4 to 6 ps worse than the partition alone
   * - write lane output paths
     - held fixed
     - repair would downsize the data's inverters and output buffers, and
       with both corners loaded it reads slow data against a fast wck and
       pads the data for hold (run ch-06), either of which parts data and
       wck
   * - hold between trees in ``shift``
     - removed from the lane FIFO paths into clk_core registers
     - in ``shift`` the scan enable selects ``SI``, so these D paths carry
       nothing (``constraints/channel.shift.sdc``). The chains cross
       between the trees through lockup latches, whose checks stay.
       ``scripts/check_shift_exception.tcl`` proves the exception on the
       final layout.

Routing and the final database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Global routing uses M2 to M6 with the platform's layer adjustment, and the
layout is judged there before detailed routing. Repair at global routing
uses the routes' parasitics. Detailed routing, filler and decap cells, the
final database, extraction, the DEF, the netlist and the GDS follow. The
platform has no metal fill rules for ASAP7, so no metal fill is added. The
partition holds no macro, so ``GDS_ALLOW_EMPTY`` keeps the platform's
value.

.. list-table:: Routed partition, run ch-08
   :header-rows: 1

   * - stage
     - setup WNS, SS (ps)
     - hold WNS, FF (ps)
     - other
   * - placement, ideal clocks
     - +30.6
     - +20.4 (SS)
     - utilization 55.5%
   * - clock trees and repair
     - +69.0
     - +13.9
     - 837 hold buffers
   * - global routing
     - +58.0
     - +7.9
     - overflow 0, 45 more hold buffers
   * - detailed routing and final
     - +67.4
     - +8.8
     - 0 router violations
   * - sign-off, ``slack`` and ``electrical``
     - +87.3
     - +5.0
     - every slew and capacitance within its limit

Hold at FF is the worst of both modes. The flow's own figures come from its
extraction and the layout's constraints, and sign-off's from its own
extraction and each mode's constraints.

Views for the top
~~~~~~~~~~~~~~~~~

``make channel-views-placed`` writes the partition's abstract and timing
views from the placed database with ideal clocks, so that the top's
floorplan can start, and ``make channel-views`` writes them from the final
database with its extracted parasitics and propagated clocks. Both write
``channel.lef`` and ``channel_slow.lib``, ``channel_typ.lib`` and
``channel_fast.lib`` into the partition's results, where the top's
configuration finds them.

Each Liberty view is written in a session of its own with one corner
loaded, because a session with several corners gives every view the slow
corner's clock-to-output. The views are written from the functional
constraints without the ``set_driving_cell`` lines, which the model would
count into every arc, and without the case analysis of ``scan_en`` and
``test_mode``. One view a corner then carries the arcs of both modes, such
as the scan inputs' checks, and the top selects them by its own case
analysis. The abstract blocks every layer that the partition uses, M1 to
M6, and leaves the pins open.

Flow by stage
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - stage
     - work
     - scripts and settings
   * - synthesis
     - flat netlist at SS, registers kept by name, clock gates inferred,
       none in the read lanes
     - ``tools/synth.tcl``, ``constraints/channel.func.sdc``
   * - floorplan
     - the frozen die and core, pins, scan flops, lane regions
     - ``flow/channel/config.mk``, ``flow/channel/pins.tcl``,
       ``flow/common/scan_swap.tcl``, ``flow/channel/lane_regions.tcl``
   * - taps
     - tap cells every 25 um
     - the platform's tap script
   * - power grid
     - rails, straps and M6 pins
     - ``flow/channel/pdn.tcl``
   * - global placement
     - timing- and routability-driven at a density of 0.60, port buffers,
       scan chains stitched by location
     - ``flow/channel/config.mk``, ``flow/common/scan_stitch.tcl``
   * - resizing and detailed placement
     - design repair, legal placement
     - stock steps
   * - clock trees
     - write lane leaves and wck delays, trees, chains in leaf order, write
       lane output paths held, setup and hold repair
     - ``flow/channel/pre_cts.tcl``, ``flow/channel/post_cts.tcl``,
       ``flow/common/scan_reorder.tcl``,
       ``flow/common/repair_after_cts.tcl``
   * - global routing
     - routes on M2 to M6, clocks on M5 and M6, repair on the routes'
       parasitics
     - stock step
   * - detailed routing, fill
     - routes, filler and decap cells
     - stock steps
   * - final
     - final database, extraction, DEF, netlist, GDS
     - stock steps
   * - views
     - LEF abstract, Liberty at SS, TT and FF
     - ``flow/common/write_views.tcl``
   * - checks
     - constraints of both modes, floorplan and scan plan, equivalence
       with the RTL, timing of both modes at SS and FF, clock trees, the
       shift exception
     - ``flow/common/check_constraints.tcl``,
       ``scripts/check_floorplan.py``, ``scripts/check_shift_exception.tcl``,
       ``flow/common/report_timing.tcl``, ``flow/common/report_clocks.tcl``

.. list-table:: Make targets of the partition
   :header-rows: 1

   * - target
     - builds
   * - ``channel-gpl``
     - through global placement and the stitched chains, with the checks
       that CI runs
   * - ``channel-place``
     - through detailed placement, with its checks and timing at SS
   * - ``channel-equiv``
     - proves the netlist of ``EQUIV_STAGE`` (``3_3_place_gp`` unless
       given) equal to the RTL
   * - ``channel-cts``
     - the clock trees and the repair behind them, with timing and clock
       reports
   * - ``channel-grt``
     - global routing, with the same reports
   * - ``channel-route``
     - detailed routing and fill
   * - ``channel-final``
     - the final database, DEF, netlist, SPEF and ``6_final.gds``, with
       the reports on the extracted wires
   * - ``channel-views-placed``, ``channel-views``
     - the views for the top, from the placed and from the final database

Each stage is saved as a database, and make restarts from the stage whose
inputs changed. A new netlist or new constraints start the layout again, a
change of the floorplan's settings or hooks restarts it from the
synthesized database, a change of the placement starts from the saved
floorplan, and a change of the clock tree hooks starts from the placed
database.

Checks
~~~~~~

The constraint check reads each mode's SDC on a saved stage and fails on a
name that matches nothing or on an endpoint that no constraint times. The
output port of a forwarded clock is its clock's source and is not counted.
The floorplan check fails on a die that is not 2:1, a utilization outside
40 to 58%, a pin off its edge or out of its group's order, a lane clock
outside the middle third of its lane, a missing or misplaced lane region, a
flip-flop that is not a scan flop outside the synchronizers, a pin above M6,
supply pins off M6, or a flow setting that differs from the plan. With
``--stitched`` it follows each chain from its ``scan_in`` pin through
buffers, lockup latches and hardened blocks to a ``scan_out`` pin, and fails
on a chain that does not arrive, a change of clock tree without a lockup
latch, a synchronizer's first stage on a chain, a scan flop on no chain, or
a count of chains other than the plan's. At the top it reads the
partition's size from its LEF (``--lef``) and takes the orientations of the
plan (MX, R0) as DEF writes them (FS, N).

The shift exception check proves that every false or multicycle path of the
shift constraints that names no clock ends where nothing is captured while
``scan_en`` is high. Such an end is the D input of a scan flop whose enable
comes from ``scan_en`` through buffers and an even number of inverters, or
the D input of a flip-flop whose output reaches, through any logic, only
such D inputs. On the layout of run ch-08 all 84 ends of the lane FIFO
exception are proved, and the check fails on the same exception widened to
the beat registers' scan inputs (run checks-02).
