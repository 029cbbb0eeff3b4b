Top level
=========

The top ``celestite`` contains the queue engine, the request spine
(``req_spine``), one response merge per column (``rsp_merge``, four
instances), the reorder buffer (``rob``), the cell output (``tm_egress``), the
register block (``apb_regs``) and the eight channel partitions ``u_ch0`` to
``u_ch7``. This section covers every unit of the top except the queue engine,
which has its own section. Ports, registers and the behaviour seen at them are
those of the interface specification. All logic runs on the internal
``clk_core`` except the APB front end, which runs on the internal ``pclk``.

.. list-table:: Units and their place in the middle strip
   :header-rows: 1

   * - unit
     - instances
     - job
     - placed at (x, um)
   * - ``req_spine``
     - ``u_req_spine``
     - write and read request buses, credits, write holding registers
     - 260 to 315
   * - ``rsp_merge``
     - ``u_rsp_merge0`` to ``u_rsp_merge3``
     - column register for the column's two partitions
     - beside the reorder bank of the column
   * - ``rob``
     - ``u_rob``
     - order buffer of 256 places, read tags of each channel and their
       table, reorder banks W and E, pointer return, release
     - bank W 90 to 145, bank E 315 to 370, order buffer between
   * - ``tm_egress``
     - ``u_tm_egress``
     - cell output register and skid
     - 0 to 10
   * - ``apb_regs``
     - ``u_apb_regs``
     - APB slave, clock-domain bridge, global registers, register bus
     - 370 to 456

Channel c sits in column c mod 4, north for channels 0 to 3 and south for
channels 4 to 7. Reorder bank W serves columns 0 and 1 (channels 0, 1, 4 and
5) and bank E serves columns 2 and 3 (channels 2, 3, 6 and 7).

Request spine
-------------

The spine carries one write-request bus and one read-request bus from the
queue engine and the reorder buffer to the eight partitions. Each bus has
exactly one register stage, whose outputs drive the partitions' ``req_wr_*``
and ``req_rd_*`` ports directly, so both buses have the same latency to every
partition. The valid bits are decoded per channel in that stage, and the
payload register is shared by all eight partitions.

.. list-table:: Request buses at the partition ports
   :header-rows: 1

   * - bus
     - per channel
     - shared payload
     - source
   * - write
     - ``req_wr_valid``
     - ``req_wr_slot[8:0]``, ``req_wr_next[11:0]``, ``req_wr_queue[8:0]``,
       ``req_wr_data[255:0]``
     - ``wr_*`` of the queue engine, or a holding register
   * - read
     - ``req_rd_valid``
     - ``req_rd_slot[8:0]``, ``req_rd_tag[4:0]``
     - a non-empty resolve, with its read tag

The register stage sits in the middle of the strip, so a path from it to the
partition pins of column 0 or column 3 covers about 230 um and stays within
the 300 um that one cycle allows.

Credits
~~~~~~~

For each channel the spine counts window credits (``WINDOW_DEPTH`` after
reset) and write-buffer credits (6 after reset). A write spends one of each
and a read spends one window credit in the cycle in which it is loaded into
the bus register. The ``credit_win`` and ``credit_wbuf`` pulses of the
partitions are registered at the spine before they are added back, which
costs one cycle of credit latency and keeps the wire from the partition out
of the counter's path.

Three flags per channel are computed from the counters' next values and
registered, so each one holds in the following cycle whatever is taken in it.

.. list-table:: Channel flags of the spine
   :header-rows: 1

   * - flag
     - condition on the next state
     - use
   * - read allowed
     - at least one window credit and the holding register empty
     - part of ``read_ok`` and ``read_ok_reserved`` of the reorder buffer
   * - direct write
     - at least two window credits and one write-buffer credit
     - a new write may go straight onto the bus
   * - drain
     - at least one window credit and one write-buffer credit
     - a held write may go onto the bus

