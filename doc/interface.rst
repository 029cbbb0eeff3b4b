Celestite interface
===================

This document specifies what is seen at the ports and registers of
``celestite`` and of its channel partition ``channel``. It is written to be
verified from. All cycle counts are in ``clk_core`` cycles (1.111 ns) unless
another clock is named. Every register and port bit that is not listed reads
as zero and ignores writes.

Cells, queues and pointers
--------------------------

A cell is 256 bits. There are 512 queues, numbered 0 to 511. The buffer has
4096 slots, 32 in each of the 16 banks of each of the eight channels. A slot
pointer is 12 bits, ``{channel[2:0], bank[3:0], slot[4:0]}``.

Each queue always owns one allocated but unwritten slot, its tail. The buffer
can therefore hold at most 4096 - 512 = 3584 cells. A cell's slot, and so its
channel and bank, is chosen when the previous cell of its queue is enqueued
(or, for the first cell after initialization, during initialization).

Top-level ports
---------------

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``clk_core``
     - in
     - core clock, 900 MHz
   * - ``pclk``
     - in
     - APB clock, 200 MHz, asynchronous to ``clk_core``
   * - ``scan_clk``
     - in
     - tester clock, 100 MHz, used only with ``test_mode`` high
   * - ``rst_n``
     - in
     - core reset, active low, asynchronous assertion (see Resets)
   * - ``presetn``
     - in
     - APB reset, active low, asynchronous assertion
   * - ``test_mode``
     - in
     - 0 in functional operation; 1 selects ``scan_clk`` for ``clk_core`` and
       ``pclk`` and bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - scan shift enable, 0 in functional operation
   * - ``scan_in[35:0]``, ``scan_out[35:0]``
     - in, out
     - scan chains; chains 4c to 4c+3 belong to channel c, chains 32 to 35
       to the top

Traffic manager
~~~~~~~~~~~~~~~

All three traffic manager interfaces use valid/ready handshakes on
``clk_core``. A transfer happens in a cycle in which valid and ready are both
high at the rising edge. Valid must not depend on ready, and the payload must
be held while valid is high and ready is low. The traffic manager may lower
``tm_enq_valid`` or ``tm_deq_valid`` before the transfer. Ready may change
in any cycle.
Once the block raises ``tm_cell_valid`` it keeps it high until the transfer,
unless ``rst_n`` falls.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``tm_enq_valid``, ``tm_enq_ready``
     - in, out
     - enqueue handshake
   * - ``tm_enq_queue[8:0]``
     - in
     - queue to append to
   * - ``tm_enq_data[255:0]``
     - in
     - cell
   * - ``tm_deq_valid``, ``tm_deq_ready``
     - in, out
     - dequeue request handshake
   * - ``tm_deq_queue[8:0]``
     - in
     - queue to take the head cell from
   * - ``tm_cell_valid``, ``tm_cell_ready``
     - out, in
     - cell output handshake, one transfer for each accepted dequeue
   * - ``tm_cell_queue[8:0]``
     - out
     - queue of the dequeue that this output answers
   * - ``tm_cell_data[255:0]``
     - out
     - the cell; zero when ``tm_cell_empty`` is high
   * - ``tm_cell_empty``
     - out
     - the queue was empty when the dequeue took effect
   * - ``tm_cell_error``
     - out
     - the cell's burst had an uncorrectable error; the data is not valid

APB
~~~

AMBA APB3 slave on ``pclk``: ``apb_sel``, ``apb_enable``, ``apb_write``,
``apb_addr[11:0]`` (byte address, bits 1:0 ignored), ``apb_wdata[31:0]``,
``apb_rdata[31:0]``, ``apb_ready`` and ``apb_slverr``. Wait states are
inserted with ``apb_ready`` low. Byte strobes are not supported. A
transfer starts in the setup cycle, on ``apb_sel`` alone, and ``apb_enable``
is not read, because an APB3 master always follows the setup cycle with the
access cycle of the same transfer. The setup edge of a transfer is the
``pclk`` edge that ends its setup cycle, the first edge that samples its
``apb_sel`` high.

