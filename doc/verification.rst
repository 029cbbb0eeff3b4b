Celestite verification
======================

The top-level testbench ``celestite_tb`` checks ``celestite`` at its ports
only. It drives the traffic manager, APB and PHY ports as the Celestite
interface document describes them, models eight RLDRAM3 channels behind
their PHYs, and compares every cell output with a transaction-level
reference model. It was written from the interface document and the plan,
not from the RTL. Each partition is tested where it stands, through the top.

The bench runs in Verilator (``--binary --timing``) and in the four-state
simulator, and is used unchanged for gate simulation. Verilator drops the
fraction of ``$realtime`` inside an integer cast, so the bench passes the
time through a real variable first. It reaches nothing
inside ``dut``, overrides no parameter, uses no DPI and writes no file.

Structure
---------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - file
     - contents
   * - ``tb/celestite_tb.sv``
     - clocks, resets, the design as ``dut``, one PHY model a channel, the
       drivers, and the runs
   * - ``tb/tm_agent.sv``
     - traffic manager driver and monitor: enqueue, dequeue and cell output
       ports, random and directed traffic, output checks
   * - ``tb/phy_model.sv``
     - PHY and RLDRAM3 model of one channel: command rules, bank storage,
       write capture, read lanes with their own ``rqk`` clocks
   * - ``tb/apb_driver.sv``
     - APB3 master on ``pclk``
   * - ``tb/bench_pkg.sv``
     - register map, register contents as written, the SEC-DED code, a
       seeded random source and the error count
   * - ``model/reference_model.sv``
     - reference model: queue contents, due outputs, capacity, error and
       truncation rules, slot links
   * - ``tests/run_bench.sh``
     - builds the bench once in ``build/tb/`` and makes every run; it
       fails when a run fails

The random source is the bench's own (splitmix64), seeded from ``+seed``
and separately for every lane and driver, so a run repeats exactly and does
not depend on ``$urandom``. All inputs are driven from time 0. After
power-up no output is judged until ``rst_n`` has been low for 27 cycles,
the minimum reset length, because the start state may be random.

Reference model
---------------

The model holds a FIFO of cell numbers for each of the 512 queues. Word 0 of
every cell is its number and the other seven words are a hash of it, so a
burst or an output names its own cell and its data can be checked without
a copy.

* An enqueue and a dequeue accepted at one clock edge take effect dequeue
  first. Operations are applied in port acceptance order.
* Each accepted dequeue pops the head of its queue, or records an empty
  output, and appends the expected output to one list. Outputs must leave
  in that order, over all queues.
* An empty output has ``tm_cell_empty`` high, ``tm_cell_error`` low, zero
  data and its queue number.
* A cell is held from its enqueue until the READ of its burst. An enqueue
  accepted while 3584 cells are held is an error. Cells lost by truncation
  stay held until reset.
* A cell whose READ returned an uncorrectable burst must be output with
  ``tm_cell_error`` high. So must a cell read in its channel from the
  burst that lost beat 0 on lane 0 on, until the next reset. The next
  output of its queue is then either the following cell, or empty; an
  empty output there is taken as the truncation, and every cell behind the
  failed one is counted lost. When nothing was behind it, the two cases
  look alike and the run counts the truncation as undecided.
* ``TRUNC_COUNT`` must lie between the truncations seen at the ports and
  that number plus the undecided ones. ``TRUNC_QUEUE`` must name one of
  those queues. ``CORRECTED`` and ``UNCORRECTABLE`` must equal the
  damaged READs that the PHY model returned.

The bench never enqueues to a queue between the dequeue of a cell with a
planned uncorrectable error and the next output of that queue, because the
specification leaves the cycle of the truncation open.

PHY and RLDRAM3 model
---------------------

Each channel has its own model. It samples ``ca_cmd``, ``ca_bank`` and
``ca_addr`` at every rising edge of ``clk_core`` and keeps a 288-bit burst
for every ``(bank, address)`` written.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - rule
   * - bank cycle
     - any two commands to one bank at least ``T_RC`` cycles apart
   * - command spacing
     - READs at least 4 apart, WRITEs at least 4 apart, a READ and a WRITE
       at least ``T_TA`` apart in either order
   * - refresh
     - every bank refreshed within ``16 * REF_INTERVAL + 64`` cycles, banks
       in order from bank 0 after each reset, none while ``REF_INTERVAL``
       is 0, address zero; no more REFRESH commands than one for each
       ``REF_INTERVAL`` cycles since the last reset or change, plus four
   * - write lanes
     - ``wrL_en`` high in exactly the four cycles from ``t + T_WL``,
       sampled at each ``wckL`` rise; a ``wckL`` rise in every data cycle,
       and only while ``clk_core`` is low
   * - write burst
     - check bits and overall parity as the SEC-DED code gives them,
       written flag set, address equal to ``BASE`` plus a slot below 32,
       data and queue number of a cell enqueued since reset, written once
   * - linking
     - each cell written at the slot named by the next pointer of the cell
       enqueued before it on the same queue, so a WRITE to another bank or
       address fails when its burst completes
   * - bank order
     - the WRITEs of each bank in the enqueue order of their cells
   * - read order
     - judged at the command: a READ only of an address with a WRITE since
       its last READ there; a WRITE only over a cell that has had its READ
   * - read target
     - a READ only of a cell whose dequeue was accepted in an earlier cycle
   * - reset
     - only NOP and every ``wrL_en`` low from the fourth rising edge after
       ``rst_n`` falls, because the partitions take their reset through the
       top's reset register; no READ or WRITE until the ports become ready;
       a READ sampled in the first three edges is still carried out, and
       its burst reaches the lanes during the reset
   * - unknown values
     - no X or Z on the command bus once the reset has acted, nor in a
       WRITE burst; outputs, their flags and bursts are compared with case
       equality, so an unknown bit fails in the four-state simulator

The bank order rule holds exactly at the ports. Write requests of one
channel enter its window in enqueue order, because a write that waits for
credit holds the channel's only holding register and no later write to the
channel is taken meanwhile (request spine, section Ordering, of the
specification). The scheduler never lets a request pass an older one of its
bank (channel partition, section Scheduler). Reads have no such order at the
ports, because a parked dequeue or one waiting in the resolve buffer can
reach the window after later ones. For reads the bench checks only that a
READ serves an accepted dequeue and never passes the WRITE of its own slot.
Which of several eligible requests of different banks issues first is not
checked, because the entry cycles of requests are not visible at the ports.

Each read lane has its own ``rqk`` clock. Its period starts within 0.8% of
the ``clk_core`` period and wanders in steps of 0.05%, never beyond 0.9%.
The drift acts between bursts only. While a lane sends a burst, and in the
cycle after its last beat, the period is that of ``clk_core``, because the
memory sends its beats at the rate of its own clock. Each edge is the ideal
drifting edge moved to the nearest point of a grid of one sixteenth of the
``clk_core`` period, offset so that no point meets a ``clk_core`` edge. The
sixteen lanes then share simulator time steps, which roughly halves the run
time, while the drift between bursts stays as drawn (the rounding moves
an edge by at most 35 ps at 900 MHz). Data and valid change at the falling
edge, half a period after the rise and so inside the 150 to 600 ps window.
Without delays in the simulation only the order of events matters, so a
separately wandering launch delay would only add events. The read latency
of each channel is drawn between 8 and 16 cycles for every run. The burst
of a READ is looked up one cycle before its first beat leaves, and both
lanes of a channel start it at the first ``rqk`` rise that is at most half
a period ahead of its due time, so they stay within one cycle of each
other. The burst of a READ four cycles after the one before starts right
behind that one's last beat, so such bursts follow each other with no gap,
and every run fails if one did not. A burst can be damaged on its way out
(one bit, two bits, the parity bit and one more, three check bits whose
positions add up past 287, or a valid code with the written flag clear).
Single-bit errors of a channel take the 288 codeword positions in turn from
a random start, so that a few hundred reads correct an error at every
position.

Two lane faults can be asked for. Lane 1 can lose the last beat of the next
burst of a channel. Lane 0 can lose beat 0 of the first burst whose READ
comes four cycles after the one before it, with ``rdL_valid`` low in that
beat's cycle. Either fault leaves the lanes a beat apart until the reset.

Traffic manager port checks
---------------------------

* ``tm_enq_ready``, ``tm_deq_ready`` and ``tm_cell_valid`` are low at every
  rising edge at which ``rst_n`` is low, the first one included, and until
  initialization ends.
* The ports are ready within 1100 cycles of the rise of ``rst_n``.
* The cell output holds its payload while ``tm_cell_ready`` is low.
* Every output matches the reference model.
* No output that is due stays away for as many cycles as the output wait
  bound below with ``tm_cell_ready`` high. Cycles with ready low are not
  counted and do not restart the count, which starts again at a transfer,
  when nothing is owed, and while the lanes of a channel are a beat apart.
  Such lanes hold the last burst of their channel until its next READ, and
  the interface gives no bound for that case, which only the two lane fault
  phases of ``errors`` reach. Every run prints the range of
  bounds it applied, the channel and settings that gave the largest, and
  its longest count as ``FIGURE longest_output_wait_cycles``.
* At the end of every run all traffic is allowed to finish, every accepted
  cell must have been written, and the counters are read and compared.

The driver never lowers a valid before its transfer, which the interface
allows for ``tm_enq_valid`` and ``tm_deq_valid``, so that case is not
exercised. It never makes valid depend on ready. ``tm_cell_ready`` is drawn every cycle with the run's
percentage.

Output wait bound
~~~~~~~~~~~~~~~~~

The bound is an estimate of the longest wait of the oldest due output,
summed from the parts below. Each channel's sum is taken at the ``TIMING``
and ``REF_INTERVAL`` values that the bench has written there and at the
read latency drawn for it, and the worst channel gives the bound. The
bench changes ``TIMING`` only while nothing is owed, but ``REF_INTERVAL``
also in mid-traffic, so while a count runs the bound keeps the largest
value seen since the count started. Every sum is capped at 2000 cycles,
and a ``REF_INTERVAL`` value that the bench does not know, as after the
field mask writes of ``apb``, gives the cap. A link miss adds no second
READ, because a parked dequeue resumes when the burst of the head it
waited for returns, which is before that head's output.

In the formulas, s is the longest spacing that one request ahead can add,
the largest of ``T_RC``, ``T_TA`` and 4. Two commands to one bank are
``T_RC`` apart, a READ and a WRITE ``T_TA`` apart, and two READs or two
WRITEs 4 apart. The refreshes of a bank come ``16 * REF_INTERVAL`` cycles
apart and each takes the bank for ``T_RC``. N(w), the number of them that
can fall within w cycles, is w divided by that period, rounded up, plus
one, and 0 while ``REF_INTERVAL`` is 0.