A direct write needs two window credits because a read to the same channel
can be loaded in the same cycle. A held write never meets a read to its
channel, because no read is sent while the holding register is full.

Holding registers
~~~~~~~~~~~~~~~~~

Each channel has one holding register for a write request (slot, next
pointer, queue and cell, 286 bits). ``wr_ok[c]`` is the inverted valid flag
of channel c's holding register. A write that the queue engine presents while
``wr_ok[c]`` is high is always taken. It goes onto the bus when the direct
write flag of its channel is set and no held write is draining in that cycle,
and otherwise into its channel's holding register, which is empty.

Held writes have the bus first. When several holding registers can drain in
one cycle, a round-robin pointer chooses one and then moves past it. A held
write therefore waits for credit only, and a new write to another channel is
delayed by at most one holding register stage. ``wr_ok[c]`` is low exactly
while channel c's holding register is full, which includes the cycle in which
it drains.

Ordering
~~~~~~~~

A read and a write to the same channel that are loaded in the same cycle
reach the partition together, and the partition takes the write first. A
read of channel c is never loaded while c's holding register is full, and a
write enters the holding register only in a cycle in which the register was
empty. A read therefore never overtakes a write that the spine took earlier.
A read that is loaded in the same cycle as a write enters the holding
register is never a read of that write's slot, because the queue engine
makes the new tail visible only in that cycle and resolves a dequeue two
cycles later at the earliest.

Response merge
--------------

Each column has one merge for its two partitions, north (channel m) and south
(channel m + 4). The merge holds one column register (word, cell, next pointer
and the two error flags, 276 bits), which the bank selection of the
reorder buffer writes into its bank. A partition holds its own response
until ``rsp_ready``, so the merge keeps no second copy. The column register is
free when it is empty or is being written into the bank in the same cycle, and
a free register is loaded with the response of one presenting partition.

The column register's word field (``column_word``, 6 bits) is
``{south, tag}``, where ``south`` is high for the response of channel m + 4,
so the word address of the bank write comes from a register and needs no
table lookup.

.. list-table:: Response handshake and arbitration
   :header-rows: 1

   * - signal or choice
     - rule
   * - ``rsp_ready``
     - high when ``rsp_valid`` is low, or when the column register is free
       and this partition's response is the one loaded
   * - refusal count
     - per partition, the number of cycles in a row (up to 3) in which it
       presented a response and was refused, registered
   * - load selection
     - when both partitions present, the one with the higher refusal count,
       and on a tie the one that was not loaded the last time both presented
   * - column wait
     - the higher refusal count of the two partitions; a count is non-zero
       only while its partition still presents
   * - bank selection
     - when both columns of a bank hold a response, the column with the
       higher column wait, and on a tie the column that was not taken last;
       registered in the reorder buffer

Only registers feed the selections, so ``rsp_ready`` depends on the two
partitions' ``rsp_valid`` and on registers. The comparison of the two refusal
counts is registered from their next values, so the load selection starts
from flip-flops. The bank selection steers
the cell and the word address into macros along the strip, so the reorder
buffer registers it, computed from the next column valid flags and column
waits that each merge presents (``column_valid_next``, ``column_wait_next``)
and from the next alternation flag. In every cycle both registers hold what
the rules of the table give for the current state. A partition presents its
responses at least four cycles apart, because each burst takes four lane
pops. For responses that far apart, ``rsp_ready`` is low for at most two
cycles in a row at any bank load, so a refused partition is always taken
before its next burst is ready. The unit testbench checks this for all 256
phases of four partitions at that peak, with the bank saturated, and with
random gaps. Responses three cycles apart, which the partition does not
produce, can see three cycles of ``rsp_ready`` low when four partitions share
a bank at more than half its rate. The merge asserts that ``rsp_ready`` is
never low for three cycles in a row.