RLDRAM3 PHY, for each channel N (0 to 7)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``chN_ca_cmd[1:0]``
     - out
     - command: 0 NOP, 1 READ, 2 WRITE, 3 REFRESH
   * - ``chN_ca_bank[3:0]``
     - out
     - bank of a READ, WRITE or REFRESH
   * - ``chN_ca_addr[19:0]``
     - out
     - address of a READ or WRITE; zero with NOP and REFRESH
   * - ``chN_wrL_data[35:0]``, ``chN_wrL_en``
     - out
     - write lane L (0, 1): one beat per cycle
   * - ``chN_wckL``
     - out
     - write lane clock: inverted ``clk_core``, so it rises in the middle of
       each data beat
   * - ``chN_rdL_data[35:0]``, ``chN_rdL_valid``
     - in
     - read lane L: one beat per ``rqk`` cycle
   * - ``chN_rqkL``
     - in
     - read lane clock, forwarded by the PHY, nominally 900 MHz with
       drifting phase, asynchronous to ``clk_core`` and to the other lanes

The command/address outputs change after the rising edge of ``clk_core``
and are valid for the whole cycle. The PHY captures them on the next rising
edge.

Bursts
------

Each cell is stored as one burst of 288 bits at ``(bank, address)`` of its
channel, where the address is the channel's ``BASE`` register plus the
5-bit slot number, modulo 2^20.

.. list-table::
   :header-rows: 1

   * - burst bits
     - field
   * - 255:0
     - cell data
   * - 267:256
     - next pointer: the slot allocated for the next cell of the queue
   * - 276:268
     - queue number
   * - 277
     - written flag, 1 in every burst written
   * - 286:278
     - Hamming check bits c[8:0]
   * - 287
     - overall parity

The check bits form a SEC-DED code over the 278 data bits (burst bits
277:0). Number the codeword positions from 1. Positions 1, 2, 4, ..., 256
hold c[0] to c[8]; the data bits, in ascending order, fill positions 3, 5,
6, 7, 9, ... up to 287. c[i] is the XOR of every data bit whose position has
bit i set. The overall parity is the XOR of all 287 data and check bits, so
that the 288 burst bits have even parity.

On a read, the syndrome is the XOR of the stored check bits with those
recomputed from the data, and the parity is the XOR of all 288 bits:

.. list-table::
   :header-rows: 1

   * - syndrome
     - parity
     - outcome
   * - 0
     - 0
     - no error
   * - any
     - 1
     - single error at the position given by the syndrome (0 for the
       overall parity bit); it is corrected and counted as corrected,
       unless the position is above 287, which is uncorrectable
   * - not 0
     - 0
     - double error, uncorrectable

A burst read back with its written flag clear (after correction) is also
uncorrectable.

A burst moves over both lanes of its channel in four beats. In beat k (0 to
3), lane L carries burst bits ``[72k + 36L + 35 : 72k + 36L]``.

Write lanes
~~~~~~~~~~~

The four beats of a WRITE command leave on cycles ``t + T_WL`` to
``t + T_WL + 3``, where t is the cycle in which ``ca_cmd`` shows WRITE and
``T_WL`` is the channel's write latency register. ``wrL_en`` is high in
exactly those four cycles of each write. The PHY captures data and enable at
each rise of ``wckL``. At the pins, data and enable are stable from 400 ps
before to 400 ps after that rise, and stay within 40 ps of ``wckL``.

Read lanes
~~~~~~~~~~

The PHY returns the four beats of each READ command on both lanes, in
command order, with ``rdL_valid`` high for each beat. Data and valid change
150 to 600 ps after a rise of ``rqkL`` at the pins and are captured on the
next rise. The read latency, from the READ command to the first beat, is
between 8 and 16 ``clk_core`` cycles and is the same for both lanes of a
channel within one cycle. The four beats of one burst are consecutive on
each lane. Bursts follow each other with no gap when READ commands are four
cycles apart. A gap on a lane inside a burst, or between the bursts of two
READs four cycles apart, is taken as a lost beat. A lost beat that leaves
no such gap (beat 0 of a burst after an idle cycle, or a lane whose later
beats close up) is flagged only from that lane's next idle cycle; the
bursts before it are decoded by their code alone.

Command rules
~~~~~~~~~~~~~

Every channel obeys these rules on its command bus. The timing values are in
the channel's TIMING register.

* Two commands to one bank (READ, WRITE or REFRESH) are at least ``T_RC``
  cycles apart.
* Two READ commands are at least four cycles apart, and so are two WRITE
  commands.
* A READ and the next WRITE, or a WRITE and the next READ, are at least
  ``T_TA`` cycles apart.
* Each bank receives a REFRESH at least once in every
  ``16 * REF_INTERVAL + 64`` cycles while ``REF_INTERVAL`` is in its
  range. Refreshes visit the banks in order 0 to 15.
* A READ of a slot is never issued before the WRITE of that slot that it
  must return, and a WRITE of a slot is never issued while an earlier READ
  of the slot is still unissued.