.. list-table::
   :header-rows: 1
   :widths: 20 22 10 48

   * - part
     - cycles
     - at the extremes
     - reason
   * - older enqueue of its queue
     - 19 s + N(19 s) ``T_RC`` + ``T_WL`` + 3
     - 705
     - The enqueue waits for its channel's holding register, which drains
       only with a write-buffer credit. The six WRITEs of the buffer can
       wait behind 18 other requests of one bank (19 spacings, then
       ``T_WL`` and three beats) and that bank's refreshes.
   * - READ of its cell
     - 26 s + N(26 s) ``T_RC``
     - 930
     - 24 window entries and a held write of its bank ahead of it (26
       spacings), and the refreshes of that bank
   * - burst and response
     - read latency + 12
     - 28
     - the read latency, the response 10 cycles later, two cycles refused
       at the merge
   * - pointer return
     - 258
     - 258
     - the pick takes the lowest channel first, so up to 255 other tags
       return before it, then three cycles
   * - dequeue and release pipelines
     - 15
     - 15
     - eight cycles from acceptance to the READ at an idle bank, four from
       the return to the release and three to the port

At the bench's extremes of ``T_RC`` 31, ``T_WL`` 20, read latency 16 and
``REF_INTERVAL`` 20 the parts add up to 1,936 cycles, with three
refreshes in the first part and four in the second. That ``REF_INTERVAL``
lies below the range that the interface gives at that ``T_RC``
(``T_RC + 2`` up), so the bound is generous there. At the reset values
of ``TIMING`` and ``REF_INTERVAL`` the bound is 786 cycles plus the read
latency, and 40 cycles less with refresh stopped.

The bounds and longest counts of run ``tb6-whole`` are these. Reset
values stand for ``T_RC`` 10, ``T_TA`` 2, ``T_WL`` 8 and ``REF_INTERVAL``
256.

.. list-table::
   :header-rows: 1
   :widths: 16 16 44 12 12

   * - run
     - bound
     - largest from
     - longest wait
     - its bound
   * - ``workload``
     - 801
     - channel 2, reset values, read latency 15
     - 35
     - 801
   * - ``fills``
     - 802
     - channel 0, reset values, read latency 16
     - 44
     - 802
   * - ``one_queue``
     - 802
     - channel 3, reset values, read latency 16
     - 49
     - 802
   * - ``order``
     - 762 to 1,831
     - channel 4, ``T_RC`` 31, ``T_TA`` 15, ``T_WL`` 8, ``REF_INTERVAL``
       256, read latency 16
     - 146
     - 1,824
   * - ``full``
     - 802 to 1,831
     - channel 2, ``T_RC`` 31, ``T_TA`` 15, ``T_WL`` 8, ``REF_INTERVAL``
       256, read latency 16
     - 129
     - 1,831
   * - ``errors``
     - 802
     - channel 4, reset values, read latency 16
     - 36
     - 802
   * - ``refresh``
     - 802
     - channel 0, reset ``TIMING``, ``REF_INTERVAL`` 32, read latency 16
     - 36
     - 802
   * - ``apb``
     - 802 to 1,773
     - channel 3, ``T_RC`` 30, ``T_TA`` 5, ``T_WL`` 6, ``REF_INTERVAL``
       350, read latency 9
     - 41
     - 1,773
   * - ``resets``
     - 802
     - channel 0, reset values, read latency 16
     - 35
     - 802
   * - ``bridge``
     - 800
     - channel 0, reset values, read latency 14
     - 28
     - 800
   * - ``mix`` seed 11
     - 1,439
     - channel 5, ``T_RC`` 23, ``T_TA`` 1, ``T_WL`` 9, ``REF_INTERVAL``
       123, read latency 15
     - 19
     - 1,439
   * - ``mix`` seed 12
     - 1,445
     - channel 3, ``T_RC`` 23, ``T_TA`` 9, ``T_WL`` 15, ``REF_INTERVAL``
       336, read latency 15
     - 30
     - 1,445

The longest counts are the same as in run ``tb5-whole`` under the fixed
limit of 2000 cycles. Run ``tb5-measure``, made before the lane fault
phase of ``errors`` was left out, read 3114 there, the wait of an output
held by misaligned lanes until the reset.

Enqueue stall bound
~~~~~~~~~~~~~~~~~~~

The interface lets ``tm_enq_ready`` fall only when no free slot can be
allocated and for short stalls inside the enqueue pipeline, while
``tm_cell_ready`` may stay low for any time. In the output stall rounds of
``full`` fewer than 600 cells are held, so no enqueue may wait
long for the stalled output. Each round offers 40 enqueues back to back and
requires all of them to be written within 40 s + N(40 s) ``T_RC`` +
``T_WL`` + 23 cycles of the offer of the first, with s and N(w) as in the
output wait bound and the worst channel taken. At the reset values of
``TIMING`` and ``REF_INTERVAL`` this is 451 cycles. No other request is in
a window then, because the READs of the dequeued heads have been issued
and a dequeue that waits for a read tag has not reached a window. Each of
the 40 WRITEs therefore issues at most s cycles after the one before it in
its channel, even when all of them go to one bank, apart from the
refreshes of that bank, and its burst ends ``T_WL`` + 3 cycles after the
command. The last 20 cycles are an allowance for the enqueue pipeline and
the request spine, which the specification does not time.

Runs
----

``tests/run_bench.sh`` builds the bench and makes these runs, each with
``+period_ns=1.111`` last, and exits non-zero when one fails. Given plusargs
(``tests/run_bench.sh +test=full +seed=5``) it makes that one run only. The
design files come from the design description in ``designs/`` when it
exists; ``RTL_FILES`` replaces them and ``BENCH_OUT`` moves the build
folder. Logs are ``build/tb/run.NAME.log``.

The twelve runs together simulate about 174,000 cycles and read 93 s in
all in run ``tbmerge-after``, on a machine shared with a sign-off run.
There ``full``, ``errors`` and ``resets`` simulate 17,153, 19,456 and
15,660 cycles, against 14,669, 15,707 and 4,949 without their output stall,
first-beat and edge phases in run ``tbtop-after``. The first two phases
start after a core reset of their own, because they need an empty block.
With the three phases as runs of their own, the fifteen runs took 175,000
cycles and 119 s in run ``tbtop-after`` on a loaded machine. The twelve
runs without these phases read 76 s in run ``tb5-whole``, and in the
landing checks of commit ``6ce6a77`` the sign-off command's bench check
read 93 s for them at the top and 94 s at the partition, on a machine that
was also running a whole sign-off; it notes that over 40 s makes gate
simulation and mutants slow. Run ``tb3-ce-bench``, with about 119,000
cycles, read 24.7 s on an idle machine.

Every run prints its seed, ``FIGURE cycles``,
``FIGURE longest_output_wait_cycles``, the range of output wait bounds it
applied and the counts of commands and cells, and ends with ``BENCH PASS``
or ``BENCH FAIL``. A watchdog ends every run.

