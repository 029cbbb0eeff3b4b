Celestite specification
=======================

Celestite is the packet buffer controller of a line-card buffer chip. It
stores 256-bit cells for 512 queues in eight RLDRAM3 channels and returns
them in queue order to the traffic manager. It is built in ASAP7 for
900 MHz (1.111 ns) at the slow corner (SS, 0.63 V, 100 C).

The block has two levels. The channel partition ``channel`` holds the
request window, the write buffer, the SEC-DED code and the PHY lanes of one
RLDRAM3 channel, and is hardened once and placed eight times (``u_ch0`` to
``u_ch7``). The top ``celestite`` holds the queue logic and all 22 SRAMs.
Ports, protocols and registers are specified in the Celestite interface
document. This document gives the structure, the pipelines, the floorplan,
the clocking and the power plan, with the sizes and margins derived.

Data flow
---------

An enqueue enters at the west edge. The queue engine reads the queue's tail
T from the head/tail table, takes a new slot N from the allocator, writes
the link ``T -> N`` into the link cache and makes N the new tail. The cell
is sent over the write-request bus of the request spine to the channel of
T, where it waits in the write buffer and the request window until its bank
is free. The partition encodes the burst and sends it over its two write
lanes.

A dequeue reads the queue's head H, looks up the link of H in the link
cache and makes that link the new head. It takes its place in the order
buffer of the reorder unit when it is accepted, and a read tag of the
reorder bank of H's channel when its read is requested. The read request travels over the
read-request bus to the channel of H. The burst returns on the two read
lanes, is decoded, and its response travels back through the column's
response merge into a reorder bank. The slot H then returns to its pool.
Cells leave through the egress register in the order in which their
dequeues were accepted.

A dequeue whose link is not in the link cache marks its queue as waiting.
Later dequeues of that queue wait in the parked table, and resume in order
once the next pointer arrives in the burst of H. Other queues go on.

Cells, pointers and memories
----------------------------

A slot pointer is ``{channel[2:0], bank[3:0], slot[4:0]}``. Queues are
linked lists with a pre-allocated tail: the tail entry of a queue always
names an allocated slot that has not been written. An enqueue never writes
the head and a dequeue never writes the tail. A queue is empty when its
head equals its tail. A cell's channel and bank are fixed when its slot is
allocated, at the previous enqueue of its queue, so writes reach random
banks.

All 22 SRAMs are the kit's two-port register files, with one read port,
one write port and a bit write mask, behind the wrappers ``sram_128x64``
and ``sram_64x64``. A read of a word that is written in the same cycle is
undefined in the macro, so the wrappers forward the written bits.

.. list-table::
   :header-rows: 1

   * - function
     - macro
     - count
     - organization
   * - free-slot pools
     - ``fakeregfile_64x64``
     - 8
     - one a channel: 16 bank FIFOs of 32 entries, 8-bit entries, 8 a word
   * - head/tail table
     - ``fakeregfile_128x64``
     - 4
     - queue q in macro q[1:0], word q[8:2], ``{head, tail, flags}``
   * - link cache
     - ``fakeregfile_128x64``
     - 2
     - 1024 direct-mapped entries ``{valid, tag[1:0], next[11:0]}``, index
       pointer[9:0], tag pointer[11:10], four a word
   * - reorder buffer
     - ``fakeregfile_128x64``
     - 8
     - two banks of four macros side by side (256-bit words, 128 words);
       bank W serves channels 0, 1, 4 and 5, bank E channels 2, 3, 6 and
       7; a cell is written at the word of its order index, and each bank
       has 32 read tags that bound its reads in flight

A slot returns to its pool when its read data has reached the reorder
buffer. A reallocated slot can therefore never be written before the read
of its previous cell has been issued.

Pipelines and budgets
---------------------

One cycle is 1111 ps. After 35 ps of setup uncertainty and the 5% derate
on cells and nets (about 50 ps over a full path), about 1020 ps remains for
clock-to-output, logic, wire and setup. At the slow corner a buffered M6 or
M7 wire covers about 300 um in that time, so a register-to-register path on
the spine covers at most one column pitch (116 um) plus the strip's width.