A READ returns the burst of the last WRITE command to its bank and address
before it, also when the beats of that WRITE leave the write lanes after
the READ command, provided that ``T_WL`` is within the bound that the
TIMING register gives. Above that bound the first beat of a READ that
follows the WRITE of its slot by ``T_RC`` cycles is due no later than the
cycle in which that WRITE's last beat leaves.

Traffic behaviour
-----------------

Enqueue and dequeue
~~~~~~~~~~~~~~~~~~~

Each accepted enqueue appends its cell to the queue. Each accepted dequeue
removes the queue's oldest cell, or finds the queue empty, and produces
exactly one transfer on the cell output.

Operations on one queue take effect in the order in which the ports accepted
them. An enqueue and a dequeue of the same queue accepted in the same cycle
take effect dequeue first, so a dequeue of an empty queue accepted together
with its first enqueue returns empty. A dequeue accepted in the cycle after
an enqueue of the same queue sees that enqueue. Operations on different
queues are independent, and their relative order is free.

Cell outputs leave in the order in which their dequeues were accepted, over
all queues. An output for an empty queue has ``tm_cell_empty`` high,
``tm_cell_error`` low, zero data and the queue number, and waits for its
place like any other.

Flow control
~~~~~~~~~~~~

``tm_enq_ready`` and ``tm_deq_ready`` are low during reset and
initialization. Afterwards:

* ``tm_enq_ready`` falls while no free slot can be allocated, that is when
  3584 cells are held, counting cells whose dequeue has been accepted but
  whose burst has not yet been read and the cells lost by truncation since
  the last reset. It also falls for short stalls inside the enqueue
  pipeline (a channel without request credit whose holding register is
  already occupied, and head/tail table conflicts).
* An enqueue is accepted only with the slot for its successor already
  reserved, so ``tm_enq_ready`` counts that slot.
* ``tm_deq_ready`` falls while the order buffer (256 dequeues whose cells
  have not yet been released to the four-entry cell output, so up to 260
  outputs can be outstanding), the parked table (four dequeues of queues
  that wait on a link) or the
  resolve buffer (four dequeues whose read waits for a reorder slot or a
  window credit) is full, and for head/tail table conflicts. It may fall
  one dequeue before the parked table is full.
* ``tm_cell_valid`` may rise in any cycle; ``tm_cell_ready`` may be held low
  for any time. Backpressure on the cell output eventually stops dequeues.

With the ports never stalled by the traffic manager, the block sustains at
least 750 enqueues and 750 dequeues per 1000 cycles under uniform random
queues, for any fill from 512 to 3500 cells, at the default timing and the
window depth of 24.

With no other traffic, a dequeue of a queue whose head link is held in the
link cache and whose head cell's bank has been idle for ``T_RC`` cycles
produces its READ command on ``ca_cmd`` within eight cycles of its
acceptance.

Errors and truncation
~~~~~~~~~~~~~~~~~~~~~

A single-bit error in a burst is corrected, and the cell is delivered
normally. The CORRECTED counter counts it.

A cell whose burst is uncorrectable is delivered in its place with
``tm_cell_error`` high. Its data and its next pointer are not used. If the
link cache still held the cell's next pointer, the queue continues normally.
Otherwise the queue is truncated: every cell behind the failed one is lost,
the queue becomes empty, and its later dequeues return empty until new cells
are enqueued. A truncation increments TRUNC_COUNT and records the queue in
TRUNC_QUEUE. The slots of the lost cells are not returned to the pools until
the next reset. The UNCORRECTABLE counter counts every uncorrectable burst.

Enqueues of the queue that were accepted before the truncation took
effect but were still in the enqueue pipeline keep their cells, which
follow the truncation point.

A verification model that does not track the link cache can check these
cases as follows: after an error output of queue q, the next outputs of q
are either its following cells in order, or, if TRUNC_COUNT rose for q,
empty outputs until new enqueues.

Initialization
~~~~~~~~~~~~~~

After ``rst_n`` rises, the block clears its link cache, fills the free-slot
pools and gives every queue its first slot. STATUS.INIT_DONE then rises, and
the traffic manager ports become ready. This takes at most 1100 cycles from
the rising edge of ``rst_n`` at the port. No READ or WRITE command is issued
during initialization. REFRESH commands start with initialization.

Resets
------