.. list-table::
   :header-rows: 1
   :widths: 18 44 38

   * - run
     - drives
     - checks beyond the common ones
   * - ``workload``
     - prefill to 2048 cells, then enqueue and dequeue offered every cycle
       over uniform random queues with the fill held within 64 cells of
       2048; rates over 3000 cycles
     - ``FIGURE enq_per_kcycle``, ``deq_per_kcycle``,
       ``same_bank_write_requests``; the window as ``steady_start_ns`` and
       ``steady_end_ns`` for the power activity
   * - ``fills``
     - as ``workload`` at fills of 512, 1024 and 2048 cells, then filled to
       capacity and measured at 3500, read latency 16 on every channel,
       3000 cycles each, with a single-bit error in every
       cell
     - rate figures per fill (``fill512_`` to ``fill3500_``), each at
       least 750 in and 750 out; every codeword position corrected in some
       channel (``single_error_positions_missing`` 0)
   * - ``one_queue``
     - one queue at full rate, then queues q and q+4 (one head/tail
       macro), then six queues of that macro, then all its 128 queues
     - rate figures per case, order within the queue
   * - ``order``
     - after initialization the queues 0, 128, 256 and 384 (and the next
       three) enqueued back to back; one cell for every queue; three
       rounds in which, with ``tm_cell_ready`` low, 36 to 38 heads of one
       channel are dequeued until its read tags run out, then a second
       dequeue of the first of those queues, now empty, and an enqueue of
       it, after zero to two other enqueues; then one
       channel set to ``T_RC`` 31 and ``T_TA`` 15 while the heads there
       are dequeued at full rate beside enqueues aimed at it, then every
       enqueue to an empty queue there followed by a dequeue of its
       queue after a drain, so that the channel's window holds about 20
       requests, many of them eligible at once and many the WRITE and READ
       of one slot; the window cases below in every channel; refresh
       stopped for eight dequeues of a freshly enqueued head on an idle
       bank; twelve rounds in which one to three enqueues to other banks
       of one channel go zero to three cycles ahead of the enqueue and
       next-cycle dequeue of an empty queue there; per round, an enqueue
       and dequeue of an empty queue in one cycle, a dequeue in the cycle
       after the enqueue, back-to-back dequeues past the last cell, and
       dequeues and enqueues of two queues of one macro at offsets of one
       to four cycles; then, still without refresh and one channel at a
       time at ``T_RC`` 14 and ``T_TA`` 15, READs of 20 heads fill the
       window while WRITEs to other banks every 7 to 11 cycles keep the
       bus on WRITEs, and three WRITEs of the first READ's bank take the
       fifth, the tenth and the top free entry and wait behind that READ
     - READ within 8 cycles of the dequeue's acceptance edge
       (``FIGURE deq_to_read_cycles``); at least one same-cycle and one
       next-cycle case reached; ``held_read_rounds``,
       ``busy_bank_rounds``, ``write_ahead_rounds``, ``crowd_window_rounds``
       and ``top_entry_rounds`` each at least 1, the last also failing when
       a READ of its round leaves before the last WRITE has reached the
       window; the held dequeue of an empty queue outputs empty
   * - ``full``
     - read latency 16 on every channel and a single-bit error in every
       cell; enqueue to capacity; one dequeue;
       dequeue-heavy traffic with runs of
       four dequeues of one queue and half the heads in one channel; every
       head in the four channels of one reorder bank; parked dequeues
       followed by an enqueue of the same queue; one
       channel set to ``T_RC`` 31 and ``T_TA`` 15 with most enqueues aimed
       at queues whose tail is there, and queues emptied there enqueued and
       dequeued in the next cycle; then every channel slowed alike, and
       16 rounds in which a READ makes the bank of an empty queue's tail
       busy before the queue is enqueued and dequeued, so that the WRITE
       and the READ of one slot wait together behind up to five other
       requests; and 1500 cycles in which every enqueue to 64 drained
       queues is followed by a dequeue of its queue; then a core reset and
       the output stall phase
     - exactly 3584 cells accepted before ``tm_enq_ready`` stays low for
       400 cycles; exactly one more after one dequeue; at least one
       next-cycle case on the slowed channel;
       every codeword position corrected in some channel; the counters
       before the reset
   * - ``full``, output stall phase
     - after the reset, read latency still 16, one cell to each of queues
       1 to 399, until every WRITE has left the lanes; ``tm_cell_ready``
       then low, 40 of those queues whose head is in channel 0 dequeued
       back to back, and 400 cycles later 40 enqueues back to back, the
       first to the last dequeued queue and the others to queues not
       dequeued; the output released; one cell to every empty queue, and
       the same round on the channel with the most heads, after 100 to 500
       cycles, with the enqueue to a dequeued queue whose cell has had no
       READ at a random place among the 40; then three passed dequeue
       rounds on the channel with the most heads, each after one cell to
       every empty queue but 24. With ``tm_cell_ready`` low, 36 heads there
       are dequeued back to back, then six groups of two dequeues of empty
       queues and one more head, then a second dequeue of each of those 12
       queues. 300 cycles later, with another channel at ``T_RC`` 31 and
       ``T_TA`` 15, the 12 queues are enqueued back to back, each after
       one to three enqueues (by round) to queues whose tail is in the
       slowed channel, and the output is released
     - in each round all 40 enqueues written within the enqueue stall
       bound while the output stays stalled, and at least one accepted
       dequeue without its READ when the enqueues are offered; in each
       passed dequeue round every enqueue written while the output stays
       stalled, and at least one of them written while an empty dequeue of
       its queue, accepted before it, is among the last two accepted and
       a later dequeue is still refused, so that it waits in the dequeue
       buffer (``FIGURE passed_dequeue_cases``). The model requires that
       dequeue to be answered empty and the second one to take the cell
   * - ``errors``
     - 2000 cells with 6% planned damage of every kind, drained with runs
       of dequeues and output backpressure; one more dequeue of each queue
       still in doubt; two rounds in which a queue of six cells with a
       failed head is dequeued back to back after 1400 other cells have
       evicted its link, the second with enqueues to the other queues of
       its head/tail macro; enqueue to capacity; then lane 1 of each
       channel in turn loses the last beat of a burst; with every counter
       non-zero, CORRECTED, UNCORRECTABLE, LANE_ERRORS and TRUNC_COUNT are
       written in turn, and a core reset follows; then another core reset
       and the first-beat phase
     - counters as above; truncation seen; in each round ``TRUNC_COUNT``
       rises exactly when the outputs show a truncation, and
       ``TRUNC_QUEUE`` names the queue; capacity 3584 less the lost cells;
       ``LANE_ERRORS`` rises for every channel, and a cell read from the
       misaligned lanes is either flagged as an error or correct; each
       counter write clears that counter only, the others, TRUNC_QUEUE and
       STATUS keep their values, and only the TRUNC_COUNT write clears
       STATUS.TRUNCATED; ``LANE_ERRORS`` 0 after the first reset, and the
       counters before the second
   * - ``errors``, first-beat phase
     - one cell in every queue; refresh stopped in a random channel, and
       heads of up to eight of its banks dequeued back to back, so that
       their READs come four cycles apart; lane 0 loses beat 0 of the
       first burst that follows the one before it; 300 cycles later one
       more head there, whose READ follows a gap; then ``rst_n`` and random
       traffic
     - every READ from the damaged burst on four cycles after the one
       before it at the command bus, and no lane gap between their
       bursts; every cell read from the damaged burst on delivered with
       ``tm_cell_error`` high; ``LANE_ERRORS`` and ``UNCORRECTABLE`` up by
       one for each such burst that completed, which is all but the last
       until the extra READ completes it; ``LANE_ERRORS`` 0 after the
       reset
   * - ``refresh``
     - ``REF_INTERVAL`` 32 on six channels, 20 on one and 0 on the last,
       which is later set to 48, under load
     - refresh bound and stop; ``FIGURE refresh_gap_interval32``, the
       longest gap that starts after the last ``REF_INTERVAL`` write
   * - ``apb``
     - every register: reset values, ignored address bits, eighteen
       transfers back to back, twelve unmapped
       addresses, read-only writes, counter clears, field masks; a core
       reset; then random ``TIMING``, ``BASE`` (one near the 2^20 wrap)
       and ``REF_INTERVAL`` under traffic with register reads alongside;
       last, ``test_mode`` high with ``scan_en`` low, every clock port
       driven by one 10 ns waveform, a core reset and traffic, then for
       each channel in turn a 30 ns ``rst_n`` (three cycles) in the cycle
       after a WRITE there, with enqueues only; then four ``rst_n`` of
       exactly 27 cycles, each while heads of channels c and c + 4 are
       dequeued, one to three cycles after a READ in each of them, and a
       final drain
     - values read back; slverr exactly on unmapped addresses, and every
       register unchanged after the writes to them; reset
       values after ``rst_n``; in ``test_mode`` the ports ready after the
       reset, taken in their first ready cycle, cells delivered and
       registers read; no ``wrL_en`` after the short resets until a new
       WRITE; after the 27-cycle resets, read beats seen in both channels
       during each reset (the run fails on none), no response or
       assertion from them, STATUS slverr until initialization ends, and
       the queue of a cell in flight dequeued again
   * - ``resets``
     - ``rst_n`` alone for 30 ns in mid-traffic with STATUS reads through
       reset and initialization; ``presetn`` alone for 30 ns in
       mid-traffic while a master holds a transfer; both together for
       30 ns; ``rst_n`` again during initialization; then the traffic
       stopped and the edge phase
     - slverr without wait states during core reset and initialization;
       the first read without slverr shows INIT_DONE; enqueue and dequeue
       taken in the first ready cycle; a transfer in the first ``pclk``
       cycle after ``presetn``; no transfer taken while ``presetn`` is low;
       the counters before the edge phase
   * - ``resets``, edge phase
     - on the idle block, an enqueue and a dequeue offered from a rising
       edge, and ``rst_n`` falling (k + 0.25)/11 of a period after it for
       k = 0 to 10; then four falls at (k + 0.25)/4 of a period with a cell
       held at the output under ``tm_cell_ready`` low, which rises right
       after the fall; each reset 30 ns long and followed by
       initialization
     - ``tm_enq_ready``, ``tm_deq_ready`` and ``tm_cell_valid`` low 5 ps
       before the first rising edge after every fall; the offered enqueue
       and dequeue taken in the first ready cycle
   * - ``bridge``
     - ``presetn`` asserted for 30 ns in each ``pclk`` cycle of a read of
       ID and of a write of a channel register, then ``rst_n`` in each
       cycle of a read of ID and of a write of a channel's ``BASE`` with
       the traffic stopped, and last ``rst_n`` in each cycle of a write of
       another channel's ``REF_INTERVAL`` in mid-traffic. Light traffic
       runs otherwise.
     - an abandoned write leaves the old or the new value; the next
       transfers are answered correctly; after ``rst_n`` and
       initialization ``BASE`` and ``REF_INTERVAL`` read their reset
       values, so a write cut by the core reset and carried out later
       fails. Every ``REF_INTERVAL`` round must find outputs owed or cells
       unwritten when ``rst_n`` falls (``reset_cut_write_busy_rounds``).
   * - ``mix`` (two seeds)
     - random legal timing, ``BASE`` and ``REF_INTERVAL`` per channel;
       six phases of random queue sets, rates, fill bands, backpressure,
       dequeue runs and single-bit errors
     - common checks

Random ``TIMING`` values keep ``T_WL`` at most ``T_RC + 2``, raising
``T_RC`` where needed. With the shortest read latency the PHY model then
has the data of a WRITE before a READ of the same bank needs it. The
interface allows ``T_WL`` up to ``T_RC + L - 4``; no run programs a
setting from ``T_RC + 3`` up to that bound. The plusarg ``+write_latency=N``
gives channel c the write latency N + c, counted on from 4 past 20. The
runs ``mix`` (N = 4 and 12) and ``apb`` (N = 20) so program every value
from 4 to 20 in some channel, and each channel three of them, and the
write lane check sees every tap of the write sequencer.

Window cases
~~~~~~~~~~~~

The window has 24 entries (``WINDOW_DEPTH``), and a new request takes the
lowest free one. Faults in the scheduler of one entry or one pair of
entries show only when that entry is reached and a younger request there
becomes a candidate while an older one of its bank is held back. The cases
below reach them from the ports. Each works on one channel set to
``T_RC`` 31 and ``T_TA`` 15, with queues chosen by the bank of their
known tail or head, and puts the channel back to the default timing
afterwards.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - case
     - drives
     - aimed at
   * - full window, every channel in turn
     - The empty queues whose tail lies in the channel are split in two
       halves, and one half gets a cell. Sixteen of these heads are
       dequeued back to back, and the others follow, mixed with enqueues
       of the other half, each followed by a dequeue of its queue. The
       dequeues fill all 24 entries, and the WRITE and READ of one slot
       meet at every index of a full window.
     - stored bank of entry 23, bus rule of entry 22, age pairs (0, 11),
       (8, 10) and (16, 19)
   * - held READ (``held_read_rounds``), up to eight rounds
     - Two heads of one bank are dequeued, then an enqueue to that bank and
       four enqueues to other banks, whose WRITEs hold the bus in the write
       direction. After a gap of 12 to 33 cycles a second enqueue to the
       bank follows, whose WRITE finds the bank free.
     - a new WRITE that passes an older READ and WRITE of its bank
   * - busy banks (``busy_bank_rounds``), up to 16 rounds
     - READs to four (or six) banks make them busy, and seven (or fifteen)
       further heads of those banks then fill the lowest entries. An empty
       queue with its tail in another bank is enqueued while the bus
       refuses WRITEs, and its queue is dequeued next, or after three
       further heads, so that the WRITE of the slot lands in entry 7 (or
       15) and its READ in entry 8 (or 19) with nothing else to issue.
     - the bank test of entry 7 for a new READ, the same-bank pair
       (15, 19)

