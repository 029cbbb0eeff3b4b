Channel partition
~~~~~~~~~~~~~~~~~

The channel partition ``channel`` drives one RLDRAM3 channel. It takes write
and read requests from the request spine, holds them in a request window
until their bank is free, sends each write burst over the two write lanes
and collects each read burst from the two read lanes. A read returns to the
top as a response with its reorder tag. All logic runs on ``clk_core``
except the write side of the two read lane FIFOs, which runs on the lane's
``rqk``. Ports, command rules and registers are those of the Celestite
interface (sections Bursts, Command rules, Registers and Channel partition
ports).

.. list-table:: Units of the partition
   :header-rows: 1

   * - module
     - instances
     - job
   * - ``req_in``
     - ``u_req_in``
     - input registers of both request ports, credit output registers
   * - ``window``
     - ``u_window``
     - request entries, age matrix, bank and bus timers, scheduler,
       command registers
   * - ``refresh``
     - ``u_refresh``
     - refresh interval counter and the bank that is due
   * - ``wbuf``
     - ``u_wbuf``
     - six write data entries and their free list
   * - ``write_sequencer``
     - ``u_write_sequencer``
     - ``T_WL`` delay line, beat selection, release of buffer entries
   * - ``ecc_enc``
     - ``u_ecc_enc``
     - check bits of the outgoing burst
   * - ``wr_lane``
     - ``u_wr_lane0``, ``u_wr_lane1``
     - output registers of a write lane and its forwarded clock
   * - ``rd_lane``
     - ``u_rd_lane0``, ``u_rd_lane1``
     - FIFO entries, write pointer and its synchronizers
   * - ``rsp_out``
     - ``u_rsp_out``
     - read pointer of both lanes, beat register, burst assembly, tag
       FIFO, response register
   * - ``ecc_dec``
     - ``u_ecc_dec`` (in ``rsp_out``)
     - syndrome accumulation and correction
   * - ``cfg_regs``
     - ``u_cfg_regs``
     - TIMING, BASE and REF_INTERVAL on the register bus

The SEC-DED code tables (the codeword position of each data bit and the
masks of the check bits) are built at elaboration by the functions of the
package ``ecc_code_pkg``, and the lane pointer code is in
``lane_code_pkg``.

Requests and credits
^^^^^^^^^^^^^^^^^^^^

``req_in`` registers both request ports every cycle. A request that is on
the ports in cycle n is in the input registers in cycle n+1 and in the
window in cycle n+2. The write payload register (slot, next pointer, queue
and cell, 286 bits) sits behind a clock gate that opens only in cycles with
``req_wr_valid`` high.

In cycle n+1 a write takes the lowest free write buffer entry, and each
request takes a free window entry, the write the lowest and the read the
next. Both are written at the end of that cycle. A write and a read that
arrive together enter the window with the write as the older of the two.
The partition never refuses a request, so an assertion reports a request
that finds no free entry.

Both credit outputs are registers in ``req_in``. ``credit_win`` is high in
the cycle in which the request's command is on ``ca_cmd``, and the entry is
free from that cycle on. ``credit_wbuf`` is high in the cycle after the
last beat of a write has been taken from its buffer entry, which is the
cycle of the write's last ``wrL_en``, and the entry is free from that
cycle on.

Window
^^^^^^

The window holds ``WINDOW_DEPTH`` entries (24, from ``celestite_pkg``). Any
depth from 8 to 24 is accepted, and the entry index is
``$clog2(WINDOW_DEPTH)`` bits wide.

.. list-table:: Window entry
   :header-rows: 1

   * - field
     - bits
     - content
   * - valid
     - 1
     - the entry holds a request
   * - write
     - 1
     - 1 for a write, 0 for a read
   * - bank
     - 4
     - ``slot[8:5]`` of the request
   * - slot
     - 5
     - ``slot[4:0]`` of the request
   * - tag
     - 5
     - reorder tag of a read, or the write buffer entry of a write in bits
       2:0
   * - eligible
     - 1
     - registered eligibility for the next cycle