``rst_n`` resets the ``clk_core`` domain, every ``rqk`` domain and the
channel registers. It is synchronized into each of those clocks and into
``pclk``. ``presetn`` resets the APB slave. It is synchronized into ``pclk``
and into ``clk_core``. Both assert asynchronously and release synchronously.
In ``test_mode`` both synchronizers are bypassed.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - what it clears
     - what keeps running
   * - ``rst_n``
     - 30 ns (6 ``pclk`` cycles, 27 ``clk_core`` cycles)
     - all queue state, pools, link cache, reorder buffer, channel
       windows, write buffers, lanes, counters and channel registers;
       initialization follows
     - nothing of the core; the APB bridge is held in reset
   * - ``presetn``
     - 30 ns
     - the APB slave and the bridge; a transfer in progress is abandoned
       and is not carried out in the core if its core half had not started
     - all traffic, counters and channel registers
   * - both together
     - 30 ns
     - as ``rst_n``
     -

The minimum covers two synchronizer stages and the reset pipeline to the
channel partitions in the slowest clock. The partitions leave reset at the
third rising edge of ``clk_core`` after ``rst_n`` rises, and each read lane
at the second ``rqk`` rise after that. The ``rqk`` clocks must run while
``rst_n`` is low and until the lanes leave reset, and may stop while no
READ is outstanding.

In ``test_mode`` the core runs on ``scan_clk`` and the lanes leave reset
with ``rst_n`` itself. A READ burst whose beats are still due when
``rst_n`` rises would then be taken by the lanes with no READ outstanding,
so in ``test_mode`` ``rst_n`` must be held low for 27 ``scan_clk`` cycles
(270 ns) while a READ may be in flight, because the longest read (16
cycles and four beats) then ends inside the reset. With no READ
outstanding, 30 ns is enough there too.

While ``rst_n`` is low or initialization is running:

* ``tm_enq_ready``, ``tm_deq_ready`` and ``tm_cell_valid`` are low;
* every ``ca_cmd`` is NOP except REFRESH during initialization, and every
  ``wrL_en`` is low, from the second rising edge of ``clk_core`` after
  ``rst_n`` falls. A write under way then loses its remaining beats;
* no READ is outstanding, so the PHY returns no beats. Beats that arrive
  while ``rst_n`` is low, and until the lanes leave reset, are discarded.
  From then on the lanes take beats again, so a beat during
  initialization would be taken as read data;
* every APB transfer completes with ``apb_slverr`` high and has no
  effect, in its first access cycle; in its second when its setup edge is
  the first ``pclk`` edge after ``rst_n`` falls or the third ``pclk`` edge
  after ``presetn`` rises; and in its third when its setup edge is the
  second ``pclk`` edge after ``presetn`` rises. A master that ``presetn``
  resets begins no setup cycle before ``presetn`` rises, so no setup edge
  is the first ``pclk`` edge after it rises.

While ``presetn`` is low, the APB slave accepts no transfer. A transfer that
starts in the first ``pclk`` cycle after a ``presetn`` reset ends is carried
out normally, and after ``rst_n`` one that starts four or more ``pclk``
cycles after the traffic manager ports become ready. Cells, dequeues and outputs
that were in flight when ``rst_n`` fell are lost, and the traffic manager
must restart its own state with the block.

Registers
---------