The response's ``rsp_queue`` field is not used. The queue of a returned cell
is taken from its order entry, which stays correct when the burst is
uncorrectable. The column register drives ``column_data_n``, the complement
of the cell, from the flip-flops' inverted outputs (see Register polarity).

Reorder buffer
--------------

The reorder buffer holds up to 256 cells in flight, 32 for each channel, in
the 256 words of its two banks. Every dequeue takes a place in the order
buffer when it is accepted. A non-empty dequeue takes a read tag of its
channel when it is resolved, and the tag names the word that will hold its
cell. Cells leave in order of their places, and a tag is free again once its
cell has left.

Order buffer
~~~~~~~~~~~~

The order buffer is a circular buffer of 256 entries in registers, with a
tail pointer, a head pointer (``oldest_index``) and a count, so the order
index is 8 bits wide everywhere. ``order_push`` comes straight from the
dequeue port through the queue engine, so the push and its queue are
registered at the buffer and the entry is appended at the tail in the next
cycle. The pending push holds the index at the tail, so
``order_push_index`` is the tail, plus one while a push is pending.
``order_full`` is registered and is high while the next state holds 256
entries, the pending push included, and ``order_push`` only selects between
comparisons prepared from registers. Every write to an entry is decoded from
its index, and the queue field and the empty and word fields of each entry
sit behind clock gates of their own. The queue field is written in time even for a
resolve in the cycle after ``order_push``, because the resolve is recorded a
cycle later and the field is read only at the pointer return and at release.
The later append adds no cycle to any path seen at the ports, and none of
the registers described in this section adds one to the dequeue-to-READ path
or to the release pipeline.

.. list-table:: Order entry
   :header-rows: 1

   * - field
     - bits
     - set by
   * - queue
     - 9
     - push
   * - empty
     - 1
     - resolve
   * - word ``{channel, tag}``
     - 8
     - resolve; not read for an empty entry
   * - ready
     - 1
     - resolve of an empty dequeue, or the return; cleared by release

Read tags
~~~~~~~~~

Each channel has 32 read tags, one for each of its 32 words. A non-empty
resolve takes a tag of its channel, and the partition hands the tag back with
the response. A tag is busy from its resolve until its cell is released, so a
channel has at most 32 cells in flight and the two banks at most 256. For each
channel the buffer registers a candidate tag (a free tag chosen a cycle
ahead) and two flags: two or more tags free, and one or more free.

.. list-table:: Read permissions, registered
   :header-rows: 1

   * - output
     - condition
   * - ``read_ok[c]``
     - two or more tags of channel c free, and the spine's read-allowed flag
   * - ``read_ok_reserved[c]``
     - one or more tags of channel c free, and the spine's read-allowed flag

``read_ok_reserved`` applies only to the resolve of the dequeue at
``oldest_index``. Only one resolve is taken per cycle, so a younger dequeue
never takes the last free tag of a channel, and while the oldest dequeue
holds no tag of channel c, at least one tag of c is free. The oldest dequeue
therefore always finds a tag, and its cell needs nothing from younger
dequeues to arrive and leave. When it leaves, its own tag is freed, so the
next oldest finds a free tag of every channel in its turn. Without the
reservation, younger dequeues can hold all 32 tags of a channel while the
oldest waits for one of them, and no cell can leave.

A non-empty resolve for channel c takes the candidate tag of c, and the same
cycle's read request goes to the spine with ``req_rd_slot`` equal to the
pointer's low nine bits and ``req_rd_tag`` equal to the tag. The resolve is
registered, and one cycle later the order entry records the empty flag and the
word, and the tag table entry records the order index and the pointer, so
that the resolve nets from the queue engine drive only the read request and
the tag choice.

The next candidate of each channel is the lowest tag that is neither busy nor
taken in the current cycle. A tag freed in cycle t is therefore a candidate in
cycle t + 2 at the earliest, and the two free flags leave out the frees of
their own cycle for the same reason, so a flag never promises a tag that the
candidate does not yet show. Both possible next candidates, and both values of
each free flag, are prepared from registers, and the resolve only selects
between them. At most one tag is taken and one freed in a cycle.