Age is kept in a triangular matrix with one register for each pair of
entries, ``WINDOW_DEPTH * (WINDOW_DEPTH - 1) / 2`` bits in all. For entries
i < j the bit says that j is older than i. When an entry is written, its
bits are set so that every other entry is older, except the write of the
same cycle, which is older than the read. Bits of empty entries are never
read without a valid qualifier and need no reset.

Scheduler
^^^^^^^^^

An entry may issue when it is the oldest valid entry of its bank, its bank
has no pending refresh, the bank's ``T_RC`` has passed and the bus timers
allow its direction. Among such entries the oldest issues. A request thus
never passes an older one to the same bank, which also keeps a read of a
slot behind the write of that slot and a write behind an earlier read.

The decision takes two cycles, so that only the age matrix and a one-hot
select remain in the cycle of the decision.

#. In cycle x-1 the eligibility of every entry for cycle x is computed and
   registered. It combines the per-bank order (a 4-bit bank comparison for
   each pair of entries, masked by the age matrix), the bank timers as they
   will be in cycle x, and the pending refresh. It cannot see the command
   chosen in cycle x-1.
#. In cycle x each registered eligibility is masked with the command
   register, which holds the command chosen in cycle x-1. An entry of that
   command's bank is held back, and so is the direction that the bus rules
   forbid right after that command. The age matrix then selects the oldest
   remaining entry as a one-hot vector, which muxes bank, slot and tag into
   the command registers at the end of cycle x.

A request that is written into the window at the end of cycle n+1 gets its
eligibility in the same cycle from the input registers. It is eligible when
no valid entry and no write arriving with it has its bank, and its bank is
free. With its bank idle, a request that is on the ports in cycle n is thus
chosen in cycle n+2 and its command is on ``ca_cmd`` in cycle n+3.

The chosen entry is cleared at the end of cycle x, and ``credit_win`` is
high in cycle x+1. An entry that was eligible when its bank was taken by an
older entry in cycle x-1 is held back by the mask in cycle x and by its
registered eligibility from cycle x+1 on.

.. list-table:: Timers of the scheduler, loaded from the command register
   :header-rows: 1

   * - timer
     - bits
     - loaded when the command register holds
     - value loaded
     - command allowed when
   * - bank timer, one a bank
     - 5
     - any command to the bank
     - ``T_RC - 2``
     - the timer is 0 and the command register holds no command to the
       bank
   * - read timer
     - 4
     - READ (2) or WRITE (the larger of ``T_TA - 2`` and its decremented
       value)
     - see the left
     - the timer is 0 and the command register holds neither a READ nor,
       with ``T_TA`` above 1, a WRITE
   * - write timer
     - 4
     - WRITE (2) or READ (the larger of ``T_TA - 2`` and its decremented
       value)
     - see the left
     - the timer is 0 and the command register holds neither a WRITE nor,
       with ``T_TA`` above 1, a READ

A timer counts down to 0 by one in each other cycle. The timers are loaded
one cycle after the command is chosen, from the command register, so their
values are two below the spacing. With ``T_RC`` = 10 the next command to a
bank can be on ``ca_cmd`` exactly ten cycles after the previous one. A
value of ``T_RC`` below 2 wraps and blocks the bank for about 30 cycles,
which the interface leaves undefined.

The command registers hold ``ca_cmd``, ``ca_bank``, ``ca_addr`` and the tag
field of the chosen entry. The address is ``BASE + slot`` modulo 2^20. The
five low bits come from a 5-bit adder after the select, and the upper bits
are ``BASE[19:5]`` or its increment, which is precomputed from the
register. With no command, ``ca_cmd`` is NOP and bank and address are 0.

Refresh
^^^^^^^