Every register is 32 bits at a word-aligned byte address. Global registers
live in the core. Channel registers live in each partition and are reached
over the internal register bus, which adds several ``pclk`` wait states.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - description
   * - 0x000
     - ID
     - RO
     - 0xCE570100
     - block identification
   * - 0x004
     - STATUS
     - RO
     - 0
     - bit 0 INIT_DONE; bit 1 TRUNCATED (set by any truncation, cleared by
       writing TRUNC_COUNT)
   * - 0x008
     - CORRECTED
     - RW
     - 0
     - corrected single-bit errors, saturating; any write clears it
   * - 0x00C
     - UNCORRECTABLE
     - RW
     - 0
     - uncorrectable bursts, saturating; any write clears it
   * - 0x010
     - TRUNC_COUNT
     - RW
     - 0
     - queue truncations, saturating; any write clears it and
       STATUS.TRUNCATED
   * - 0x014
     - TRUNC_QUEUE
     - RO
     - 0
     - bits 8:0, the queue of the latest truncation
   * - 0x018
     - LANE_ERRORS
     - RW
     - 0
     - bursts flagged with a lane error, saturating; any write clears
       it. A burst is flagged when its lanes disagree on the first beat
       or a lane has a gap where the read lane rules allow none, and so
       is every later burst until the next reset. A lost beat that leaves
       no such gap is flagged late, as Read lanes gives
   * - 0x100 + 0x20 * c + 0x0
     - TIMING (channel c)
     - RW
     - 0x0008020A
     - bits 4:0 T_RC (4 to 31), bits 11:8 T_TA (1 to 15), bits 20:16
       T_WL (4 to 20, and at most ``T_RC + L - 4``, where L is the
       channel's read latency)
   * - 0x100 + 0x20 * c + 0x4
     - BASE (channel c)
     - RW
     - 0
     - bits 19:0, RLDRAM address of slot 0 of every bank
   * - 0x100 + 0x20 * c + 0x8
     - REF_INTERVAL (channel c)
     - RW
     - 256
     - bits 15:0, cycles between REFRESH commands (``T_RC + 2`` to
       65535); 0 stops refresh

Counters count up to 0xFFFFFFFF and stay there. A value written outside a
field's range is stored as written and gives undefined command timing.
TIMING and BASE should be written only while no traffic is in flight, and
BASE only while its channel holds no cells. REF_INTERVAL may be written at
any time.

An access to any other address completes with ``apb_slverr`` high and has
no effect (reads return zero).

When an APB write to a counter meets an increment in the same ``clk_core``
cycle, the write wins. The order of an APB write to a channel register and
a command that uses the old value is free.

Channel partition ports
-----------------------

The partition ``channel`` is instantiated eight times as ``u_ch0`` to
``u_ch7``. Its PHY ports are the top's ``chN_*`` ports without the prefix.
``WINDOW_DEPTH`` is a localparam of the package ``celestite_pkg``.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``clk_core``, ``rqk0``, ``rqk1``
     - in
     - clocks; in ``shift`` mode all three carry the tester clock
   * - ``rst_n``
     - in
     - synchronous active-low reset of the ``clk_core`` domain, from the
       top's reset register; it also asserts the ``rqk`` reset
       synchronizers
   * - ``test_mode``, ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, in, in, out
     - test
   * - ``ca_cmd[1:0]``, ``ca_bank[3:0]``, ``ca_addr[19:0]``
     - out
     - command/address, from registers
   * - ``wrL_data[35:0]``, ``wrL_en``, ``wckL``
     - out
     - write lanes
   * - ``rdL_data[35:0]``, ``rdL_valid``
     - in
     - read lanes
   * - ``req_wr_valid``, ``req_wr_slot[8:0]``, ``req_wr_next[11:0]``,
       ``req_wr_queue[8:0]``, ``req_wr_data[255:0]``
     - in
     - write request: ``{bank, slot}``, next pointer, queue and cell
   * - ``req_rd_valid``, ``req_rd_slot[8:0]``, ``req_rd_tag[4:0]``
     - in
     - read request: ``{bank, slot}`` and reorder tag
   * - ``rsp_valid``, ``rsp_ready``
     - out, in
     - response handshake
   * - ``rsp_tag[4:0]``, ``rsp_data[255:0]``, ``rsp_next[11:0]``,
       ``rsp_queue[8:0]``, ``rsp_corrected``, ``rsp_uncorrectable``
     - out
     - response: reorder tag, cell, next pointer, queue and error flags
   * - ``credit_win``, ``credit_wbuf``
     - out
     - one-cycle pulses, each returning one window or write-buffer credit
   * - ``cfg_sel``, ``cfg_write``, ``cfg_addr[1:0]``, ``cfg_wdata[31:0]``
     - in
     - register bus: a one-cycle ``cfg_sel`` pulse starts an access to
       register ``cfg_addr`` (0 TIMING, 1 BASE, 2 REF_INTERVAL)
   * - ``cfg_rdata[31:0]``
     - out
     - the addressed register, from the second cycle after ``cfg_sel``
       until the next ``cfg_sel``
   * - ``stat_lane_error``
     - out
     - one-cycle pulse for each burst flagged with a lane error (a
       disagreement of the lanes on the first beat or a gap where the read
       lane rules allow none, and every later burst until the next reset)

Requests and credits
~~~~~~~~~~~~~~~~~~~~

The top holds ``WINDOW_DEPTH`` window credits and six write-buffer credits
for each channel after reset. A write request spends one of each and a read
request one window credit. The partition never refuses a request, so the top
sends none without credit. A write and a read in the same cycle are both
taken, the write first (it is the older of the two in the window). The
partition returns a window credit when a request leaves the window (its
command is issued) and a write-buffer credit when the last beat of a write
has left the buffer.

Responses
~~~~~~~~~

Responses leave in READ command order. ``rsp_valid`` stays high with the
response held until ``rsp_ready`` is high. The top keeps ``rsp_ready`` low
for at most two cycles in a row, and the partition produces at most one
response every four cycles on average, so read data is never lost.