Tag table
~~~~~~~~~

The tag table has one entry for each tag of each channel, 256 in all. An
entry holds the order index (8 bits) and the pointer without its channel bits
(9 bits), written from the registered resolve, and the next pointer and the
uncorrectable flag of the response (13 bits), written in the cycle in which
the response is written into the bank. Each of the two groups has its own
clock gate, and every write is decoded from the channel and tag, so the table
needs no search over the order entries. The response half stays as written
until the release frees the tag, so the release takes the cell's
uncorrectable flag from it and the order entry holds no error flag. A response flag for each tag marks
the responses whose pointer return is still to be sent. The resolve half of
an entry stays unchanged while its tag is busy.

Reorder banks
~~~~~~~~~~~~~

Each bank is four ``fakeregfile_128x64`` macros side by side behind the
``sram_128x64`` wrapper, forming 128 words of 256 bits. Macro k holds bits
64k + 63 to 64k of the cell. Bank W holds channels 0, 1, 4 and 5 and bank E
channels 2, 3, 6 and 7, so a channel's bank is its channel bit 1. The cell of
tag t of channel c is written into word ``{c[2], c[0], t}`` of its bank, every
word of both banks belongs to exactly one tag, and a cell stays in its word
until it is released. Only the cell is stored, as the complement that the
merges deliver.

Each bank writes at most one response per cycle, chosen by the bank selection
of the response merge section, and a bank write is never held back, so the
merges' bound on ``rsp_ready`` holds at any load. The word address is ``{column_word[5], column, column_word[4:0]}``
with ``column`` the chosen column's bit 0. A word is read only after its
pointer return has been sent, at least four cycles after its write, so the
wrappers are instantiated without forwarding (``FORWARD`` 0), and an
assertion checks that no word is read in the cycle it is written. The bank
write also gives one-cycle pulses for the CORRECTED and UNCORRECTABLE counters
in the next cycle, one per bank.

Pointer return
~~~~~~~~~~~~~~

The ``ret_*`` outputs are registers. Returns leave at one a cycle, while
both banks can write in one cycle, so returns wait in the tag table, whose
response flags never overflow. The return runs in three cycles.

.. list-table:: Return pipeline
   :header-rows: 1

   * - cycle
     - action
   * - p
     - the lowest tag with a response flag is picked, channel 0 first, from
       the flags as registered; the pick frees the flag, and the pick
       register holds the channel and the tag
   * - p + 1
     - the tag table entry at the pick gives the order index, the pointer,
       the next pointer and the error flag, which are registered
   * - p + 2
     - the order entry at the registered index gives the queue; the return
       register is loaded with ``ret_valid``, ``ret_index``, the pointer,
       the next pointer, the queue and the error flag, and the order entry
       becomes ready

The 256 response flags are picked in two levels from registers: a flag for
each group of 32 tags (one channel) selects the channel, and the lowest flag
of that channel gives the tag. The tag table entry cannot change between the
pick and the return, because its tag stays busy until the entry is released,
which follows the return. A response written into the bank in cycle t shows
``ret_valid`` in cycle t + 4 at the earliest, and its entry can be released in
cycle t + 4 at the earliest, so the return always leaves before the order
index can be used again.

In-order release
~~~~~~~~~~~~~~~~

The head entry is released when it is ready and the cell output has room.
The ready and empty flags and the word of the head entry are kept in registers,
loaded each cycle with the flags of the next head (the same entry, or the
following one on a release), including a resolve or a return recorded in
that cycle. The bank read enables, which run to both ends of the strip, then
start at these flip-flops and the release decision. The release pipeline is
the following.