``refresh`` counts ``clk_core`` cycles from 0 to ``REF_INTERVAL - 1`` and
then makes one refresh due. A 5-bit count holds the refreshes that are due
and not yet issued, and a 4-bit bank counter names the bank of the next
one, starting at bank 0 after reset. While the count is not zero a refresh
is pending. It is issued before any window entry in the first cycle in
which its bank timer allows, and no entry of its bank is eligible from the
cycle after it became pending until it is issued. With no refresh ahead of
it, a due refresh is on ``ca_cmd`` between 2 and ``T_RC + 1`` cycles after
it became due. For ``REF_INTERVAL`` of at least ``T_RC + 2`` a refresh
therefore always issues before the next one is due, and as the interval
counter runs on meanwhile, two refreshes of one bank are at most
``16 * REF_INTERVAL + T_RC - 1`` cycles apart. Below that the count can
grow past 1, and it saturates at 31.
Writing ``REF_INTERVAL`` to 0 clears the counter and the count at the
edge that ends the first cycle in which the register holds 0. The window
registers a refresh's readiness a cycle before it issues it, so a refresh
that was pending can still be on ``ca_cmd`` up to the third cycle in which
the register holds 0, and none follows while it stays 0. At the block's
ports this is the free order of a register write and a command that uses
the old value. A refresh is never issued in two cycles in
a row, because the second would still see the first as pending.

Write path
^^^^^^^^^^

Each write buffer entry holds burst bits 276:0 (cell, next pointer and
queue). The written flag, bit 277, is 1 in every burst written and is
supplied as a constant when the burst leaves, so it is not stored. Each
entry has its own clock gate, enabled in the cycle in which the entry is
written.

Let t be the cycle in which ``ca_cmd`` shows WRITE. The write's buffer
entry moves down an 18-stage delay line, in which stage k holds it in cycle
t+k. Stage ``T_WL - 2`` starts the beat sequencer, and each beat is muxed
from the entry one cycle before the lane's output registers show it.
``T_WL`` is limited to 4 to 20 at the tap, so another value in TIMING
cannot stop a write.

.. list-table:: Write timing, for a WRITE on ``ca_cmd`` in cycle t
   :header-rows: 1

   * - cycle
     - action
   * - t+1 to t+18
     - delay line stage k holds the buffer entry in cycle t+k
   * - t+T_WL-2
     - tap at stage ``T_WL - 2`` loads the sequencer (entry select, beat 0)
   * - t+T_WL-1
     - beat 0 muxed from the entry, encoder group sums registered at the
       end of the cycle
   * - t+T_WL to t+T_WL+3
     - beats 0 to 3 in the lane output registers, ``wrL_en`` high
   * - t+T_WL+2
     - beat 3 muxed, with the check bits from the encoder
   * - t+T_WL+3
     - entry free, ``credit_wbuf`` high

WRITE commands are at least four cycles apart, so the sequencer never
carries two writes and a new write can start in the cycle after the last
beat of the previous one. In beat k, lane L takes burst bits
``[72k + 36L + 35 : 72k + 36L]``.

``ecc_enc`` computes the nine Hamming check bits and the overall parity of
the code in the Celestite interface, section Bursts. The overall parity is
formed from the data bits alone, as the XOR of those whose codeword
position has an even number of ones, which equals the XOR of all data and
check bits. The 278 data bits are split into four groups of 84 (the last
has 26), and the partial sum of each check bit over each group is
registered at the end of cycle t+T_WL-1. Six of the forty group sums have
no data bit and are constant 0, so 34 registers remain. No two sums of one
group have the same mask at this group size, so none of them is a copy of
another. Their XOR is taken in front of the beat multiplexer. The first
stage has the 6:1 entry multiplexer and seven XOR levels, and the second
two XOR levels and the beat multiplexer. The selected entry does not change
during the four beats, so the group sums stay valid until beat 3.

