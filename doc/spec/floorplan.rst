Top floorplan
=============

The top ``celestite`` is a rectangle of four columns of channel partitions
with the middle strip between its two rows. Channels 0 to 3 sit in the north
row from west to east, mirrored (``MX``), and channels 4 to 7 in the south row
(``R0``), so every PHY edge faces the die edge and channels c and c+4 share
column c. The middle strip holds all top logic and the 22 SRAMs in one row.
The floorplan hooks of the top build all of it from the partition's LEF and
find every object by its master and name. Figures below are from run
topfp-05, with the partition of run ch-02 and the first top netlist.

Die and columns
---------------

The outline was derived as below from the partition's size, and was frozen
with the RTL at the partition's 104.274 x 52.110 um: a die of 448.632 x
199.530 um (89,515.5 um2) with the core 0.54 um inside it and the middle
strip from y = 54.810 to 144.720 um (333 rows, 89.91 um). The settings give
these as fixed figures (``DIE_AREA``, ``CORE_AREA``, ``CHANNEL_SIZE``,
``MIDDLE_STRIP``), the hook ``floorplan.tcl`` stops on a partition LEF of
another size, and the floorplan check fails on any other die or strip. The
derivation, with the partition of run ch-02 at 99.414 x 49.680 um:

.. list-table::
   :header-rows: 1

   * - size
     - derivation
     - value (um)
   * - columns
     - 4 x 99.414 + 3 x 10 channels, rounded up to whole sites
     - 427.680
   * - core width
     - columns and four spare sites at each side for the track snap
     - 428.112
   * - core height
     - 2 x 8 rows of I/O strip, 2 x 184 rows of partition and 333 rows of
       middle strip, at 0.27 um a row
     - 193.590
   * - die
     - core and a margin of ten sites and two rows at every edge
     - 429.192 x 194.670

The columns are centred in the die. The partitions are placed with
``place_macro``, which puts their pins on the top's tracks, so the channels
between them come out at 9.978 to 10.026 um.

.. list-table:: Partitions as placed
   :header-rows: 1

   * - column
     - north
     - south
     - x (um)
   * - 0
     - ``u_ch0``
     - ``u_ch4``
     - 0.768 to 100.182
   * - 1
     - ``u_ch1``
     - ``u_ch5``
     - 110.208 to 209.622
   * - 2
     - ``u_ch2``
     - ``u_ch6``
     - 219.600 to 319.014
   * - 3
     - ``u_ch3``
     - ``u_ch7``
     - 329.040 to 428.454

The south row spans y = 2.700 to 52.380 um and the north row y = 142.290 to
191.970 um. The I/O strips of eight rows between the rows and the core edges
hold the port buffers of the PHY ports.

Middle strip
------------

The strip runs from y = 52.380 to 142.290 um, 89.91 um or 333 rows. The plan
gave it 80 um and asked for a count of the nets that cross each x of the
first top netlist. Over an SRAM the strip keeps (H - 33.6) / 0.048 x 0.75
tracks on M4 and H / 0.064 x 0.75 on M6, which is 879 and 1053 tracks at the
built height H. Nets longer than 20 um are set against these tracks, because
the short nets of placed logic stay mostly on M2 and M3.

.. list-table:: Strip height against the first top netlist
   :header-rows: 1

   * - run
     - strip (um)
     - most long nets across one x
     - share of M4 and M6
     - global route overflow (tracks)
     - die above 100% (share)
   * - topfp-01
     - 79.92
     - 1765 at x = 240
     - 1.01
     - 2890
     - 1.9%
   * - topfp-02
     - 89.91
     - 1874 at x = 240
     - 0.93
     - 369
     - 0.3%
   * - topfp-03
     - 99.90
     - 1956 at x = 230
     - 0.85
     - 318
     - 0.1%