.. list-table::
   :header-rows: 1

   * - path
     - stages
   * - dequeue to READ, bank idle
     - E0 port register, E1 head/tail read, E2 link read, E3 resolve and
       reorder slot, E4 spine register, E5 partition input register, E6
       window entry, E7 issue into the ``ca`` register: eight cycles
   * - back-to-back dequeues of one queue
     - the link read of dequeue n gives the address of the link read of
       dequeue n+1 in the next cycle (SRAM output 218 ps, tag compare,
       address mux, SRAM setup); the head follows by bypass until written
   * - enqueue
     - E0 port register, E1 head/tail read and prefetched slot, E2 bypass,
       write request, link write and tail write, then the spine register
       and the partition input register
   * - issue
     - eligibility is registered a cycle ahead; the age matrix and the
       one-hot select finish in the issue cycle

Every path that misses at the slow corner after placement is fixed in the
RTL by a register, not by the tools.

Sustained rate
~~~~~~~~~~~~~~

The traffic manager offers three cells in and three out every four cycles.
Spread evenly, each channel then carries 0.094 writes and 0.094 reads a
cycle, against one of each every four cycles that the lanes allow, so the
lanes run at 38%. The binding limits are bank conflicts inside the window
and the link-cache miss rate. The window depth sets how far the scheduler
can look past a busy bank. The accepted range is 8 to 24. The first synthesis
gave 10,499 to 14,625 partition cells over that range, and the depth is set
to 24, the value nearest to the estimate of 24,000 cells.
The rate model (section Models) predicts the rate for each depth.

Units
-----

.. include:: spec/queue_engine.rst

.. include:: spec/top.rst

.. include:: spec/channel.rst

.. include:: spec/models.rst

Clocking
--------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - tree
   * - ``clk_core``
     - west port at mid-height
     - 1111 ps
     - trunk along the middle strip to one tap a column; each tap feeds the
       column's two partition clock pins and the column's top registers
       and SRAMs
   * - ``rqk0``, ``rqk1`` of each channel
     - PHY
     - 1111 ps, drifting phase
     - one short tree a lane inside the lane region
   * - ``wck0``, ``wck1`` of each channel
     - inverted ``clk_core``
     - 1111 ps
     - taken from the leaf of the lane's output registers through a
       matched inverting cell and output buffer
   * - ``pclk``
     - APB
     - 5 ns
     - small tree at the east end
   * - ``scan_clk``
     - tester
     - 10 ns
     - ``shift`` mode only, muxed onto ``clk_core`` at the root and onto
       ``pclk``; the tester drives the ``rqk`` ports with the same clock

Insertion of ``clk_core``
~~~~~~~~~~~~~~~~~~~~~~~~~

The PHY and traffic manager clock trees are balanced to 595 ps at SS, so
the registers at the ports of this block should be clocked near that time.
The tree is therefore built to a mean insertion of about 530 to 550 ps at SS
with every flop and SRAM between 495 and 595 ps, which meets the cap of
595 ps and the skew limit of 100 ps. The trunk takes about 230 ps from the port to the farthest
tap (400 um of buffered M5/M6 wire in LVT buffers), the partition pin about
20 ps and the partition's own tree 150 to 200 ps. The top's local trees are
padded to the partitions' insertion, and the remaining 100 ps or so is
padding at the root.

Port delays are referred to the mean clock arrival at the port registers.
With the external trees at 595 ps and the mean at 550 ps, an output gains
about 45 ps of setup and loses 45 ps of hold against the external register,
and an input loses 45 ps of setup. A port check of the project's own times
the traffic manager and command ports against an external clock with
595 ps latency at SS, to keep the difference visible. At FF the external
trees are faster in the same ratio as this block's tree, because they are
built from the same cells on the same die, so the check takes 595 ps times
the ratio of the flat mean insertion at FF to that at SS.

Read lanes
~~~~~~~~~~