.. list-table:: Release pipeline
   :header-rows: 1

   * - cycle
     - action
   * - t
     - head entry released, read of the head entry's word issued in its
       bank for a non-empty entry, its tag freed, head advanced, cell output
       credit spent
   * - t + 1
     - bank read data out; cell data, queue and flags loaded into the
       release register (data zero for an empty entry), placed between the
       banks
   * - t + 2
     - release register written into the cell output
   * - t + 3
     - cell visible at ``tm_cell_*`` if the output was free

The path from bank E to the west ports is about 350 um, too long for one
cycle after the macro's clock-to-output time, so the release register splits
it for both banks alike.

The cell output has four entries. The buffer holds a credit count for them,
spends one for each release and gets one back for each transfer at the
port, which the cell output signals with a registered pulse. A returned
credit can be spent in the cycle it arrives, so a credit is held for four
cycles at the least and four entries allow one release per cycle.

Cell output
-----------

``tm_egress`` holds the output register that drives ``tm_cell_*`` and a skid
of three entries behind it. A cell that arrives while the output register is
free and the skid is empty goes straight to the output register. The output
register is refilled from the skid, or from the arriving cell, in the cycle in
which it transfers, so a cell can leave in every cycle while
``tm_cell_ready`` is high. Because the reorder buffer releases only against a
credit, the skid never overflows, and ``tm_cell_ready`` may be low for any
number of cycles without loss or duplication. ``tm_cell_valid`` is low while
``rst_n`` is low (see Clocks, resets and test).

``tm_cell_ready`` arrives late from the west edge, so it only selects between
outcomes prepared from registers and the arriving cell. The data choice of the
output register depends on the skid count alone, and ``tm_cell_ready``
reaches only the register's clock gate, the valid flag, the skid pointers and
count, and the credit pulse.

Registers and the APB bridge
----------------------------

APB front end
~~~~~~~~~~~~~

The APB3 slave runs on ``pclk``. ``apb_ready``, ``apb_slverr`` and
``apb_rdata`` are registers, and ``apb_ready`` is also gated with the
``pclk`` synchronizer output of ``presetn``, so it is low from the moment
``presetn`` falls. The other two are not gated, because a master reads them
only with ``apb_ready``, and a gate on ``apb_slverr`` could close before the
one on ``apb_ready`` and show an error response as OKAY. A transfer starts in
the first cycle in which ``apb_sel`` is high while the slave is idle, which is
the setup cycle unless the setup cycle fell in the front end's reset. The
address is decoded in that cycle.

.. list-table:: Outcome of a transfer
   :header-rows: 1

   * - case
     - ``apb_ready``
     - ``apb_slverr``
     - effect
   * - ``presetn`` asserted
     - low
     - low from the second ``pclk`` edge of the reset
     - no transfer is accepted
   * - core reset, bridge reset or initialization running
     - first access cycle
     - high
     - none, read data zero
   * - unmapped address
     - first access cycle
     - high
     - none, read data zero
   * - global register
     - after the bridge handshake (four wait states in the unit testbench)
     - low
     - read or write in the core
   * - channel register
     - after the bridge handshake and register bus (six wait states in the
       unit testbench)
     - low
     - read or write in the partition

Writes to ID, STATUS and TRUNC_QUEUE are ignored and complete without
``apb_slverr``. The bridge sees ``rst_n`` from the first ``pclk`` edge after
it falls, so a transfer whose setup edge is that edge is started normally,
and one that is waiting for the bridge completes normally there if its
acknowledge has arrived. Otherwise both are answered with ``apb_slverr``
high at the second edge, and later transfers as the table gives. The wait
states depend on the phase of ``pclk`` against ``clk_core``. After
initialization the slave answers normally within four ``pclk`` cycles of the
traffic manager ports becoming ready, the time that INIT_DONE takes through
the counter pipeline and its synchronizer.

Bridge
~~~~~~