Runs topfp-01 to topfp-03 had the partition of run ch-01 (99.954 x
49.950 um). The strip is 90 um, because the overflow falls by seven eighths from 80 um
to 90 um and little further at 100 um. The count of long nets grows with the
strip, since the placer spreads the logic over it, so the global route is the
measure that decides. The densest section is over reorder
bank W at x = 110 um, where 2205 nets cross, 1723 of them long. This is
about one and a half times the plan's estimate of 1100 nets, because the
first top netlist has 74,452 cells against the planned 15,000.

SRAM row
--------

Every SRAM stands upright (``R0``) with its pins on its west edge on M4, in
one row centred on the strip. A macro and the pin channel west of it take
13.5 um. The channel is 5 um wide and covered by a soft placement blockage,
so the placer keeps logic out of it and the repair can still put hold
buffers there. Rows stop 0.54 um short of a macro's side and 0.27 um short of
its top and bottom, so each channel keeps about four microns of rows, and
the tap cells reach every short row.

The groups from the west follow the specification's table. Reorder bank E
is centred on the gap of columns 2 and 3, which moves with the partition's
width, so it now starts at 302.076 um instead of 322 um. The hooks take the
members of a group in the order of their names.

.. list-table:: SRAMs as placed
   :header-rows: 1

   * - group
     - instances
     - west edges (um)
     - y (um)
   * - head/tail table
     - ``u_queue_engine.u_queue_table.g_table[0..3].u_table.u_macro``
     - 15.984, 29.484, 42.984, 56.484
     - 80.496 to 114.096
   * - link cache
     - ``u_queue_engine.u_link_cache.g_link[0..1].u_link.u_macro``
     - 69.984, 83.484
     - 80.496 to 114.096
   * - reorder bank W
     - ``u_rob.u_bank_w0..3.u_macro``
     - 96.012, 109.512, 123.012, 136.512
     - 80.496 to 114.096
   * - free-slot pools
     - ``u_queue_engine.u_alloc.g_pool[0..7].u_pool.u_macro``
     - 154.980 to 249.480 at 13.5
     - 83.472 to 111.472
   * - reorder bank E
     - ``u_rob.u_bank_e0..3.u_macro``
     - 302.076, 315.576, 329.076, 342.576
     - 80.496 to 114.096

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - ports, north to south or west to east
     - layers
   * - west
     - ``tm_enq_*`` and ``tm_deq_*`` in the north half of the strip,
       ``clk_core`` at mid-height with ``scan_clk`` just below it and
       ``rst_n`` just above it, ``tm_cell_*`` in the south half
     - M4 and M6 in turn, the clocks and ``rst_n`` on M6
   * - east
     - ``pclk``, ``presetn`` and ``apb_*`` in the north half of
       the strip, ``test_mode``, ``scan_en``, ``scan_in`` and ``scan_out``
       in the south half
     - M4 and M6 in turn
   * - north
     - the PHY ports of channels 0 to 3
     - M5
   * - south
     - the PHY ports of channels 4 to 7
     - M5

``rst_n`` enters beside ``clk_core`` because it closes the traffic manager
ports through the ``clk_core`` reset synchronizer within one period of its
fall.

Each PHY port ``chN_X`` stands on the die edge straight outside the pin
``X`` of ``u_chN``, so the top keeps each partition's order ``wr0``, ``wr1``,
``ca``, ``rd0``, ``rd1``. The ports of an edge are spread evenly over its
tracks within the strip, with 1 um kept free at each end and around
``clk_core``. ``scan_clk`` stands just below ``clk_core`` rather than with
the other test ports in the east, because in ``shift`` it is muxed onto
``clk_core`` at the root of the west trunk.

Power grid
----------

The partitions bring M1 and M2 rails, M5 and M6 straps and their pins on M6.
The top adds its own rails and straps in the strip, the channels and the I/O
strips, M7 straps that land on the partitions' M6 pins, and an M8 and M9 mesh
fed at the bump sites. M8 and M9 carry no signals.