``wr_lane`` holds the lane's 36 data registers and its ``wrL_en`` register,
and ``wckL`` is ``clock_invert`` of the same ``clk_core`` net, so that the
forwarded clock leaves from the leaf of the output registers and rises in
the middle of each beat. The data registers are not reset.

Read lanes
^^^^^^^^^^

Each read lane has an asynchronous FIFO of six entries of 38 bits,
``{gap, first, data[35:0]}``. In the ``rqk`` domain every beat with
``rdL_valid`` high is written straight from the port into the entry that
a one-hot write select names, with no register in front. ``first`` is set
when the lane's 2-bit beat counter is 0. The counter steps with each beat
and restarts at 0 after every cycle without ``rdL_valid``. A burst that
follows a gap therefore always starts with ``first``, and a lane that
gains or loses a beat marks its next burst start after a gap in another
entry than the other lane. ``gap`` is set when the lane had no beat in the
previous ``rqk`` cycle, which a register of ``rdL_valid`` keeps. A beat
with ``gap`` set also has ``first`` set. The beat counter,
the previous valid register, the write select and the write pointer are
reset by the lane's own ``reset_sync`` of ``rst_n``, so the first beat
after reset has ``gap`` set.

The write and read pointers count through a cycle of twelve 4-bit Gray
codes, the codes of the counts 2 to 13. The step from 13 back to 2 changes
one bit, so every step does, and twelve states are twice the depth, which
tells a full FIFO from an empty one. The FIFO is empty when the
synchronized write pointer equals the read pointer.

.. list-table:: Pointer sequence
   :header-rows: 1

   * - step
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
   * - code
     - 0011
     - 0010
     - 0110
     - 0111
     - 0101
     - 0100
     - 1100
     - 1101
     - 1111
     - 1110
     - 1010
     - 1011

The write pointer crosses into ``clk_core`` bit by bit through ``sync_bit``.
Bits 0 and 1 of the reset code are 1 while ``sync_bit`` resets to 0, so
these two bits cross inverted and are inverted again behind the
synchronizer. The synchronized pointer thus equals the reset code from the
first cycle after reset, and an empty FIFO is never taken for a full one.

Both lanes are always popped together, so ``rsp_out`` holds one read
pointer and one one-hot read select for both. Each lane compares the read
pointer with its own synchronized write pointer and muxes its head entry
with the read select.

The FIFO never holds back the PHY. An entry is read at most four
``clk_core`` cycles after it was written (two synchronizer stages, up to
one cycle of phase and the read), and the other lane of the channel may be
one cycle later, so at most five entries are in use. An assertion in the
``rqk`` domain reports a write into a full FIFO.

The ``rqk`` path from the top port is the top's port buffer, the
partition's port buffer, one root buffer and one leaf level, about 30 to
40 ps each at SS, which is about 140 ps against the 150 ps insertion cap.
An integrated clock gate would add a cell of about 40 ps to that path and
split the lane into branches whose insertion must then match within the
20 ps spread. The FIFO entries therefore load through a multiplexer on
their data inputs, and no clock gate sits between the ``rqk`` port and any
lane register.

Responses
^^^^^^^^^

``rsp_out`` pops both lanes together in every cycle in which neither is
empty. The two entries are loaded into the beat register (72 data bits, the
beat number and a lane error bit), which is the only register that the
crossing paths reach. A 5-bit pop counter numbers the beats of a burst in
its two low bits, and its three upper bits name the tag FIFO entry of the
burst being popped.

From the beat register, beat k goes into slice k of the assembly
register, and ``ecc_dec`` adds its share to the syndrome. Each slice has a
clock gate that opens only for its beat. The assembly register keeps the
278 data bits only, because the check bits are needed for the syndrome
alone. The syndrome register holds nine
Hamming bits and the parity of all bits seen so far. For beat k each bit is
the XOR of the 72 beat bits under a mask that is selected by k, so the
check bits, which arrive in beat 3, need no separate stage. The register is
loaded with the share of beat 0 and accumulates the shares of beats 1 to 3.