One transfer crosses at a time over a four-phase handshake. The front end
latches address, write flag and write data, then raises ``req``. The core
half sees ``req`` through a ``sync_bit``, reads the latched fields (stable
since before ``req`` rose), performs the access, loads its read data register
and raises ``ack``. The front end sees ``ack`` through a ``sync_bit``,
completes the APB transfer with the read data and lowers ``req``. The core
half lowers ``ack`` when ``req`` has fallen, and the front end raises ``req``
for the next transfer only after ``ack`` has fallen.

``core_ready`` (STATUS.INIT_DONE, a core register) crosses into ``pclk``
through a third ``sync_bit``, which is reset by ``rst_n`` alone, so that a
transfer in the first cycle after a ``presetn`` reset goes through.

.. list-table:: Bridge resets
   :header-rows: 1

   * - half
     - reset
   * - APB front end
     - ``presetn``, synchronized into ``pclk`` and registered
       (``preset_reg_n``)
   * - ``pclk`` half of the bridge (``req`` and the ``ack`` synchronizer)
     - ``bridge_pclk_rst_n``, the AND of ``preset_reg_n`` and
       ``core_pclk_reg_n``
   * - ``core_ready`` synchronizer
     - ``rst_n``, synchronized into ``pclk`` and registered
       (``core_pclk_reg_n``)
   * - ``clk_core`` half of the bridge (access state, ``ack``, ``req``
       synchronizer)
     - ``bridge_core_rst_n``, the AND of the core reset and ``presetn``
       synchronized into ``clk_core`` and registered (``preset_core_reg_n``)
   * - global registers and counters, register bus
     - the core reset only

Both resets assert asynchronously at their synchronizers. Each synchronizer
output passes one register before it reaches the bridge, as it does before
the rest of the core, so every register of a half and every clock gate
enable that the half drives sees an assertion at the same edge.
``bridge_pclk_rst_n`` and ``bridge_core_rst_n`` change only at a rising edge
of their own clock. Either reset clears both halves within two cycles of
each clock, ``req`` is low in the ``pclk`` half from then to the end of the
reset, and both halves stay in reset for at least 25 ns after that, so
neither half sees a stale level of the other when it leaves reset.

The outcome of a transfer that a reset meets follows from those edges:

* The ``clk_core`` half can start an access at the first ``clk_core`` edge
  after ``presetn`` falls and at no later edge. A started access is carried
  out in full, because the channel select and the first register-bus stage's
  clock gate take the same start, and its register-bus pulses reach the
  partition, because the bus is reset by the core reset only. A transfer cut
  by ``presetn`` is therefore carried out in the core if and only if its core
  half had started.
* In the front end, completion and abandonment are decided at each edge from
  registers alone, and ``apb_ready``, ``apb_slverr`` and ``apb_rdata`` load
  the same decision, so a read that completes without error returns the value
  that the core half read. A transfer is completed once, with ``apb_slverr``
  if a reset met it, and the bridge never repeats it. A master that holds a
  transfer through ``presetn`` has it started again as a new transfer after
  the reset.

Register bus
~~~~~~~~~~~~

Channel registers are reached over the shared register bus. The bus leaves
``apb_regs`` through two register stages, so that a path covers at most
about 180 um between the east end and the middle of the strip and between the
middle and the partition pins.

.. list-table:: Register bus access, in ``clk_core`` cycles after the access starts (cycle 0)
   :header-rows: 1

   * - cycle
     - action
   * - 0
     - first stage loaded with ``cfg_sel[c]``, ``cfg_write``,
       ``cfg_addr = apb_addr[3:2]``, ``cfg_wdata``
   * - 2
     - ``cfg_sel[c]`` high at partition c for one cycle
   * - 4
     - ``cfg_rdata`` of partition c valid, until the next ``cfg_sel``
   * - 5 to 8
     - read data passes the OR chain from column 0 to column 3, one
       register per column; each register adds its column's selected
       partition, or zero
   * - 9
     - the bridge loads its read data register and raises ``ack`` at the
       end of the cycle, one cycle after the chain has settled