Design review findings
----------------------

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - finding
     - case
     - where it is checked
   * - R1
     - a dequeue overtakes the pending write of the cell it reads when its
       channel's write buffer is full
     - ``full``: slowed channel, queues emptied there enqueued and
       dequeued in the next cycle; ``order``: a WRITE just ahead holds the
       bus while the READ of the next slot arrives, and the crowded window
       of one slowed channel; every READ must find an unread cell written
       since reset, and every cell is compared
   * - R2
     - link-cache misses stall every dequeue behind them
     - ``workload``, ``fills`` and the dequeue-heavy phase of ``full``, with
       rates printed
   * - R3
     - an enqueue at t and a dequeue at t+1 of an empty queue meet in the
       link cache, and stale links survive reset
     - ``order`` after slot recycling, ``resets``; the same-cycle and
       next-cycle cases are counted
   * - R4
     - an uncorrectable burst of a cell whose link was evicted
     - ``errors``: truncation, lost cells, counters, and capacity after
       the drain
   * - R5
     - a reset of one domain repeats or drops a bridge transfer
     - ``bridge`` and ``resets``
   * - R6
     - one queue, or two queues of one macro, at full rate
     - ``one_queue``, with rates printed
   * - R7
     - tails given at initialization put back-to-back writes on one bank
     - ``order`` (the queue 0, 128, 256, 384 pattern) and
       ``same_bank_write_requests`` in ``workload``; the bank cycle rule in
       every run
   * - R13
     - a dequeue and an enqueue of one head/tail macro a cycle apart,
       with link returns
     - ``order`` offsets, the two-queue and one-macro cases of
       ``one_queue``, dequeue runs with misses in ``full``
   * - R14
     - one channel without credit holds up enqueues to the others
     - ``fills`` at read latency 16; slowed channel in ``full``
   * - S1, S3, S4
     - a parked dequeue starved of reorder slots; a held write overwritten;
       a new dequeue taking a parked dequeue's cell
     - ``full``: heads concentrated in one channel, slowed channel, parked
       dequeues followed by an enqueue of their queue
   * - L1
     - a read lane a beat behind with no idle cycle is not flagged
     - ``errors``, first-beat phase

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - figure
     - meaning
   * - ``enq_per_kcycle``, ``deq_per_kcycle``
     - accepted enqueues and delivered non-empty cells per 1000 cycles in
       the workload window; the specification asks at least 750 each
   * - ``channel_heavy_``, ``bank_heavy_`` and ``slow_channel_`` rates
     - the dequeue or enqueue rate of those phases of ``full``, each over
       the phase's measured cycles
   * - ``bank_hazard_rounds``, ``bank_hazard_next_cycle``,
       ``follow_hazard_pairs``
     - rounds set up in ``full``, how many of their dequeues were taken in
       the cycle after the enqueue, and the same count for the loaded
       phase
   * - ``corrected_reads``, ``uncorrectable_reads``, ``truncations``,
       ``undecided_truncations``, ``lost_cells``
     - what the drain of ``errors`` saw
   * - ``fill512_``, ``fill1024_``, ``fill2048_``, ``fill3500_`` rates
     - the same at other fills and read latency 16 (the last from ``full``)
   * - ``single_error_positions_missing``,
       ``single_error_positions_fewest_channel``
     - codeword positions at which no channel received a single-bit error
       (must be 0), and the fewest positions of one channel; every such
       cell's output is compared with the model, which shows the
       correction
   * - ``write_ahead_rounds``
     - rounds of ``order`` with a WRITE to another bank just ahead
   * - ``held_read_rounds``, ``busy_bank_rounds``, ``top_entry_rounds``,
       ``crowd_window_rounds``
     - window cases of ``order`` that found enough queues in their channel
       and ran; each must be at least 1
   * - ``truncations_after_cached_rounds``
     - truncations seen in the two rounds of ``errors`` whose head's link
       was evicted
   * - ``tester_clock_cells``
     - cells delivered in the ``test_mode`` phase of ``apb``
   * - ``tester_reset_beats``, ``tester_reset_beats_min``
     - read beats taken at an ``rqk`` rise while ``rst_n`` was low in the
       27-cycle resets of ``apb``, in all and in the channel with fewest;
       the second must be above 0
   * - ``one_queue_``, ``two_queue_``, ``six_queue_``, ``one_macro_``
       rates
     - the same for the queue sets of ``one_queue``
   * - ``deq_to_read_cycles``
     - the longest of the latency samples, in rising edges from the
       dequeue's acceptance to the READ
   * - ``same_bank_write_pairs``
     - WRITE pairs on one bank closer than ``T_RC``; must be 0
   * - ``same_bank_write_requests``
     - accepted enqueues whose cells went to one bank within ``T_RC``
       cycles of each other
   * - ``init_cycles``
     - the longest initialization seen, from the rise of ``rst_n``
   * - ``longest_output_wait_cycles``
     - the longest count of the output wait check, which must stay below
       the bound in force
   * - ``reset_cut_write_busy_rounds``
     - ``REF_INTERVAL`` rounds of ``bridge`` with traffic in flight at the
       fall of ``rst_n``, which must be all of them
   * - ``output_stall_enqueue_cycles``,
       ``output_stall_variant_enqueue_cycles``
     - cycles from the offer of the first of the 40 enqueues of a stall
       round of ``full`` until all of them were written, or the bound if
       they were not
   * - ``reset_open_points``
     - falls of ``rst_n`` in the edge phase of ``resets`` after which a
       port was open just before the first rising edge; must be 0
   * - ``lane_first_beat_flagged``
     - outputs of the first-beat phase of ``errors`` flagged from the
       damaged burst on, the one completed by the extra READ included
   * - ``cycles``
     - length of the run

The dequeue selection in the rate windows picks a uniform random queue
among those holding cells, so that the delivered rate counts cells and not
empty outputs. Empty outputs are covered by ``order`` and ``mix``.

Mutants
-------

Signoff's mutants are drawn in ``channel`` (every instance carries the
mutant) and in ``celestite``. The draws and their results are these.

.. list-table::
   :header-rows: 1
   :widths: 16 12 26 26 20

   * - level
     - draw
     - before (run)
     - after (run)
     - required
   * - ``channel``
     - all
     - 23 of 30 (``tb2-ch-mut4``)
     - 28 of 30 (``tb3-ch-mut2``, ``tb4-ch-mut``, ``tb5-ch-mut``)
     - 26 of 30
   * - ``channel``
     - control
     - 17 of 20 (``tb2-ch-mut4``)
     - 20 of 20 (``tb3-ch-mut2``, ``tb4-ch-mut``, ``tb5-ch-mut``)
     - 14 of 20
   * - ``celestite``
     - all
     - 26 of 30 (``tb3-ce-mut``)
     - 27 of 30 (``ci-16``, ``tb4-ce-mut``, ``tb5-ce-mut``)
     - 26 of 30
   * - ``celestite``
     - control
     - 15 of 20 (``tb3-ce-mut``)
     - 17 of 20 (``ci-16``), 18 of 20 (``tb4-ce-mut``, ``tb5-ce-mut``)
     - 14 of 20

Runs ``tb4-ce-mut`` and ``tb4-ch-mut`` are the sign-off runs of bench,
coverage, gate simulation and mutants of both levels (``--record``) with
the bench repairs below. There top mutant 91 (lane 0's empty flag held
clear) is caught by ``errors``, whose lane faults now fall in other cycles:
in channel 1 ``LANE_ERRORS`` stayed at 1 after lane 1 lost a beat. It had
survived the earlier runs, and the reason once given for that (no port
could show it) was wrong for a lane that loses a beat.
Runs ``tb5-ch-mut`` (1,829 s) and ``tb5-ce-mut`` (2,595 s), with the
``REF_INTERVAL`` rounds of ``bridge`` and the output wait limit of 2000
cycles, passed bench, coverage, gate simulation and mutants at both levels
and left the same survivors.
Runs ``tb6-ch-mut`` (1,152 s) and ``tb6-ce-mut`` (1,876 s), with the
output wait bound taken from each run's settings, did the same.
Run ``ci-16`` is the continuous integration run on a clean clone of the
commit that added the top entries case of ``order``. Top mutant 104 is
caught there. Two mutants of the control draw were proved to change no
output and were replaced by others.

The partition's survivors of ``tb2-ch-mut4`` in the window were caught in
``tb3-ch-mut2`` as follows. The entry numbers come from the mutated
netlist, not from the source line alone.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - mutant
     - change
     - caught by
   * - 17
     - entry 7 of the bank test of a new READ inverted
     - busy banks case, ``order``: READ of a slot before its WRITE
       (read order)
   * - 21
     - bank bit 1 of a WRITE stored in entry 23 stuck at 1
     - full window, ``order``: linking
   * - 25
     - the same-bank test of entries 15 and 19 reads entry 14
     - busy banks case with three heads between, ``order``: read order
   * - 28
     - entry 10 always older than entry 8 in the select
     - full window, ``order``: a READ with no entry chosen, bank cycle
   * - 29
     - a new WRITE eligible only while its bank has an older entry
     - ``full``: bank order; the held READ case of ``order`` also catches
       it with the other window cases left out (a trial build)
   * - 95
     - entry 22 takes the WRITE bus rule inverted
     - full window, ``order``: command spacing
   * - 105
     - age of entries 16 and 19 updated only when neither is new
     - full window, ``order``: bank cycle
   * - 106
     - age of entries 0 and 11 updated only when neither is new
     - full window, ``order``: read target

The cases below were added for the classes that earlier runs left alive.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - class
     - case
   * - ``T_WL`` taps of the write sequencer
     - ``+write_latency`` on ``mix`` and ``apb``: every latency from 4 to 20
       in some channel, write lanes checked against each one
   * - single-error correction at one codeword position
     - the position sweep of ``fills`` and ``full``
   * - ``test_mode`` bypass of the reset synchronizers, clock muxes
     - the ``test_mode`` phase of ``apb``
   * - age matrix, eligibility and same-bank blocking of the window
     - the window cases and WRITE-ahead rounds of ``order``, the slowed
       phases of ``full``, the bank order and read target checks
   * - reset of the write sequencer's delay line (top mutant 95)
     - the 30 ns resets under ``scan_clk`` in ``apb``, each right after a
       WRITE, with the write lanes checked after them
   * - order of an enqueue held behind a dequeue of its queue, once the
       entry's mask is registered (top mutant 19)
     - the held dequeue rounds of ``order``, where the output of the
       empty queue is compared with the model

Some mutants change nothing that the ports can show while the inputs keep
to the interface document, so no case can catch them:

* lane 0's synchronized write pointer and its FIFO depth check in
  ordinary traffic: the common read pointer moves only when both
  lanes hold a beat, and the data of lane 0 is already in its FIFO two
  ``clk_core`` edges after lane 1's pointer moved, because the lanes are
  within one cycle.
  A stage of lane 0's pointer synchronizer held at its reset value
  (partition mutant 2) makes lane 0 look empty for a cycle in mid-burst
  with one beat held. The pop then waits for the next beat of the burst,
  which always comes, and the response leaves a cycle later. The top
  bench has no bound on that latency. The partition's unit bench has one
  and fails on the mutant (run ``sync-held``);
* the first stage of an ``rqk`` reset synchronizer left unreset
  (partition mutant 13), or its ``test_mode`` select stuck (top mutant
  102): the lane leaves reset one or two ``rqk`` edges apart. In
  functional operation no beat can arrive then, because the reset of at
  least 27 cycles outlasts the longest read (16 cycles and four beats),
  and in ``test_mode`` the first stage is bypassed. A stuck select shows
  only under ``scan_clk``, where the 30 ns reset lasts three cycles and a
  burst in flight arrives after it. The unchanged design then builds a
  response from that burst with no READ outstanding, so such a case fails
  with or without the mutant (see Not covered). The partition's unit
  bench drives stray beats up to the second ``rqk`` rise after a reset
  and fails on mutant 13 (run ``lane0-stage1``);
* a missing reset of the partition's write-buffer credit register (top
  mutant 7): the partition is held in reset for at least two
  ``clk_core`` cycles, also under ``scan_clk``, and the release pulse
  that the register would carry over is cleared by the first of them.
  At the partition's ports the pulse shows in the first cycle of the
  reset, and the unit bench fails on it (run ``credit-reset-wbuf``);
* a pool macro's read enable stuck high (top mutant 8): its output is
  used only in the cycle after an enabled read;
* the early load of the bridge's read data register on a channel access
  (top mutant 90): it is loaded again before the acknowledge, and
  ``apb_rdata`` takes it only when a transfer completes. The unit bench of
  ``apb_regs`` passes with it too (run ``rdata-early``);
* in-bank order between a READ and another request for a different
  slot, which neither data nor the bank order of WRITEs shows.