In the cycle after beat 3 reaches the assembly register, ``ecc_dec``
decodes the syndrome and parity as the interface specifies. Each of the
278 data bits is inverted when the parity is odd and the syndrome equals
its codeword position. The response register is loaded at the end of that
cycle. The next burst's beat 0 reaches slice 0 at that edge at the
earliest, so the assembly register holds the whole burst while it is
decoded.

A beat has a lane error when the two ``first`` flags differ, when either
lane has ``gap`` set on beat 1, 2 or 3, or when either lane has ``gap`` set
on beat 0 of a burst whose READ was on ``ca_cmd`` exactly four cycles after
the previous READ. The PHY returns such bursts with no gap, so a gap there
means a lost beat. The lanes are not realigned after a lost or extra beat.
The first lane error therefore sets a flag that only reset clears, and
every later burst is flagged until then.

.. list-table:: Response flags
   :header-rows: 1

   * - case
     - ``rsp_corrected``
     - ``rsp_uncorrectable``
   * - syndrome 0, even parity, lane error flag clear, written flag set
     - 0
     - 0
   * - odd parity, syndrome at most 287, lane error flag clear, corrected
       written flag set
     - 1
     - 0
   * - even parity and syndrome not 0, odd parity and syndrome above 287,
       corrected written flag clear, or lane error flag set by this burst
       or an earlier one
     - 0
     - 1

``stat_lane_error`` is high in the first cycle in which a response with
the lane error flag set is presented.

Not every lost beat is seen at once. When beat 0 is lost from a burst that
follows an idle cycle on its lane, and the following bursts come back to
back, that lane looks one cycle late, which the interface allows. The lane
error is then flagged only from the lane's next idle cycle on, where the
``first`` flags disagree, and every burst in between is decoded by the code
alone. An extra beat is likewise flagged only from its lane's next idle
cycle on.

The tag FIFO has eight entries of 6 bits, each holding a tag and a bit
that is set when the READ came exactly four cycles after the previous one.
A 4-bit shift register of READ commands supplies that bit. The entry is
written when its READ is on ``ca_cmd``, its bit is read when the burst's
beat 0 is popped, and the head tag is read into the response register with
each burst, so responses leave in READ command order. A response is taken
L + 9 or L + 10 cycles after its READ was on ``ca_cmd``, where L is the
read latency, so at L = 16 at most seven READs four cycles apart are
outstanding and eight entries suffice.

The response register holds ``rsp_tag``, ``rsp_data``, ``rsp_next``,
``rsp_queue`` and both flags behind a clock gate, and ``rsp_valid`` stays
high until ``rsp_ready``. Bursts are at least four pops apart, so the
register is free again before the next burst when ``rsp_ready`` is low for
at most three cycles in a row. One register therefore serves as the skid
register and no second one is needed. An assertion reports a burst that
finds the register still full.

Register bus
^^^^^^^^^^^^

``cfg_regs`` registers ``cfg_sel``, ``cfg_write``, ``cfg_addr`` and the 21
used bits of ``cfg_wdata`` at the partition pins. In the next cycle a write
updates the addressed register, and ``cfg_rdata`` is loaded with the
addressed register's new value, so it is valid from the second cycle after
``cfg_sel`` until two cycles after the next ``cfg_sel``. Address 3 reads as
zero and ignores writes. The register fields and their reset values are
those of the interface.

Resets
^^^^^^

``rst_n`` is synchronous to ``clk_core``. Every control register of the
``clk_core`` domain takes its reset value at the first rising edge with
``rst_n`` low, so one cycle of reset clears the core domain. Data registers
(window fields, buffer entries, assembly, response payload and lane data)
are not reset, because they are read only under a reset valid flag. From
the first rising edge with ``rst_n`` low, and while it stays low,
``ca_cmd`` is NOP, ``wrL_en``, ``rsp_valid``, both credits and
``stat_lane_error`` are low, requests and register accesses are
ignored, and the lane FIFOs are empty. The first request or register access
after reset is taken in the first cycle with ``rst_n`` high.