Channel c's registers are at ``0x100 + 0x20 * c`` with ``cfg_addr`` given
by address bits 3 and 2. Offsets 0xC to 0x1C of each channel block are
unmapped. The bridge waits the fixed number of cycles for reads and writes
alike and looks at no read data before then.

Global registers and counters
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The counter inputs are registered twice on their way to the east end of the
strip, the second stage holding the sum of each counter's pulses, so an
increment reaches its counter two cycles after its pulse. Each counter adds
all increments of a cycle and saturates at 0xFFFFFFFF. Its upper 28 bits are
incremented from the register alone, and the carry of the low four bits
selects the result.

.. list-table:: Counter increments per cycle
   :header-rows: 1

   * - counter
     - source
     - increment
   * - CORRECTED
     - responses written with ``rsp_corrected``, one per bank
     - 0 to 2
   * - UNCORRECTABLE
     - responses written with ``rsp_uncorrectable``, one per bank
     - 0 to 2
   * - TRUNC_COUNT
     - ``trunc_valid`` of the queue engine
     - 0 or 1
   * - LANE_ERRORS
     - ``stat_lane_error`` of the eight partitions
     - 0 to 8

A write to a counter clears it, and a write to TRUNC_COUNT also clears
STATUS.TRUNCATED. A write takes effect in the cycle in which the core half
starts the access, and it wins over an increment that reaches the counter in
that cycle. TRUNC_QUEUE takes the queue of every truncation.

Clocks, resets and test
-----------------------

``clk_core`` and ``pclk`` each pass a ``clock_mux`` that selects
``scan_clk`` while ``test_mode`` is high. The ``rqk`` ports go straight to
their partitions, and the ``wck`` ports come straight from them.

.. list-table:: Reset synchronizers of the top
   :header-rows: 1

   * - input
     - clock
     - drives
   * - ``rst_n``
     - ``clk_core``
     - the gates of ``tm_enq_ready``, ``tm_deq_ready`` and
       ``tm_cell_valid``, and the core reset register, whose output resets
       the queue engine, the units of this section and each partition's
       ``rst_n``
   * - ``rst_n``
     - ``pclk``
     - the bridge's register of the core reset
   * - ``presetn``
     - ``pclk``
     - the bridge's register of the APB reset, and the gate of ``apb_ready``
   * - ``presetn``
     - ``clk_core``
     - the bridge's register of the APB reset in ``clk_core``

Each is a ``reset_sync`` (asynchronous assertion, release after two clock
edges, bypassed under ``test_mode``). Every other register has a synchronous
reset or none. A synchronizer output reaches synchronous logic only through
a register, so that the registers behind it see an assertion at the same
edge, and reaches a port only through an AND gate. A ``rst_n`` pulse reaches
the partitions after the synchronizer and the core reset register, within
three ``clk_core`` cycles of its falling edge.

``tm_enq_ready``, ``tm_deq_ready`` and ``tm_cell_valid`` are gated with the
output of the ``clk_core`` synchronizer of ``rst_n``. That output falls as
soon as ``rst_n`` does, so the traffic manager ports take no transfer while
the synchronous reset is still on its way through the core reset register.
Transfers that the units take internally in those cycles are cleared by the
reset. On release the synchronizer output rises one edge ahead of the core
reset register, while the three sources are still low from the reset. The
gate is a path from the ``rst_n`` port through the synchronizer's
asynchronous clear to the three outputs, and ``apb_ready`` has the same path
from ``presetn``. The constraints bound each at one period of the port's
clock, with the port's output budget inside, so the traffic manager or the
APB master sees the port low at every edge that comes a period or more after
the reset falls.