The tie rule of a response merge is not in that list. With the tie always
given to one partition (top mutant 14, which in the mutated netlist gives
every tie after the first to the south partition), the top bench passes,
and a partition is still refused for at most two cycles in a row. A
breadth-first search of every state of merges 0 and 1 and the bank
selection, with each partition presenting at most once every four cycles
(``model/merge_refusal.py``), reached 4,480 states without the mutant
and 4,000 with it, and the longest refusal in both was two cycles. At a
spacing of three cycles, which a partition never produces, it finds a lost response in both. The search runs on a
hand-written model of the merges and the bank selection, not on the RTL
itself. Only the order of two tied bank writes then differs by a cycle,
which the top's ports leave open, so no case of the top bench can catch
it. The merge's unit bench now checks the tie rule at the merge's own ports
and fails on this fault at seeds 1 to 3 (run ``tie-south``), and it passes
on the RTL in run unit-03. The sign-off's mutant check runs the top bench,
so it still counts mutant 14 as a survivor.

Top mutant 104 gives entry 22 of the window the wrong age against entry 9
(``age`` bit 183 in the mutated netlist) when entry 22 is written while
entry 9 holds a request. The last case of ``order`` fills the window with
READs and WRITEs of one bank in the fifth, tenth and top free entries
(entries 4, 9 and 22), so the mutant writes the youngest WRITE before an
older one, and the bank order check fails (``+test=order +seed=4``, also
seeds 1 to 3).

Unit benches of the reorder buffer
----------------------------------

``tests/unit/top/rob_tb.sv`` drives the reorder buffer alone and checks every
output against a model of its own in every cycle: the order indexes,
``order_full`` and ``oldest_index``, the read permissions and the tag taken,
the bank writes and the bank selection, the return pick and every ``ret_*``
field, and the release with its data and flags. Each case runs alone
(``make -f tests/unit/top/Makefile run``).

.. list-table::
   :header-rows: 1

   * - case
     - what it sets up
   * - ``one_channel``
     - dequeues of one channel until younger ones stop at 31 tags and the
       oldest takes the 32nd
   * - ``all_channels``
     - every channel full at once: 256 order places, 249 words in flight
   * - ``parked``, ``empties``
     - unresolved places ahead of resolved ones; empty dequeues among full
       ones
   * - ``uncorrectable``
     - uncorrectable responses, their error flags at return and release
   * - ``both_banks``
     - responses on both banks in every cycle; ``rsp_ready`` low at most two
       cycles in a row
   * - ``release_order``, ``release_reservation``, ``mixes``, ``reset``
     - in-order release against output credit, the reserved tag, random
       mixes, and a reset in mid-traffic

Eleven faults seeded into a copy of the RTL by
``tests/cases/reorder_benches/faults.py`` each make these benches or the
queue engine's fail. All 256 words cannot be in flight at once: only the
oldest dequeue may take a channel's last tag, so at most one channel holds
32 cells and the others 31. The return pick takes the lowest channel first
and gives no bound on a return's wait; the longest seen was 218 cycles in the
``both_banks`` burst.

Other unit benches
------------------

``make unit`` runs every unit bench with its lint, outside CI: the top's
request, response, egress and register units with the reorder buffer
(``tests/unit/top``), the queue engine (``tests/unit/queue_engine``) and the
partition (``tests/unit/channel``). A bench passes only on its own PASS line
or exit status and with no assertion of the RTL fired.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - bench
     - what it checks
   * - ``tm_egress_tb``
     - every cell in order with its data, queue and flags under offer and
       ready rates from full to 5%, a 200-cycle stall and a reset in
       mid-traffic; full rate at 100/100 and a cell in every ready cycle
       at 100/50
   * - ``req_spine_tb``
     - each channel's requests in order with their payloads, no window or
       write-buffer overrun, no read ahead of an earlier write, reads in
       the next cycle; a frozen write buffer holds only its own channel
   * - ``rsp_merge_tb``
     - two merges and a bank selection: responses in order with their
       fields, the longest refused partition first, a tie to the partition
       not loaded the last time both presented, and ``rsp_ready`` low at
       most two cycles in a row over all 256 phases of four partitions at
       their peak and with random gaps
   * - ``three_cycle_spacing``
     - responses three cycles apart, which a partition never sends, must
       stop the merge at its assertion (two runs)
   * - ``apb_regs_tb``
     - error responses in core reset, initialization and on unmapped
       addresses; reset values, read-back of the channel registers over the
       shared bus; the counters over 5,000 cycles of increments, reads and
       clearing writes against a model timed from the ports alone, each
       clear at the start edge of its write;
       saturation; resets of either domain at ten offsets of a transfer,
       ``apb_ready`` low at every ``pclk`` edge with ``presetn`` low, also
       with ``presetn`` falling at 60 points of a held channel read; the
       bridge's two reset nets changing only at an edge of their own clock;
       no register-bus write to a channel that was not sent it, also under
       an emulated skew of the bridge's core reset
   * - ``queue_engine_tb``
     - twelve tests of the queue engine with a stand-in for the reorder
       buffer and the spine, from random register contents: every output
       in order per queue, no slot reused before its release, every miss
       flag set and cleared by its own miss and return, each truncation
       three cycles after an uncorrectable return of a missed head and none
       after one of a cached head, initialization within 1,100 cycles,
       4,096 slots accounted for
   * - ``channel_tb``
     - fourteen runs of the partition against a PHY and RLDRAM model with
       drifting ``rqk``: write beats against the bench's own SEC-DED, bank
       timing, refresh, addresses, responses in READ order with their
       flags, each shown L + 9 or L + 10 edges after its READ, the data of
       uncorrectable responses against the bench's decoding of the beats
       received, credits, reset in mid-traffic and in cycles with credits
       due, an extra beat on lane 1 and then on lane 0 with
       ``stat_lane_error`` for each later burst, a beat lost on lane 0, on
       lane 1 and again on lane 0 with that burst and each later one
       flagged, beat 0 among READs four cycles apart, beat 0 lost after an
       idle gap with every burst flagged from the lane's next gap on, stray
       beats up to the second ``rqk`` rise after a reset, REF_INTERVAL
       written to 0 three times with refreshes due and a REFRESH allowed up
       to the third cycle in which it holds 0, the ``T_WL`` clamp
   * - ``ecc_tb``
     - the encoder against a reference code; every single-bit error
       corrected, 300 double errors flagged
   * - ``gray_step``
     - the lane pointer's one-bit step assertion, passing on the lane code
       and failing on a code whose wrap changes three bits

Run unit-04 (``make unit`` on commit 1ee4bc5 with the bench changes
described below, 4 threads, seed 1, 72 s with the build folders of earlier
runs in place) failed. Every bench of the top, both runs of
``three_cycle_spacing``, the partition's lint, ``ecc_tb`` and ten of the
eleven runs of ``channel_tb`` passed. Run ``lost`` failed, as described
below, and stopped ``make unit`` before ``gray_step`` and the queue engine,
which then passed when run on their own. ``apb_regs_tb`` also passed at
seeds 2 and 3.

In run ``lost`` lane 1 loses the first beat of a burst, and the next burst
follows on that lane with no idle cycle. The lane's beat counter restarts
after the lost cycle and is not restarted before the next burst, so its
``first`` flags move with its beats and the two lanes' flags agree in every
beat of the damaged burst. ``stat_lane_error`` stays low with that
response (tag 22, cycle 3957), although the partition's specification
requires every burst after a lost beat to be flagged. The response is still
uncorrectable through its code. This was finding L1 of the design review.
``make unit`` now runs every bench after a failure and fails at the end.
So run unit-05 (the same build with that target, 102 s) ran them all.
Every bench and run passed but ``lost``, which failed with the same two
errors: ``stat_lane_error`` low with the first cycle of tag 22 (cycle
3957), and 59 lane error pulses for the 60 bursts after lane 1 lost
beat 0.

Run unit-03 (``make unit`` on commit 4551cda with the bench changes
described below, 4 threads, seed 1, 149 s) passed every bench and both runs
of ``three_cycle_spacing``. The changed benches of the top and the queue
engine also passed at seeds 2 and 3, and ``channel_tb`` passed 54 further
runs, seeds 11 to 16 in nine settings of its run options.
Run unit-02 (commit e12ef38, 165 s) and run unit-01 (commit 9ab1cdd) passed
as well, before these changes.
Before that run, the partition's and the queue engine's lint stopped on the
simulator's newer warning about the assertion enables, which start at 0 and
are set by the first reset, and the partition's benches could not create
their build folder. Both were fixed in the bench makefiles.

The same reading found checks that could not fail, and each was repaired
and then seen to fail on a copy of the unit's RTL with one fault planted:

* ``apb_regs_tb`` sampled ``apb_ready`` once, with ``apb_sel`` low, to show
  that no transfer completes during ``presetn``. It now holds a transfer
  through nine ``pclk`` cycles of ``presetn`` and samples each one (seen to
  fail with the APB front end reset by the core's reset instead).
* After ``presetn`` alone it read back only a channel register. It now
  reads STATUS, the four counters and TRUNC_QUEUE, set to known values
  first (seen to fail with each of them cleared by ``presetn``).
* It checked saturation on LANE_ERRORS only. All four counters are now
  forced near the top and driven past it (seen to fail with each wrapping).
* ``req_spine_tb`` printed the cycles of the frozen write buffer without
  testing them. It now requires both ``wr_ok`` and ``rd_allowed`` of that
  channel low in all 500 cycles (seen to fail with the held write released
  after 128 cycles), and in the phase of scarce window credits a read sent
  alone must take the last credit (seen to fail with reads allowed only at
  two free credits).
* No unit bench checked that a stalled output holds. ``tm_egress_tb`` now
  requires ``tm_cell_valid`` and its payload to hold while
  ``tm_cell_ready`` is low, and ``channel_tb`` the same of ``rsp_valid``
  and the response (seen to fail with the output registers loaded while
  stalled, and with valid withdrawn).
* The 5% ready phase of ``tm_egress_tb`` printed its rate only. It now
  requires a cell in every ready cycle after the first ten (seen to fail
  with valid withdrawn after 16 stalled cycles).
* ``channel_tb`` now fails on ``stat_lane_error`` without a slipped lane
  and on a REFRESH while REF_INTERVAL is 0 (seen to fail with lane errors
  reported for uncorrectable bursts, and with refresh never disabled).

Further checks were then added for weaknesses that this section listed.
Each was seen to fail on a copy of one RTL file with one fault, kept
outside the repository, on which the bench before the change passed:

* ``rsp_merge_tb`` now gives each tie of the load selection to the
  partition not loaded the last time both presented, and fails on top
  mutant 14's fault, ``south_first`` updated as if the north partition had
  been loaded, at seeds 1 to 3 (run ``tie-south``).
* ``tm_egress_tb`` now requires a cell in every ready cycle of its 100/50
  phase, and fails on an output that skips a cycle at every eighth time it
  is freed with one cell in the skid and none arriving (run
  ``egress-bubble``).
* ``channel_tb`` now requires each response L + 9 or L + 10 edges after its
  READ, as the partition's specification gives, with L the read latency of
  the later lane. It fails on ``rsp_valid`` raised a cycle after the
  response register is loaded (run ``rsp-late``).
* It now compares the data of every uncorrectable response with the beats
  received, inverted at the syndrome's position when the parity is odd, and
  fails on a decoder that inverts that bit also at even parity (run
  ``double-flip``).
* The slip run now requires ``stat_lane_error`` with the first cycle of
  every response after the slip and at no other time, and fails on a lane
  error taken from the first beat alone, which misses the first burst
  (run ``lane-first-beat``).
* Every run now ends with REF_INTERVAL at 1, so that refreshes are due,
  and then writes it to 0. It fails on a refresh counter that keeps its
  due refreshes when REF_INTERVAL is 0 (run ``ref-keep``).
* ``queue_engine_tb`` now requires a truncation of the same queue three
  cycles after each uncorrectable return of a missed head and at no other
  time. It fails on a truncation pulse of two cycles (run
  ``trunc-twice``). The ``truncation`` test now also returns uncorrectable
  bursts of heads whose links are cached, which must not truncate, and
  fails on a return that matches without its miss flag when it is
  uncorrectable (run ``error-match``).
* ``apb_regs_tb`` now models the counters from its ports. An increment
  counts from the second ``clk_core`` edge after the edge that samples its
  pulse, and a clear from its own edge, where it wins over that edge's
  increment. The first model took a clear at any ``clk_core`` edge after
  the setup edge of its transfer up to the edge that raised
  ``apb_ready``, and a read as the value after any edge in that span. It
  failed at seeds 1 to 3 on a global write that the core half repeats
  while it sees ``req``, so that the clear lands after the transfer has
  completed (run ``clear-repeat``). Clears are now timed to the cycle, as
  described below.
* Its master samples ``apb_ready`` at every edge of a transfer and fails
  on ``apb_ready`` at an edge with ``presetn`` low. A transfer cut by
  ``presetn`` returns the master to idle, and ``apb_ready`` and
  ``apb_slverr`` must then stay low up to the first edge after ``presetn``
  rises. This fails on a front end that answers a transfer in progress with
  an error response in its first reset cycle (run ``ready-in-reset``).
* ``channel_tb`` has two new runs, ``lost`` and ``lost_middle``, in which
  lane 0 and then, after a reset, lane 1 lose one beat of a burst, with
  ``rdL_valid`` low in its cycle. Run ``lost`` drops the last beat on lane 0
  and the first on lane 1, run ``lost_middle`` the second and the third.
  Both runs now add a third loss, described below.
  That burst and every later one must be uncorrectable, with their data as
  the decoding of the beats received, and ``stat_lane_error`` must come
  with the first cycle of each of them and at no other time. The last
  burst lacks a beat, so its response must stay due until the reset. Run
  ``lost`` fails on a lane error that ignores a mismatch in beat 3 and so
  misses the burst whose last beat lane 0 lost, at cycle 1682, where the
  unchanged RTL passes (run ``beat3-mismatch``). The old bench passed all
  its runs on that fault.

The counter model of ``apb_regs_tb`` now places each clear at the start
edge of its write. The core half starts at the third ``clk_core`` edge
after the ``pclk`` edge that raises ``req``, which covers the two stages of
the synchronizer and the start cycle. No port shows that ``pclk`` edge. The
bench therefore measures its offset from the setup edge in channel reads,
where ``cfg_sel`` comes two edges after the start, and requires the same
offset in every one of them (0 on the RTL). The offset holds only when the
bridge is at rest, so every timed transfer follows two idle ``pclk``
cycles. A counter write without them stops the bench, as a copy of the
bench whose clears skip them showed (run ``untimed``). The specification
does not give the cycle in which a global read loads its read data, only
that this comes no later than ``ack``, which must rise before the third
``pclk`` edge ahead of the completing one. A read may therefore load at any
``clk_core`` edge from its start edge to the last one before that ``pclk``
edge, two or three edges on the RTL, and returns the counter as it stood
before that edge. At seed 1 the bench makes 81 such reads, 16 clears and 29
timed channel reads. Each fault below was planted in a copy of the unit's
RTL kept outside the repository.

.. list-table:: Runs of the timed counter model
   :header-rows: 1
   :widths: 18 42 40

   * - run
     - fault
     - result
   * - ``counter-long``
     - a third register on every counter input and on ``trunc_queue``
     - fails at seeds 1 to 100; the bench before the change passed seeds
       1 to 20
   * - ``counter-short``
     - the first register of those inputs bypassed
     - fails at seeds 1 to 100; the bench before the change passed seeds
       1 to 20
   * - ``clear-repeat``
     - a counter write repeated while the core half sees ``req``
     - fails at seeds 1 to 3
   * - ``req-late-odd``
     - ``req`` raised one ``pclk`` edge late for odd word addresses
     - fails at seeds 1 to 3 on the offset of the second channel read
   * - ``rdata-early``
     - top mutant 90, the core read data register also loaded in the
       start cycle of a channel access
     - passes at seeds 1 to 3, with every output of the unit the same in
       every cycle as on the RTL

Run unit-top-02 (``make -k -f tests/unit/top/Makefile all`` on commit
59ff4c2 with these changes, 4 threads, seed 1, 31 s with the build folders
of an earlier run in place) passed the lint and every bench of the top,
with the ten cases of ``rob_tb``. ``apb_regs_tb`` passed at seeds 2 to 100
as well.

Run chan-07-unit (``make -k -f tests/unit/channel/channel.mk unit`` with
the changes below, 4 threads, 46 s from an empty build folder) passed the
partition's lint, ``ecc_tb``, ``gray_step`` and twelve of the thirteen runs
of ``channel_tb``. Run ``lost`` failed with the same two errors as in run
unit-05. Run chan-07-base, the same target before the changes, also took
46 s and passed ten of the eleven runs, all but ``lost``. The runs that
were there before keep their cycle and request counts. Run chan-07-seeds
made ``slip``, ``credit_reset`` and ``lane_reset`` at seeds 1 to 8 in seven
settings, and the slow setting without them at seeds 1 to 12 with the
bench before and after the changes. Each new case below was seen to fail
on a copy of the RTL with one fault, kept outside the repository. The
bench before the change passed each of these faults in every run but
``lost``, which failed with its own two errors.

* ``slip`` now adds the extra beat on lane 1 and then, after a reset, on
  lane 0, with the same checks for each. It fails on a lane error that
  ignores the burst after lane 0 has held a burst start alone for four
  cycles (run ``lane0-extra``, cycle 2062). A lane error that ignores a
  mismatch in beat 1 in which only lane 0 shows a burst start already
  fails ``lost_middle`` with the bench before the change (run
  ``lane0-beat1``), because lane 0 losing beat 1 gives the same flags as
  an extra beat on lane 0.
* The new run ``credit_reset`` records 300 cycles of traffic after a reset
  and the register writes. It then makes the same reset and writes three
  times, replays the traffic, and lowers ``rst_n`` so that its first edge
  starts a recorded cycle with both credits, one with ``credit_wbuf``
  alone and one with ``credit_win`` alone, each at least 40 cycles into
  the traffic (cycles 42, 51 and 40 at seed 12). The reset check of every
  cycle then covers those cycles. It fails on top mutant 7,
  ``credit_wbuf`` following its input through the reset, at cycles 1018
  and 1180 (run ``credit-reset-wbuf``), and on the same fault of
  ``credit_win`` at cycles 1018 and 1331 (run ``credit-reset-win``). The
  old bench's reset in mid-traffic in ``reset`` passed both.
* The replayed commands, addresses and credits must equal the recorded
  ones up to the reset. This fails on a refresh interval counter that
  keeps its count through a reset (run ``replay-refresh``).
* The new run ``lane_reset`` makes eight resets with nothing outstanding.
  Both lanes drive stray beats from four cycles before ``rst_n`` rises up
  to the second ``rqk`` rise after it. No response or lane error may
  follow, and the traffic after each reset must return correct data.
  ``rst_n`` rises at least 100 ps away from every ``rqk`` rise, so the
  simulator's order of events in one time step cannot decide which rise
  is the first. The case fails on partition mutant 13 in lane 0 alone
  (run ``lane0-stage1``, cycle 565) and in both lanes (run
  ``stage1-both``, cycle 566). A copy of the bench that also drives the
  third rise fails on the unchanged RTL, as the specification requires.
* The counts that show these cases ran (stray beats at both rises of both
  lanes, a recorded cycle of each kind, a rise of ``rst_n`` clear of the
  ``rqk`` rises, a response after each reset) each fail on a copy of the
  bench that breaks them.
* The PHY model no longer requires the data of a READ to have been written
  when that data is fetched during a reset, because the reset can cut the
  beats of the WRITE. A replay in ``replay-refresh`` had failed on that
  case before.

Partition mutant 2 holds stage 2 of the synchronizer of bit 3 of lane 0's
write pointer at 0. The response latency bound fails on it in every run but
``stream``, with the bench before these changes as well (run
``sync-held``). In ``default`` the first late response is shown 23 edges
after its READ at a read latency of 12 (cycle 103), and the responses span
22 to 23 edges against 21 to 22 on the unchanged RTL. Where lane 1 is a
cycle later (``stream``, ``errors``, ``slow`` and ``lost_middle``), lane 1
sets the pop and hides the delay in most or all bursts.

``channel_tb`` now takes REF_INTERVAL from the register bus pins. A write
reaches the register one edge after the edge that samples ``cfg_sel``, so
the register holds 0 from the second cycle after the access. A REFRESH may
be on ``ca_cmd`` up to the third cycle in which it holds 0, as the Refresh
section of the partition's specification allows, and a later one fails in
any run while the register stays 0. The last phase writes REF_INTERVAL to
1 and then to 0 three times, with refreshes due each time. The first write
of 0 lands where the traffic leaves it. The other two are timed from a
REFRESH on ``ca_cmd``, which comes every other cycle at REF_INTERVAL 1, to
put refreshes in the first and third cycles at 0 and then in the second
alone, and the bench fails when they land elsewhere. The traffic before
the phase is unchanged.

Run chan-ref-unit (``make -k -f tests/unit/channel/channel.mk unit`` with
this change, 4 threads, 41 s from an empty build folder) passed the lint,
``ecc_tb``, ``gray_step`` and twelve of the thirteen runs of
``channel_tb``. Run ``lost`` failed with its two listed errors. Run
chan-ref-base, the same target before the change, took 46 s with the same
result. The slow setting below is ``T_RC`` 31, ``T_TA`` 15, ``T_WL`` 20
and a read latency of 16. Seed 9 in it passed the bench before the change
as well. Each fault was planted in a copy of one RTL file kept outside the
repository.

.. list-table:: Runs of the REF_INTERVAL 0 phase
   :header-rows: 1
   :widths: 20 40 40

   * - run
     - RTL or bench
     - result
   * - chan-ref-seeds
     - unchanged RTL, the slow setting at seeds 1 to 12 with and without
       the lane offset and 800 requests of run ``slow``, and
       ``credit_reset`` with 300 requests in that setting at seeds 1 to 8
       with and without the lane offset
     - all 40 pass. Without the lane offset, the bench before the change
       failed seed 4 (cycle 1997) and ``credit_reset`` seed 3 (cycle 2307),
       each on a REFRESH in the third cycle at 0
   * - chan-ref-late
     - the due count of ``refresh`` cleared one edge late, through a
       registered enable
     - every run fails with a REFRESH in the fourth cycle at 0 after the
       write timed for the second (cycle 2582 in ``default``, 2150 in
       ``slow``), and ten runs also after the first write
   * - chan-ref-keep
     - the due count kept while REF_INTERVAL is 0
     - every run fails from the fourth cycle at 0 on
   * - chan-ref-one-cycle
     - unchanged RTL, a copy of the bench that allows a REFRESH only in
       the first two cycles at 0
     - every run fails after the write timed for the first and third
       cycles (cycle 2171 in ``default``, 1739 in ``slow``)
   * - chan-ref-untimed
     - unchanged RTL, a copy of the bench with the two timed writes
       swapped
     - every run fails both timing checks
   * - chan-ref-old-late
     - the bench before the change on the fault of chan-ref-late
     - every run fails. In ``slip``, ``lost`` and ``order`` it fails on a
       REFRESH in the third cycle at 0, which is allowed

``apb_regs_tb`` checks that no transfer is accepted while ``presetn`` is
low with a TIMING read of a channel that the master holds through the
reset, ``apb_sel`` and ``apb_enable`` high. ``presetn`` falls at one of 60
points, 200 ps plus 750 ps per point after the setup edge, and stays low
for 30 ns. The points lie 50 ps to 4.95 ns ahead of a ``pclk`` edge and
meet every cycle of the transfer. ``apb_ready`` must be low at every
``pclk`` edge with ``presetn`` low. After the reset the slave takes the
held transfer again as a new one, which must return the register's value
without ``apb_slverr``.

A race between two paths of one reset net cannot occur in a zero-delay
simulation, so the bench checks the bridge's resets in two ways:

* ``bridge_core_rst_n`` may change only in a time step with a rising edge
  of ``clk_core``, and ``bridge_pclk_rst_n`` only in one with a rising edge
  of ``pclk``. This holds when each net is a register behind its
  synchronizers, and it is checked through the whole run. In addition, 27
  resets (``rst_n``, ``presetn`` and both, each 20 ps, 40 ps and 150 ps to
  1.05 ns in steps of 150 ps ahead of the edge) are placed before the
  ``clk_core`` edge at which the core half starts a channel read, timed
  from the start offset that the bench measures at rest.
* For the effect, the bench emulates a path skew. While the emulation is
  on, a fall of ``bridge_core_rst_n`` between two ``clk_core`` edges forces
  ``core_start`` to its value before the fall and ``cfg_start``, the
  enable of the first register-bus stage's clock gate, low until just
  after the next edge. The channel select then takes a start that the gate
  does not see. The sequence writes BASE of channel 3 and then reads BASE
  of channel 5 with ``presetn`` falling 20 ps or 50 ps before the start
  edge. Exactly one register-bus pulse must reach channel 5, and every
  register-bus write, here and in the rest of the run, must carry a
  channel, address and value that the master sent to that channel.

The emulation acts only when the net changes between edges. On a bridge
whose reset nets are registers it never acts, and the check then sees the
design as it is, whereas a force applied at every reset would fail a
correct bridge as well.

Run ``lost`` of ``channel_tb`` now has a third loss. After a reset, lane 0
loses beat 0 of a burst. Beat 0 lost on lane 1 in the second loss is
placed the same way: 100 mixed request cycles are followed by 40 cycles of
reads alone, and the first READ of that stream that comes four cycles
after the previous READ on ``ca_cmd`` loses the beat. The bench requires
the next READ four cycles later as well, so the lane has no idle cycle on
either side of the lost beat and stays a beat behind afterwards. From that
burst to the reset every response must be uncorrectable with
``stat_lane_error``. Run ``lost_middle`` gets beat 2 lost on lane 0 at any
spacing as its third loss.

The new run ``lost_gap`` writes 64 slots, leaves the lanes idle for 20
cycles and then reads those slots alone for 60 request cycles, so that the
READs come four cycles apart. Lane 0 loses beat 0 of the first burst, which
follows the idle gap. The reads stop until the lanes are idle, and a second
stream follows. The partition's specification flags such a loss only from
the lane's next gap on. The bench counts lane 0's beats and requires every
burst that takes a beat driven after the lane's next idle cycle to be
uncorrectable with ``stat_lane_error``. The bursts before it are the
specification's limit, decoded by the code alone. They must come without
``stat_lane_error`` and with the flags and data that the code gives for
the beats received, and the run prints how many of them were not
uncorrectable.

The PHY model drives the first beat of a burst whose READ came four cycles
after the previous READ right after the last beat of the burst before it,
because the interface's Read lanes section puts no gap between such
bursts. Timed from its READ alone, that beat comes one rise late each time
the drifting phase of ``rqk`` passes the beat's time, and the partition
takes that gap as a lost beat. A copy of the bench without the rule failed
runs ``default``, ``lost``, ``stream`` and ``lost_gap`` on the RTL of
commit 7d7747d with lane errors, the first at cycle 102 of ``default`` (run
``nochain``). A burst that lost its last beat does not pull the next one
forward.

The runs below were made with 2 threads at seed 1 (seed 14 for
``lost_gap``). They name the RTL they ran on: that of release 1.0.5, or
that of commit 7d7747d, which has the partition's gap bit and the bridge's
reset registers. Each planted fault sits in a copy of one RTL file kept
outside the repository.

.. list-table:: Runs of the reset and lane checks
   :header-rows: 1
   :widths: 20 30 50

   * - run
     - RTL
     - result
   * - tbunit-apb-base
     - release 1.0.5, ``apb_regs_tb``
     - fails. ``apb_ready`` high with ``apb_slverr`` low at the first
       ``pclk`` edge of ``presetn`` at 6 of 60 points, those falling 25.70
       to 29.45 ns after the setup edge, in the cycle before the completing
       edge. A reset net of the bridge changed between edges at 27 of 27
       resets, 78 times in ``clk_core`` and 88 in ``pclk`` up to then. Both
       cut reads left channel 3's BASE value in BASE of channel 5. Seeds 2
       and 3 give the same counts
   * - tbunit-apb-after
     - 7d7747d, ``apb_regs_tb``
     - passes at seeds 1 to 5, with 0 of 60 points, no change of a reset
       net between edges and the skew emulation never acting
   * - tbunit-chan-base
     - release 1.0.5, ``channel_tb``
     - thirteen of fourteen runs pass. ``lost`` fails with 75 errors:
       22 lane error pulses for 43 bursts after lane 1 lost beat 0 (first
       at tag 30, cycle 4033) and 3 for 41 after lane 0 lost beat 0.
       ``lost_gap`` passes, flagging from the gap on as 7d7747d does
   * - tbunit-chan-after
     - 7d7747d, ``channel_tb``
     - all fourteen runs pass. In ``lost_gap`` 36 bursts came between the
       lost beat and the gap, 7 of them not uncorrectable, and 39 were
       flagged from the gap on, as on release 1.0.5
   * - gap-beat3
     - lane error ignored in beat 3, on release 1.0.5 and on 7d7747d
     - ``lost_gap`` fails on both at cycle 1937, with ``stat_lane_error``
       low for tag 17, the burst across the gap
   * - gap-nocorr
     - ``rsp_corrected`` never set, on release 1.0.5
     - ``lost_gap`` fails at cycle 1807 on flags 00 where the code gives
       10 for a burst before the gap

Run tbunit-top-all (``make -f tests/unit/top/Makefile all`` on 7d7747d, 2
threads, seed 1, 179 s with ``apb_regs_tb`` already built) passed the
lint, every bench of the top and the ten cases of ``rob_tb``. Run
tbunit-chan-unit (``make -f tests/unit/channel/channel.mk unit`` on
7d7747d, 2 threads, 78 s with the build folder of earlier runs in place)
passed the lint, ``ecc_tb``, the fourteen runs of ``channel_tb`` and
``gray_step``. The channel makefile takes its thread count in
``SIM_FLAGS``, which these runs set with ``-j 2``. The top makefile now keeps the
simulator's model functions whole, because a split of the long initial
block of ``apb_regs_tb`` between a fork's set-up and its branches does
not compile.

These weaknesses of the unit benches remain:

* ``rsp_merge_tb`` checks the tie rule of the load selection, but its
  bank selection is a model of the reorder buffer's, not the RTL, so the
  bank selection's tie rule is not checked on the RTL by this bench.
* ``apb_regs_tb`` takes a counter read as the value after any of two or
  three ``clk_core`` edges, because the specification leaves the cycle of
  a global read between the start and ``ack``. A counter input path one
  cycle shorter then reads like the value one edge later, so it is seen
  only in reads after a clear. With the clearing writes of the random
  phase removed, the bench passed ``counter-short`` at seeds 1 to 5 (run
  ``short-noclear``). The start edge rests on the offset of ``req`` taken
  from channel reads at rest, and only transfers after two idle ``pclk``
  cycles are timed. The saturation test still forces the counters inside
  the unit near the top.
* The reset checks of ``apb_regs_tb`` name nets inside the unit
  (``bridge_core_rst_n``, ``bridge_pclk_rst_n``, ``core_start`` and
  ``cfg_start``). The skew is emulated only between the channel select and
  the first bus stage's gate, with ``presetn``. The other registers behind
  the core reset net (access state, ``ack``, counter clears) and the
  ``pclk`` side's choice between completion and abandonment are covered
  only by the check that the two nets change at edges, which sees the
  cause and not the effect.
* ``tm_egress_tb`` prints the rate of its 60/70 phase without a bar,
  because the credit loop rather than the two percentages sets it (1,589
  to 1,684 cells over seeds 1 to 20).
* ``channel_tb`` decodes uncorrectable responses with its own copy of the
  code, written from the same reading of the interface as its encoder.
  After a lost beat each response waits for a beat of the next burst,
  which the specification does not time, so only its earliest edge,
  L + 9, is checked. The credit resets reach only the first cycle of each
  kind in one recording, and ``lane_reset`` never raises ``rst_n`` in the
  time step of an ``rqk`` rise, which the specification leaves open.
* ``lost_gap`` passes on the partition of release 1.0.5 as well, which
  flags that loss from the lane's next gap on too, so it was seen to fail
  only on planted faults. Its limit depends on the gap that the read
  stream leaves, and only one loss after a gap, on lane 0, is made. The
  losses of beat 0 among back-to-back bursts rely on a read stream in
  which the next READ comes four cycles later, which the bench checks but
  does not force.
* The ports do not show whether a REFRESH in the first three cycles at
  REF_INTERVAL 0 was pending before the write, so an extra refresh there
  passes. The two timed writes rely on refreshes every other cycle at
  REF_INTERVAL 1, which lies outside the field's range and whose refresh
  timing the specification does not give, and fail their
  timing checks if that changes.
* ``queue_engine_tb`` checks ``wr_next`` and ``resolve_pointer`` only
  through the output data and reads some state inside the unit. The
  truncation check takes the misses from the link cache's miss signal, as
  the miss flag check does, because the ports do not show a miss.

Checks seen to fail
-------------------

Every group of checks was seen to fail on a behavioural stand-in of the
block (kept outside the repository) with one fault planted at a time. The
faults were wrong check bits in every WRITE burst, write data one cycle
late, ``T_RC`` two cycles short, a READ passing an older WRITE to its bank,
one channel without refresh, a 3585th cell accepted, no slverr on unmapped
addresses, a cell output in place of an empty one, and an initialization
of 1150 cycles. Each was caught by the check named for it above. On the
RTL, the reset check caught ready outputs still high at the second rising
edge after ``rst_n`` fell, and the unknown-value check caught an unknown
``tm_deq_ready`` in the four-state simulator. The bank order check was
first seen to fail on partition mutant 29 and the read target check on
mutants 0 and 106, all in run ``tb3-ch-mut2``. The 27-cycle
``test_mode`` resets of ``apb``, shortened to three cycles in a copy of
the bench, failed on the unchanged design with the ``rsp_out`` assertion
"burst without an outstanding READ" (run ``tm-reset-test/short``).

The reset checks of ``apb_regs_tb`` and the lane checks of runs ``lost``
and ``lost_gap`` of ``channel_tb`` were seen to fail on the RTL of release
1.0.5 and on planted faults, as the table of their runs under Other unit
benches gives.

A later reading of the bench's code found checks that could not
fail, and each was repaired and seen to fail on a copy of one RTL file with
one fault, on which the bench before the repair passed: the liveness count
(the release held for 6,000 cycles in the drain of ``errors``), the write
cut by a core reset in ``bridge`` (a transfer abandoned only on
``presetn``), the counter clears (LANE_ERRORS cleared only at zero, a
CORRECTED write clearing UNCORRECTABLE, any counter write clearing
STATUS.TRUNCATED), the writes to unmapped addresses (one carried onto
TIMING), the READ order at the command (a READ passing older WRITEs of its
bank, ``order`` seed 4) and unknown values (an unwritten register ORed into
an output flag, a data bit and a write lane bit, in the four-state
simulator). The WRITE order check was seen to fail only on an address fault
(a WRITE of slot 7 made to slot 8), and the minimum rounds of ``order`` on a
copy of the bench whose rounds cannot be set up. The figures
``refresh_gap_interval32``, ``slow_channel_enq_per_kcycle`` and
``truncations_after_cached_rounds`` now measure what their rows above say,
and moved from 1189, 390 and 31 to 521, 331 and 2; the added register reads
of ``apb`` shift its random traffic, so ``tester_clock_cells`` and
``tester_reset_beats`` moved from 21 and 80 to 16 and 88.
The ``REF_INTERVAL`` rounds of ``bridge`` failed on a bridge whose request
to the core survives a core reset that cuts a write at word offset 2 of a
register block, so that the write is carried out when ``rst_n`` rises (run
``tb5-bridge-fault``). The output wait limit of 2000 failed in ``refresh``
on a reorder buffer that holds its release for 2,800 cycles after 601
releases (run ``tb5-stall-fault``). The bench before these changes passed
both. The output wait bound that replaced that limit failed in
``workload`` at its bound of 801 cycles on a reorder buffer that holds its
release for 900 cycles after 601 releases (run ``tb6-stall-900``). The
bench with the fixed limit passed the same fault with a longest count of
900 cycles (run ``tb6-stall-900-old``). A run in which no output was owed
with ``tm_cell_ready`` high fails, and ``refresh`` did so on a copy of the
bench whose count never runs (run ``tb6-never-counted``).

The passed dequeue rounds of ``full`` failed on a copy of
``tm_ingress.sv``, kept outside the repository, in which an enqueue entry
that is no longer fresh takes its mask of older dequeues from the other of
entries 0 and 1 (run ``tbmut-ingress``, ``+test=full +seed=5``). In the
third round the empty dequeue of queue 37 was not passed, and the bench
reported "channel 4: READ of cell 6216 in cycle 19096, before its dequeue
was accepted", "queue 37: empty output due, seen empty 0" and "queue 37:
cell 6216 due, seen empty 1". The first two rounds passed on that copy.
So did a first version of the rounds whose other enqueues went to any
queue (run ``tbmut-first``), because a fresh enqueue is then taken in the
cycle after its mask is registered, before the fault can change it. The
slowed channel holds the later enqueues in the buffer for longer. On the
unchanged RTL every round reached two such cases, with 44 of its 66
dequeues accepted before the stall (``passed_dequeue_cases`` 6), and all
twelve runs passed, ``full`` now simulating 19,440 cycles (run
``tbmut-whole``).

The output stall phase of ``full``, the edge phase of ``resets`` and the
first-beat phase of ``errors`` were made for three faults of release 1.0.5,
first as runs of their own named ``output_stall``, ``reset_edges`` and
``lane_first_beat``. These runs failed on its RTL (run ``tbtop-before``,
the whole bench on commit 232f989 with these runs) as follows, and passed
on the mended RTL (run ``tbtop-after``).

* ``output_stall``: 3 of the 40 enqueues were accepted and none was
  written within the bound of 451 cycles. In the second round (channel 7,
  the waiting queue at place 10, 397 cycles after the dequeues) 13 were
  accepted and 10 written.
* ``reset_edges``: ``tm_enq_ready`` and ``tm_deq_ready`` were high just
  before the first rising edge after all 11 falls, and ``tm_cell_valid``
  as well after all 4 falls with a cell held. The port check at the first
  edge failed in ``errors``, ``apb``, ``resets`` and ``bridge`` as well.
* ``lane_first_beat``: of the six bursts of channel 3 completed from the
  damaged one on, three came out with ``tm_cell_error`` low (cells 116, 12
  and 20), ``LANE_ERRORS`` did not rise, and ``UNCORRECTABLE`` rose by 3.
  ``LANE_ERRORS`` rose by 1 only after the extra READ that follows a gap.

The phases now run inside ``full``, ``errors`` and ``resets``. Run
``tbmerge-after`` (the whole bench) passed on the mended RTL, and run
``tbmerge-before`` made those three runs on the RTL of commit 232f989. Each
failed there with the message of its phase, besides the port check at the
first rising edge after each core reset (18 times in ``resets``, 3 in
``errors`` and once in ``full``).

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - run
     - message on commit 232f989 (``tbmerge-before``)
     - figure on the mended RTL (``tbmerge-after``)
   * - ``full``
     - "output_stall: 3 of 40 enqueues accepted and 0 written within 451
       cycles with tm_cell_ready low, tm_enq_ready 0". The second round
       (channel 7, the waiting queue at place 16, 182 cycles after the
       dequeues) wrote all 40 in 61 cycles, so only the first round caught
       the fault at seed 5.
     - ``output_stall_enqueue_cycles`` 58,
       ``output_stall_variant_enqueue_cycles`` 61
   * - ``resets``
     - "a port open at the first rising edge with rst_n low after 11 of 11
       falls with valids high and 4 of 4 with a cell held"
     - ``reset_open_points`` 0
   * - ``errors``
     - "channel 0: of 6 complete bursts from the damaged one on, 5 came out
       flagged and LANE_ERRORS counted 0", "channel 0: UNCORRECTABLE
       counted 5 of 6 flagged bursts" and "channel 0: after one more READ,
       6 of 7 bursts came out flagged and LANE_ERRORS counted 1", with the
       unflagged cell 5602 of queue 40 reported by the output check
     - ``lane_first_beat_flagged`` 7

The checks that these cases were reached failed on copies of the bench
(run ``tbtop-copy``, on the same RTL), while the phases were still runs of
their own. With the 40 heads of the output stall rounds taken from every
channel, no accepted dequeue waited for its READ in either round. With
every burst started from its due time alone and the lane clocks drifting
within bursts, one burst of channel 3 in the first-beat case started after
a gap on its lane, and with the
dequeues there paused for 40 cycles after the third, the READ after the
pause came 32 cycles after the one before it.

The bench cannot see whether ``tm_cell_valid`` depends combinationally on
``tm_cell_ready``. The flat timing check of ``make checks`` therefore looks
for any timing path, constrained or not, from that ready input to that
valid output in every session of the top (``runs/flat_timing.rst``) and
fails on one. It found none on the routed top of release 1.0.4 (run checks-05), and it
failed on a copy of that netlist whose output buffer of ``tm_cell_valid``
was fed from ``tm_cell_ready`` (case ``valid_on_ready`` of
``tests/cases/sta_checks/bad_inputs.sh``).

Not covered
-----------

* Saturation of the counters at 0xFFFFFFFF in the top bench (the unit
  bench of ``apb_regs`` forces each counter near the top), and an APB write
  to a counter in the cycle of an increment, which the unit bench's random
  clears can meet but do not count.
* Which cells the lane faults of ``errors`` spoil. The partition's
  specification flags every burst after a lost beat, but ``errors`` still
  takes a cell read from its misaligned lanes as either flagged or
  correct, and does not require its output to come.
* The link-cache hit rate, which is not visible at the ports, and the
  rate that the reference model would predict for other window depths.
* ``scan_en`` and the scan chains, which stay at 0, and ``test_mode``
  outside the last phase of ``apb``.
* Timing values outside the register fields' ranges, and changes of
  ``TIMING`` or ``BASE`` with traffic in flight.
* The ``rqk`` clocks stopping while no READ is outstanding, which the
  interface allows, and lanes of one channel more than one cycle apart.
* A READ burst in flight across a 30 ns ``rst_n`` under ``scan_clk``.
  A trial of this case failed on the unchanged design: the lanes leave
  reset with ``rst_n`` and take the rest of the burst, and an assertion in
  ``rsp_out`` fails because the burst has no READ outstanding. The
  interface document's Resets section now asks for 27 ``scan_clk``
  cycles in ``test_mode`` while a READ may be in flight. The short
  resets of ``apb`` run with enqueues only, and its 27-cycle resets cover
  the case within that rule.
* A READ of a bank before the data of an earlier WRITE to it has arrived,
  which random timing avoids.
* A write of ``BASE`` or ``TIMING`` cut by a core reset with traffic in
  flight. ``bridge`` cuts writes of ``BASE`` with the traffic stopped,
  because one that lands before the reset moves the bursts, and cuts
  writes of ``REF_INTERVAL`` in mid-traffic on one seed.
* Output stalls shorter than the output wait bound while traffic runs,
  and any stall while the lanes of a channel are a beat apart. The bound
  is an estimate summed from the design documents, not a measured worst
  case. In run ``tb6-whole`` it was 762 to 1,831 cycles, and the longest
  wait was 146 cycles (``order``, under a bound of 1,824). A stall of
  several hundred cycles still passes, and in the slowed phases of
  ``order`` and ``full`` one of over 1,600.
* Waits caused by WRITEs that reach a channel after the READ of the
  oldest due cell. The specification bounds neither how long WRITEs four
  cycles apart keep READs off the bus at a ``T_TA`` above 4, nor how often
  a new WRITE may take the channel's holding register ahead of a waiting
  read, so the output wait bound assumes neither happens for long.
* ``crowd_window_rounds`` counts rounds that were set up, not windows seen
  full, which the ports cannot show.
* In the top bench, a lane that loses beat 0 of a burst that follows an
  idle gap, with bursts back to back after it. The specification flags
  those bursts only from the lane's next gap on (the partition's unit bench
  runs ``lost_gap`` on it), and the first-beat phase of ``errors`` loses
  beat 0 only in a burst right behind another. Lane 1 never loses beat 0 at the top,
  and no lane gains a beat.
* A fall of ``rst_n`` in the time step of a ``clk_core`` rising edge.
  Without delays the order of events decides whether that edge sees the
  reset, so the port check at the first edge holds only for falls between
  edges. The edge phase of ``resets`` keeps every fall at least 25 ps from
  an edge.