Each ``rqk`` domain has its own ``reset_sync``, which asserts with
``rst_n`` and releases on the second ``rqk`` rise after ``rst_n`` rises. In
``test_mode`` it passes ``rst_n`` straight through. Beats that arrive while
the lane is in reset are dropped. A READ that was issued before ``rst_n``
fell has delivered its last beat after at most 16 + 4 cycles, so a reset of
at least 21 cycles drops all of them, and the interface's minimum of 27
cycles covers this. The ``rqk`` clocks must run during the reset and up
to the second ``rqk`` rise after it, and may stop while no READ is
outstanding.

Assertions
^^^^^^^^^^

The RTL checks these rules in simulation. The spacing checks count cycles
in registers of their own, which drive only the assertions, so synthesis
removes them with the assertions.

.. list-table::
   :header-rows: 1

   * - unit
     - rule
   * - ``window``
     - two commands to one bank are at least ``T_RC`` cycles apart
   * - ``window``
     - two READs and two WRITEs are at least four cycles apart, and a READ
       and a WRITE at least ``T_TA``
   * - ``window``
     - a chosen entry is the oldest valid entry of its bank
   * - ``window``, ``wbuf``
     - a request finds a free entry
   * - ``rd_lane``
     - no write into a full FIFO, seen with the read pointer of the other
       domain
   * - ``rsp_out``
     - no burst while the response register is full, no tag FIFO overflow
       or underflow

Sizes
^^^^^

.. list-table:: Registers per unit at ``WINDOW_DEPTH`` = 16
   :header-rows: 1

   * - unit
     - registers
     - main groups
   * - ``req_in``
     - 304
     - write payload 286, read payload 14, valid and credit flags 4
   * - ``window``
     - 514
     - entries 16 x 17, age matrix 120, bank timers 80, command registers
       31, bus timers and flags 11
   * - ``refresh``
     - 25
     - interval counter 16, due count 5, bank 4
   * - ``wbuf``
     - 1668
     - entries 6 x 277, free flags 6
   * - ``write_sequencer``
     - 81
     - delay line 18 x 4, sequencer 9
   * - ``ecc_enc``
     - 34
     - group sums
   * - ``wr_lane``
     - 2 x 37
     - output data and enable
   * - ``rd_lane``
     - 2 x 251
     - entries 6 x 38, ``rqk`` side 15 with the reset synchronizer,
       pointer synchronizers 8
   * - ``rsp_out`` with ``ecc_dec``
     - 725
     - beat register and read pointer 91, assembly 278, syndrome 10,
       response 286, tag FIFO 54, READ history 4, counters and flags 2
   * - ``cfg_regs``
     - 96
     - registers 50, bus input 25, read data 21

Each entry of depth adds 17 entry registers and one age register for
every other entry. A standalone synthesis of the partition at SS, with the
RVT, LVT and SLVT libraries and without layout, gave these counts.

.. list-table:: Synthesis of the partition by window depth
   :header-rows: 1

   * - ``WINDOW_DEPTH``
     - cells
     - registers
     - cell area (um2)
   * - 8
     - 10,499
     - 3,765
     - 1,818
   * - 16
     - 12,331
     - 3,993
     - 2,054
   * - 24
     - 14,625
     - 4,285
     - 2,369

Built for speed instead, the same synthesis estimated the shortest period
at 446, 487 and 550 ps for depths 8, 16 and 24, against the clock of
1111 ps. The longest path then runs from the command register through the
issue mask, the age select and the address adder into ``ca_addr``, and it
grows with depth because the select and the entry multiplexer widen.

The second write lane's enable register equals the first, and synthesis
merges the two unless it is told to keep registers. They are kept apart on
purpose, so that each lane region has its own.