A read lane's data changes 150 to 600 ps after each ``rqk`` rise at the
pin, and is captured on the next rise. The lane clock path is the top's
port buffer, the partition's port buffer, one root buffer and one leaf
level, 30 to 40 ps each at SS, so about 140 ps, under the cap of 150 ps,
with a spread of at most 20 ps over the lane's registers. Hold is the
binding check: the data moves at 150 ps plus the input path, against the
clock at up to 150 ps plus the flop's hold time, so the lane's data inputs
get delay cells where needed. There is no clock gate and no clock mux in
this path. The tester drives the ``rqk`` ports in ``shift`` mode.

Write lanes
~~~~~~~~~~~

``wckL`` is the inverted ``clk_core`` of the lane's output registers, so it
rises in the middle of each beat. The PHY needs 400 ps setup and 400 ps
hold around that rise. With the edge 555 ps after the launch edge, the data
may move by up to 155 ps against ``wckL`` at the pins. The target of 40 ps
is met by placing the output registers, the inverting cell and the output
buffers together in the lane region, on one leaf of the tree.

Crossings
~~~~~~~~~

The crossings are the read lane FIFOs (``rqk`` to ``clk_core``), the APB
bridge (``pclk`` and ``clk_core``), and the reset synchronizers. ``wck`` is
a generated clock of ``clk_core`` and no crossing. Each crossing path keeps
a bound of one ``clk_core`` period by ``set_max_delay -ignore_clock_latency``
with its hold check removed.

Resets and test
---------------

``rst_n`` is synchronized into ``clk_core``, ``pclk`` and every ``rqk``
lane, and ``presetn`` into ``pclk`` and ``clk_core``. Both assert
asynchronously and release synchronously. All other registers use
synchronous resets, because the kit's scan flops have no asynchronous
reset. The core reset leaves the top's synchronizer through a register and
reaches each partition as its ``rst_n`` port.

Every register is scanned except the first stages of synchronizers and the
asynchronous flops of the reset synchronizers. Clock gates are the kit's
integrated clock gate with its test enable tied to ``scan_en``. Each
partition has four chains and the top four, so the top brings out 36
chains. Chains are ordered by clock tree, with lockup latches where they
change tree.

Floorplan
---------

Partition
~~~~~~~~~

The partition is a 2:1 rectangle sized for 58% utilization after
placement, with its PHY edge south in its own orientation. PHY pins run
west to east as ``wr0``, ``wr1``, ``ca``, ``rd0``, ``rd1``, each lane with
its clock pin in its middle. The write path (write buffer, encoder) lies in
the west half, the read path (lane FIFOs, assembly, decoder) in the east
half, and the window and scheduler in the centre. On the north edge, the
write-request pins face the west half and the response pins the east half;
read requests, credits, the register bus, scan and ``clk_core`` take the
centre. The partition routes signals up to M6, and its power pins are on
M6. The exact size follows the first synthesis and is derived in the flow
section.

Top
~~~

The top is about 456 um by 190 um. Four partitions sit in each row with
10 um channels between them, channels 0 to 3 on the north edge from west to
east (mirrored, MX) and 4 to 7 on the south edge (R0), PHY edges outward,
so channels c and c+4 share column c. Column c spans about x = 1 + 116c to
107 + 116c. An I/O strip of eight rows at the north and south die edges
holds the port buffers of the PHY pins.

The middle strip holds all top logic and SRAMs. Its height is set by the
east-west wiring, because the partitions use M1 to M6 and leave the top no
horizontal layer above them, and the SRAMs block M1 to M4 over their area.
The densest section, over reorder bank W, carries about 1100 nets: the
290-bit write-request bus eastward, the 270-bit read data of bank E
westward, one column's merged 285-bit response bus, the SRAM pin nets
across the section, the register bus, scan and status. At 80 um, with
33.6 um of the height blocked on M4 by the SRAMs, the strip has about
(80 - 33.6) / 0.048 x 0.75 = 725 M4 tracks and 80 / 0.064 x 0.75 = 937 M6
tracks after the usual 0.25 adjustment, so these nets take two thirds of
them. The synthesized top is checked by counting the nets that cross each
x, and the strip is resized from that count.