Scan chains 4c to 4c + 3 of the top ports connect to ``scan_in`` and
``scan_out`` of partition c. Chains 32 to 35 belong to the top's own
registers, which are stitched after placement, so the RTL ties
``scan_out[35:32]`` to zero and leaves ``scan_in[35:32]`` open. The stitch
also puts a retiming register (``scan_retime*``) between each partition
chain and its top ports, at both ends, clocked by the top's tree, so that
no scan path crosses the strip and a partition in one cycle.

Clock gates
~~~~~~~~~~~

Synthesis takes no enable into a clock gate behind ``clock_mux``, so every
register group of 8 bits or more that shares one load enable is clocked
through a ``clock_gate`` instantiated in the RTL. The wrapper is the kit's
integrated clock gate with its test enable on ``scan_en``, which
``celestite`` connects to the port. A gated register carries no enable in its
own process. Where a gated register has a reset, the gate's enable includes
the reset, so the reset reaches it while the gate would otherwise be closed.

.. list-table:: Clock gates of the units in this section
   :header-rows: 1

   * - unit
     - gated groups
     - gates
   * - ``req_spine``
     - holding register of each channel (286 bits), write bus payload
       (286), read bus payload (14)
     - 10
   * - ``rsp_merge``, each of four
     - column register (276)
     - 1
   * - ``rob``
     - queue field (9) and word field (8) of each order entry, pending
       push (9), resolve half (17) and response half (13) of each tag table
       entry, registered resolve (25), pick register (8), lookup register
       (38), return register (42), release stage (12), release register
       (267)
     - 1,031
   * - ``tm_egress``
     - output register (267), each skid entry (267)
     - 4
   * - ``apb_regs``
     - access latch (43, ``pclk``), APB read data (32, ``pclk``, with
       reset), core read data (32), each counter (32, with reset),
       TRUNC_QUEUE (9, with reset), column flags (8, with reset), each
       register bus stage (35)
     - 11

Register polarity
~~~~~~~~~~~~~~~~~

The kit's flip-flops have only an inverted output (the one with a true output
has no scan twin and is not used), and synthesis keeps every register at its
value in the RTL, so a register whose output is needed true costs an inverter
a bit. The wide registers below are arranged so that their inverted outputs
give what the next stage needs.

.. list-table:: Wide registers read from their inverted outputs
   :header-rows: 1

   * - register
     - holds
     - inverted output
   * - spine write bus payload (286 bits)
     - the complement of the request
     - the partitions' ``req_wr_*``
   * - merge column register, cell field (256)
     - the cell
     - ``column_data_n``, which the reorder banks store as it comes
   * - release register, cell field (256)
     - the complement, as read from the bank
     - the cell, into ``tm_egress``
   * - cell output register (267)
     - the complement of queue, flags and cell
     - the ``tm_cell_*`` ports

Sizes
-----

The counts come from a synthesis of each unit alone at the SS corner with
RVT, LVT and SLVT cells, with the project's synthesis script, which keeps
every register of the RTL. Alone, a unit's clock is a port, so synthesis
also infers gates where the RTL has none. Cells include the registers, the
clock gates and, for ``rob``, the eight macros.

.. list-table:: Registers and cells of the units in this section
   :header-rows: 1

   * - unit
     - registers
     - cells
     - main groups
   * - ``req_spine``
     - 2,719
     - 4,990
     - holding registers 8 x 286, bus registers 300, credits 80
   * - ``rsp_merge``, each of four
     - 289
     - 639
     - column register 281
   * - ``rob``
     - 3,302
     - 9,208
     - order entries 64 x 13, tag table 64 x 30, tag flags 128, release
       register 267, eight macros
   * - ``tm_egress``
     - 1,077
     - 1,932
     - four entries of 267 bits
   * - ``apb_regs``
     - 532
     - 1,783
     - counters 128, read chain 128, register bus 86

In a synthesis of the whole top with the partitions as black boxes, these
units hold 8,795 registers and 227 of the top's 333 clock gates.