.. list-table::
   :header-rows: 1

   * - layer
     - width (um)
     - pitch of a VDD and VSS pair (um)
     - joined to
   * - M1, M2
     - 0.018
     - 0.54, along the rows
     - M5
   * - M5
     - 0.12
     - 5.4
     - M6
   * - M6
     - 0.288
     - 10.8
     - M7, cut pitch 0.078
   * - M7
     - 0.544
     - 10.8, VDD and VSS 5.4 apart
     - M8, cut pitch 0.078, and the partitions' M6 pins
   * - M8
     - 1.6
     - 8.0
     - M9, cut pitch 0.114
   * - M9
     - 1.6
     - 16.0, under every bump column of its net
     - the bumps, and the top's pins
   * - M5 over each SRAM
     - 0.12
     - 1.08
     - the SRAM's M4 pins and the top's M6
   * - M7 over each SRAM
     - 0.544
     - 4.32
     - the top's M6 and M8

The M5 and M7 straps over an SRAM are joined only through the M6 straps that
cross them, because vias along two parallel straps would wall off M6 over
the macro. The cut pitches keep the V6, V7 and V8 arrays at the kit's spacing.

The bumps are 16 um pads, VDD and VSS each on a 48 um square array, the two
arrays offset by half a pitch and centred on the die, 36 bumps a net. Their
power sources for sign-off are points on the M9 straps under each pad, four
along each strap, in ``flow/celestite/bumps.toml``, which
``flow/celestite/write_bumps.tcl`` writes from the built grid.

Static IR drop
--------------

The drop is shared between the levels, 0.5% inside a partition and 2.0% in
the top, which is 14 mV of the typical corner's 0.70 V. The early run feeds
the grid at the bump points and loads it with the SRAM powers of the
specification (2.5 mW a 128x64 macro, 1.5 mW a 64x64 macro, 47 mW in all).
The partitions and the top logic are estimates until the sustained workload
gives their power: 10 mW a partition and 12 mW of top logic, spread over
the placed cells by area, or over the tap cells of the strip on a floorplan.
The kit gives M8 and M9 no resistance, so they take M7's 0.401 ohm a square.

.. list-table:: Early IR drop, worst instance of each kind
   :header-rows: 1

   * - run
     - grid
     - SRAM (%)
     - partition (%)
     - logic (%)
   * - topfp-04
     - M8 at 16 um, no M7 over the SRAMs
     - 1.83
     - 1.48
     - 1.67
   * - topfp-04
     - M8 at 16 um, M7 over the SRAMs
     - 1.75
     - 1.48
     - 1.64
   * - topfp-04
     - as built
     - 1.04
     - 1.05
     - 1.06
   * - topfp-05
     - as built, placed cells
     - 1.00
     - 1.02
     - 0.82

First-floorplan checks
----------------------

``make celestite-floorplan-checks`` runs these on the floorplan and on the
placed top.

.. list-table::
   :header-rows: 1

   * - finding
     - check
     - result in topfp-05
   * - R8
     - macro and partition positions, inside the core, on the grid and
       apart; check_placement after placement
     - 30 blocks placed as above, no fault; check_placement clean
   * - R9
     - nets across each x
     - at most 1723 long nets, 0.89 of the adjusted M4 and M6 tracks
   * - R9
     - global route of the placed top, use and overflow by layer
     - 326 tracks over capacity (M2 36, M4 154, M6 133); over bank W M6 is
       91% and M4 86% used, over bank E 88% and 82%
   * - R11
     - early static IR drop
     - 1.02% worst, against 2.0%
   * - R12
     - cells after placement, hold repair with ideal clocks
     - 89,077 cells and 10,406 tap cells from 74,452 synthesized; no hold
       miss without a clock tree

Not run yet: detailed routing, the clock tree, hold repair after the tree,
``signoff run --early`` and the sign-off IR check. The partition's abstract
in these runs is written from its placed database, and it has no timing
views yet, so paths into and out of the partitions are untimed. The IR
figures rest on estimated logic power.