The SRAMs stand upright (pins on their west edge, M4) in one row along the
strip, each with a pin channel of 5 um on its west side that also holds its
hold buffers. The first cut of their x positions (west edge of the macro):

.. list-table::
   :header-rows: 1

   * - x (um)
     - contents
   * - 0 to 10
     - traffic manager ports, ``tm_ingress``, ``tm_egress``
   * - 16, 29.5, 43, 56.5
     - head/tail table macros 0 to 3, with ``queue_table``
   * - 70, 83.5
     - link cache macros 0 and 1, with ``link_cache`` and ``dequeue``
   * - 96, 109.5, 123, 136.5
     - reorder bank W, across the gap of columns 0 and 1
   * - 155 to 249.5, pitch 13.5
     - the eight pool macros, with ``alloc``
   * - 260 to 315
     - request spine and column merges
   * - 322, 335.5, 349, 362.5
     - reorder bank E, across the gap of columns 2 and 3
   * - 370 to 456
     - ``apb_regs``, APB, scan data and test control ports at the east
       edge (``scan_clk`` enters on the west edge beside ``clk_core``)

The top routes signals up to M7. M8 and M9 carry power.

Power
-----

Each partition has M1/M2 rails and M5/M6 straps, with its power pins on
M6. The top adds M7 straps that land on the partitions' M6 pins, and an
M8/M9 mesh fed at the block's bump sites. The static IR drop limit of 2.5%
is shared between the levels, 0.5% inside a partition and 2.0% in the top,
because the drops add.

The SRAMs draw 2.5 mW for each 128x64 macro and 1.5 mW for each 64x64
macro, 14 x 2.5 + 8 x 1.5 = 47 mW in all. They are spread over the strip's
length, and the M7/M8 straps over the SRAM row are placed at a finer pitch.
An IR run on the first top floorplan, with the bump sites as sources,
checks the row before routing.

Sizes
-----

The requirements estimated 24,000 cells for the partition and 15,000 for
the top plus its SRAMs. The tables give the measured counts of synthesis,
made by ``make channel-unit-counts`` and ``make celestite-unit-counts``,
which synthesize with the modules kept and logic optimised across their
borders, so that the cells of the flat netlist are counted unit by unit. The
layout adds the clock trees, the hold and repair buffers and the taps (run
table, cells column).

The partition synthesizes to 14,564 cells at ``WINDOW_DEPTH`` 24, the top of
its accepted range, and places at 17,437 (run ch-11), below the estimate.
The window is the largest unit, with 5,616 cells.

.. include:: sizes/channel_units.rst

The top synthesizes to 55,849 cells with the partitions as black boxes. The
design review (R12) put the listed units at about 5,600 flops; the top holds
22,551 registers. The reorder buffer over all 256 words, which review
finding R15 asked for, holds 13,603 of them: 256 order entries of 19 bits,
a tag table of 256 entries of 30 bits and their flags, each read through
256-way selections. Before that change (commit b6f3d02) the top had 37,294
cells, 8,864 of them in ``rob``. The request spine's 2,719 registers hold a
286-bit request for each channel. The size bar of sign-off (1.5 times the
limit's 30,000) is missed and listed in ``signoff/pending``. Three attempts
to reach it are recorded in run record size-01. The one that was kept reads
the released cell's error flag from the tag table, which took 1,082 cells
out of ``rob``. The tables themselves hold 12,544 bits in flip-flops, because
the plan's SRAMs have no port left for them. A sketch in the same record
(size-04, synthesized only) reaches the bar if each response brings back
its slot and order index from the partition, so that the tag table goes,
but it needs a deeper response buffer in the partition and a new response
interface, and was not carried into the design. Without the tag table the
returns that end link misses can also come faster than the head/tail
macros take them, and the forms of a bound on them that the record works
out come back over the bar. The architecture plan now
gives about 42,000 cells for the top with the full order buffer, while the
limit keeps its planned 30,000.

.. include:: sizes/celestite_units.rst

Before the change of the order buffer:

.. include:: sizes/celestite_units_before.rst
