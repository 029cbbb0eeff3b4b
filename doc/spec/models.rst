Models
------

The queue protocol is the part of the top whose faults are hardest to find
in simulation, so it is model-checked before the RTL of ``queue_table``,
``link_cache``, ``dequeue`` and ``rob`` is written. Two Murphi models are
checked exhaustively with the Rumur model checker. The message model
follows each enqueue, dequeue and cell through the units as atomic
messages. The pipeline model follows the queue-table pipeline cycle by
cycle. A transaction-level model in SystemVerilog predicts the sustained
rate.

Both Murphi models carry a reference that is kept apart from the modelled
hardware. It holds, for every queue, the slots of its cells in the order
in which the ports accepted the enqueues, and gives every accepted dequeue
its expected result (a slot, or empty) at the moment of acceptance. Each
slot also has a reference owner. The checks are listed below.

.. list-table::
   :header-rows: 1

   * - property
     - check in both models
   * - ownership
     - A slot is free, a tail, a cell, being read or lost, one at a time.
       Every transition asserts the state it leaves. A slot is never
       released while a write to it is pending, and the pool holds
       exactly the free slots.
   * - data
     - A READ finds the burst written in the slot's present life, of the
       dequeue's queue. A dequeue takes the slot that the reference
       expects, or finds the queue empty where the reference does.
   * - order
     - Per-queue order follows from the data check. Outputs leave in
       acceptance order and are checked again against the reference.
   * - unexpected messages
     - A write, read, response, pointer return, link return or release that
       the receiving state does not expect fails an assertion (for example
       a response or a pointer return for a free read tag, or a link return
       to a queue that is not waiting).
   * - deadlock
     - A state with no move other than back to itself is an error. Every
       move that is not a port offer makes progress and the offers stop
       when the buffers are full, so any state from which some accepted
       dequeue can never be answered leads to such a state.
   * - reach
     - Cover properties name the cases that each run must reach. A cover
       that is not reached fails the run.

Message model
~~~~~~~~~~~~~

``model/murphi/messages.m`` has rules for the enqueue and dequeue at the
ports, the write and read requests with their credits, the holding
register, the command issue in the partition with the response, the
pointer return with the slot release and the link return, the link-cache
hit and miss, the uncorrectable response with its truncation, the parked
dequeue and its resume, the read-tag allocation and the release in order.
Every rule is atomic.

Slots are a symmetric set, and a slot's channel is chosen when it is
allocated, by round robin over the channels with free slots. The link
cache holds the link of a cell until an enqueue evicts it. Which link an
enqueue evicts is left free, which covers every eviction pattern of a
direct-mapped cache. Each channel has one bank, so its window is a FIFO,
and a read's response reaches the reorder buffer when the read is issued.

The reorder buffer has the structure of the design at a smaller size.
Every dequeue takes a place in the order buffer when it is accepted. A
non-empty dequeue takes the lowest free read tag of its channel with its
read request, and the tag stays busy until its entry is released. Only the
oldest entry may take the last free tag of a channel. A response stores
the cell in the word of its tag, which the release reads, and queues a
pointer return for the tag. The pointer return finds the order index in
the tag table, makes the entry ready, releases the slot and, when the miss
flag of that index is set, clears it and returns the link to the queue of
the entry. A dequeue that misses sets the miss flag of its own order index.
Pointer returns are taken in any order, which includes the design's pick
of the lowest responded tag. Order indices are counted from the
oldest entry and move down by one at each release, so an index that
outlived its entry would fall on the entry that takes its place, as with
the circular index of the design.

.. list-table::
   :header-rows: 1

   * - run
     - size
     - states
     - time
   * - ``messages``
     - 2 queues, 2 channels of up to 3 slots with 5 slots in all, link
       cache of 1 entry, 2 read tags a channel, order buffer of 3, parked
       table of 1, window of 1, write buffer of 1
     - 4,311,488
     - 202 s
   * - ``messages_one_channel``
     - as ``messages`` with 1 channel of 6 slots
     - 1,348,488
     - 85 s

The order buffer has one place more than a channel has tags. This is the
smallest size at which younger dequeues can hold every tag of a channel
while the oldest waits, and an order index is used again after three
dequeues. The second run exists because that case needs three dequeued
cells in one channel besides the two tails, one for the oldest dequeue and
two for the younger ones that take both tags, and the two-channel run
cannot hold six slots within five minutes.

Pipeline model
~~~~~~~~~~~~~~

``model/murphi/queue_pipeline.m`` has one rule, a ``clk_core`` cycle, whose
parameters are the offers at both ports, one channel event (a command
issue, a read whose burst is uncorrectable, or a write-buffer credit
returned), the slot handed out by the allocator and whether a port dequeue
finds a place. It holds the stages E0 (port registers), E1
(head/tail read), E2 (link read and the writes) and the read request from
the order buffer, and these tables:

* the head/tail SRAM words with their truncated flags and one write port
  for the macro, read at the edge into E1 with the written word forwarded
  by the wrapper;
* the register cache of the last queue written;
* the link cache of 2 direct-mapped entries, read at the edge into E2 with
  read-old-data, entries never invalidated after use;
* the waiting flags in flops, the parked table in the order buffer and the
  link-return buffer, which holds either a new head or the truncated flag;
* the holding register, window credit and write-buffer credit of the
  channel.

An enqueue is taken as it leaves E1 and commits in its single E2 cycle,
where T is the tail it writes. The E0 registers carry an age bit, and the
E0 dequeue register stands for the dequeue buffer. It counts the enqueues
of its queue that were accepted before it and have not committed, and it
holds the committed tail that the first younger enqueue of its queue
leaves it. Both move with the dequeue into E1.

The model has no resolve buffer, and its parked table holds dequeues of
two queues only. In their place, a port dequeue in E0 that is not the
oldest may find no place in any cycle in which a younger enqueue of its
queue has been accepted, as it would when the resolve buffer or the parked
table is full, and it then stays in E0. The other stalls and bypasses are
those listed under Decisions.

Besides the cases of parking, resuming, truncation, back-to-back
operations, the holding register, the link-return buffer and the register
cache, the run must reach the following cases of an enqueue that passes an
older dequeue of its queue.

.. list-table::
   :header-rows: 1

   * - cover
     - case
   * - enqueue taken ahead of an older dequeue of its queue
     - the enqueue commits while the dequeue waits in E0
   * - enqueue taken as the older dequeue leaves E1
     - the dequeue takes T in the cycle of the commit, in place of the
       tail bypassed from E2
   * - enqueue taken with the older dequeue in E2
     - the dequeue resolves on the tail from before the enqueue
   * - second enqueue taken past one dequeue
     - the dequeue keeps the committed tail of the first
   * - link return after an enqueue passed a dequeue
     - the dequeue compares the returned head with its committed tail
       (a cover statement at the return, so the case costs no state)
   * - enqueue into a truncated queue passes a committed tail
     - the enqueue sets head = T past the dequeue's committed tail and
       forces the dequeue empty
   * - passed dequeue parks with its committed tail
     - the dequeue's queue is waiting when it reaches E2
   * - enqueue passes a dequeue held for parked room
     - a younger enqueue enters E1 while the dequeue waits for the parked
       table
   * - enqueue taken into a truncated queue
     - the enqueue sets head = T and clears the flag

.. list-table::
   :header-rows: 1

   * - run
     - size
     - states
     - time
   * - ``queue_pipeline``
     - 2 queues in one macro, 1 channel of 4 slots, link cache of 2
       entries, register cache of 1, order buffer of 3, parked table of 2,
       window of 1, write buffer of 1 with its credit returned as the write
       leaves the window
     - 1,343,797
     - 163 s

The Makefile generates each checker with 4 threads, compiles it with
``gcc -O2 -mcx16``, and fails a run that finds an error, leaves a cover
unreached or passes five minutes. ``make -C model -j2`` runs two at a time.
The message figures are from one run of ``make -C model``. The pipeline
figure is from one run of its checker, generated and compiled with the
Makefile's settings and stopped after five minutes, on the present model
with the cover of an enqueue behind a full holding register still in
place. That cover was the only one not reached, and it has since been
removed (see What the models leave out).

The pipeline model was cut down to this size from 2 channels of 2 slots
with a late credit in channel 0. Its checker runs on 4 threads, all
generated and compiled in the same way and stopped after five minutes,
gave the following.

.. list-table::
   :header-rows: 1

   * - size
     - states
     - time
     - result
   * - 2 channels of 2 slots, late credit in channel 0
     - over 410,000
     - stopped at 60 s
     - not finished
   * - the same with an order buffer of 2
     - 1,446,072
     - 218 s
     - 3 covers not reached
   * - 1 channel of 4 slots, late credit
     - over 2,440,000
     - 300 s
     - time-out
   * - the same with a free choice only while an enqueue can pass
     - over 2,040,000
     - 300 s
     - time-out
   * - the same with a link cache of 1 entry
     - 1,495,981
     - 204 s
     - stale link entry not reached
   * - 1 channel of 4 slots, link cache of 2, no late credit
     - 1,343,797
     - 163 s
     - holding register cover not reached

The first run was stopped by hand to leave time for the others. Every run
after the first also leaves out the state of the link-return cover and the
idle fields (the head and link word of a dequeue that cannot take a cell,
and the tail of a dequeue that uses its committed or parked tail).

Decisions
~~~~~~~~~

The models fix the following rules. Each rule whose name is given can be
switched off in its model, and the resulting counterexample is listed
under Counterexamples.

.. list-table::
   :header-rows: 1

   * - unit
     - rule
     - switch
   * - ``queue_table``
     - Every enqueue and dequeue is arbitrated by macro at the entry to
       E1, register-cache hits included. An enqueue and a dequeue enter
       E1 together only for different macros or for one queue.
     - ``ARBITRATE_BY_MACRO``
   * - ``queue_table``
     - A dequeue stays in E0 while an older enqueue of its queue is in E0
       or stalled in E1. A pair of one queue enters E1 together only when
       the dequeue was accepted no later than the enqueue, and then the
       dequeue takes effect first. An enqueue never waits for a dequeue of
       its queue.
     - ``IN_ORDER_ADMISSION``
   * - ``tm_ingress``, ``dequeue``
     - An enqueue that commits while an older dequeue of its queue has not
       reached E2 gives that dequeue its T as the committed tail, unless
       the dequeue already holds one. At E2 the dequeue compares its head
       with the committed tail instead of the table's tail and parks with
       it, so the cells enqueued after its acceptance stay invisible to
       it. An enqueue writes the head only in a truncated queue, where it
       sets head = T, and the next rule covers that case.
     - ``PASSED_DEQUEUE_TAKES_TAIL``
   * - ``tm_ingress``, ``dequeue``
     - An enqueue that commits while the truncated flag of its queue is set
       also forces empty every older dequeue of its queue that it passes,
       the one leaving E1 in that cycle included. Its head = T lies past
       the committed tail that an earlier enqueue left the dequeue, which
       would otherwise take the new cell.
     - ``PASSING_TRUNCATED_FORCES_EMPTY``
   * - ``dequeue``
     - A dequeue that parks while the truncated flag of its queue is set,
       or that was forced empty, lands forced empty. A passed dequeue
       would otherwise resume after the flag was cleared and compare the
       new head with its committed tail.
     -
   * - ``queue_table``
     - At the end of E1 an operation takes the E2 results of its queue by
       bypass: the tail of the E2 enqueue, the new head of the E2 dequeue
       (the one-cycle link loop), the waiting flag as E2 and a link return
       of the same cycle leave it, and the head of that link return.
     - ``BYPASS_E2``
   * - ``queue_table``
     - An enqueue takes its channel's credits or the empty holding
       register as it leaves E1, and stays in E1 before any update when
       it can have neither. While it stays it keeps the tail it took by
       bypass, because the E2 enqueue that supplied it does not forward
       it again.
     -
   * - ``tm_ingress``, ``alloc``
     - An enqueue is accepted only with its new slot reserved. An enqueue
       waiting in E0 for a slot would hold back the later dequeue of its
       queue, which is the only thing that could free one.
     - ``SLOT_AT_ACCEPTANCE``
   * - ``req_spine``
     - A read of a slot whose write is in the holding register waits until
       the held write has been sent.
     - ``READ_WAITS_FOR_HOLD``
   * - ``link_cache``
     - An enqueue's link write is forwarded to a lookup of the same entry
       in the same cycle and in the next cycle.
     - ``FORWARD_LINK_WRITE``
   * - ``queue_table``
     - A link return writes the head, or the truncated flag for an
       uncorrectable burst, through the return buffer of its macro. An E2
       write of the same word takes the buffered value along (enqueue) or
       replaces the head (dequeue) and frees the buffer. Otherwise
       the buffer is written in the first cycle with no E2 write to its
       macro. While it is occupied no new operation of that macro enters
       E1, so it is written within two cycles, and a second link return to
       the macro waits in its partition.
     - ``E2_WRITE_TAKES_RETURN``
   * - ``dequeue``
     - A queue stays waiting until its last parked dequeue has taken its
       head. A link return clears the flag only when no dequeue of the
       queue is parked, counting one that parks at E2 in the same cycle.
       Otherwise the oldest parked dequeue of the queue resumes.
     - ``RETURN_SEES_PARKING``
   * - ``dequeue``
     - A dequeue parks with the tail that it compared at E2, which is its
       committed tail if an enqueue has passed it. On resuming it is empty
       when its head equals that tail.
     - ``PARK_RECORDS_TAIL``
   * - ``dequeue``
     - A resumed dequeue enters E1 ahead of the port and reads the head
       like any dequeue. The next parked dequeue of its queue resumes when
       it has resolved at E2 with a hit or as empty. If it misses, the
       queue waits for its burst.
     -
   * - ``dequeue``
     - A port dequeue enters E1 only while the parked table has room for
       it and for the port dequeues already in E1 and E2.
     -
   * - ``dequeue``
     - An uncorrectable burst of a waiting queue truncates it, marks every
       parked dequeue of the queue empty and resumes the first of them, or
       clears the waiting flag. The message model sets the head to the
       tail. The pipeline model sets the truncated flag of the word, a
       dequeue that finds the flag set is empty, and the next enqueue to
       commit sets head = T and clears the flag.
     - ``TRUNCATION_EMPTIES_PARKED``, ``TRUNCATE_ON_ERROR``
   * - ``rob``
     - The dequeue pipeline does not stall for a read tag or a window
       credit. A dequeue that cannot make its read request keeps its slot
       in its order-buffer entry, and the request is made from there. The
       last free read tag of a channel goes only to the oldest unreleased
       dequeue, whether the older dequeues wait for a link or for a
       credit.
     - ``RESERVE_LAST_SLOT``
   * - ``rob``
     - A read tag is busy from the read request until its entry is
       released, because the tag names the word that holds the cell until
       then.
     - ``TAG_BUSY_UNTIL_RELEASE``
   * - ``rob``
     - An entry with a cell becomes ready at its pointer return, not when
       the cell is stored, so its tag and its order index are used again
       only after the return that names them.
     - ``READY_AT_RETURN``
   * - ``link_cache``
     - A miss sets the flag of its own order index, and a pointer return
       applies its link only when the flag at its index is set. A miss
       never finds its flag set, and an entry is never released with its
       flag set.
     -
   * - ``queue_table``
     - With arbitration by macro the register cache changes no outcome.
       The pipeline model checks at every E1 read that a hit returns the
       word of the table with the return buffer applied, so the cache
       is updated when a link return arrives. If the RTL updates it when
       the buffer is written instead, the buffer's bypass must cover hits
       too.
     -

Four of these rules decide what is seen at the ports and belong in the
Celestite interface document. ``tm_enq_ready`` counts the slot of an
enqueue held in E0. It does not fall for a dequeue that waits, because no
enqueue waits for a dequeue. ``tm_deq_ready`` falls while the parked table
could not take the dequeues in flight, which is before it is full. A
truncation loses the cells whose enqueues had committed before it, and
the parked dequeues of the queue and the dequeues that an enqueue had
passed return empty. An enqueue that had not committed at that moment
keeps its cell, which the next dequeue accepted after it returns.

Counterexamples
~~~~~~~~~~~~~~~

``make -C model faults`` turns each switch off in turn and expects a
counterexample, searched on one thread so that it is the shortest one. The
lengths below are from the run on the larger pipeline model with 2
channels. ``FORWARD_LINK_WRITE`` was not seen to fail within five minutes
there, so it was searched again on 2 threads with a longer limit. The
lengths were not measured again on the cut-down model, and the results of
the run on it are given after the table. Each case is written as the bench
case that should reproduce it on the RTL, and every bench case checks each
output against the reference model.

.. list-table::
   :header-rows: 1

   * - switch off
     - counterexample
     - bench case
   * - ``READ_WAITS_FOR_HOLD``
     - Two cells of queue A go to channel 0. The second write waits in the
       holding register because the first holds the write-buffer credit.
       Both cells are dequeued, and when the first write issues, the read
       of the second cell takes the free window credit ahead of the held
       write and reads its slot before it is written (message model,
       7 steps; pipeline model, 7 cycles).
     - Hold back channel c's write-buffer credits, enqueue two cells to an
       empty queue whose tail is in c, dequeue both in the next cycles,
       and check that no READ of the held slot appears on ``ca_cmd``
       before its WRITE.
   * - ``PARK_RECORDS_TAIL``
     - A dequeue of queue A misses on cell X and a second dequeue of A
       parks while A holds only X. An enqueue of A is accepted after it.
       When X's link returns, the parked dequeue compares with the current
       tail and takes the new cell, where it should be empty (message
       model, 10 steps; pipeline model, 11 cycles).
     - Evict the link of a queue's only cell, dequeue it twice, enqueue
       one cell to the queue before the burst returns, and check that the
       second output is empty and a third dequeue gets the new cell.
   * - ``TRUNCATION_EMPTIES_PARKED``
     - Queue A holds X and Y, a dequeue misses on X, a second one parks,
       then A is enqueued again. X's burst is uncorrectable, so the head
       becomes the tail. The parked dequeue resumes against its recorded
       tail and takes the new tail slot as a cell (message model,
       10 steps).
     - Inject a double-bit error into the burst of a cell whose link was
       evicted, with a parked dequeue of its queue and a later enqueue,
       and check that the parked dequeue returns empty and every slot is
       accounted for.
   * - ``TRUNCATE_ON_ERROR``
     - The link of an uncorrectable burst is ignored, so the queue waits
       for ever, its next dequeue fills the parked table and the dequeue
       port stops (message model, deadlock in 14 steps).
     - As above without a parked dequeue, then dequeue the queue and
       check that the port keeps accepting and the queue returns empty.
   * - ``RESERVE_LAST_SLOT``
     - The oldest dequeue's read is held up (in the shortest case by the
       window credit) while two younger dequeues of the same channel make
       their reads and take both read tags. Their cells return, but
       neither can leave before the oldest, which can never take a tag
       (one-channel run, deadlock in 21 steps). A parked dequeue, whose
       channel is known only when it resumes, meets the same case.
     - Hold every free read tag of one channel with dequeues of other
       queues behind a parked dequeue whose head is in that channel, and
       check that every output arrives.
   * - ``TAG_BUSY_UNTIL_RELEASE``
     - Two cells of queue A in channel 0 are dequeued. The pointer return
       of the first read frees its tag, the second read takes the same
       tag, and its response is written into the word that still holds
       the first cell, which has not left (message model, 11 steps).
     - Hold the cell output back and dequeue more than 32 cells of one
       channel, then let the output go and check every cell.
   * - ``READY_AT_RETURN``
     - Queue A holds X and Y, and X's link is evicted. A dequeue of A
       misses on X, and its entry becomes ready when the response is
       stored. It is released before its pointer return, and its order
       index leaves with the miss flag set, so the dequeue that takes the
       index next would receive A's link (message model, 7 steps).
     - Evict the link of a queue's head cell, dequeue it with the cell
       output free, then dequeue 256 more so that its order index and tag
       are used again, under an assertion that no entry is released while
       its tag's response flag is set, and check every output.
   * - ``FORWARD_LINK_WRITE``
     - Slot T's link entry from an earlier life is still valid with T's
       tag. With queue A empty at T, enqueues of A at cycles t and t+1
       and dequeues at t+1 and t+2: the second dequeue's link read of T
       meets the write of T's new link at the same edge, returns the old
       word and sets A's head to a slot already dequeued (14 cycles, found
       on 2 threads).
     - Give a slot a previous life as a cell, make it a queue's tail,
       enqueue twice and dequeue back to back one cycle behind, and check
       both cells. Repeat with the dequeue one cycle after a single
       enqueue.
   * - ``BYPASS_E2``
     - Two enqueues of one queue one cycle apart: the second reads the
       tail before the first has written it and writes the same slot
       (4 cycles).
     - Back-to-back enqueues and back-to-back dequeues of one queue at
       the full rate, every cell checked.
   * - ``ARBITRATE_BY_MACRO``
     - An enqueue of queue B and a dequeue of queue A, both in macro 0,
       enter E1 together and write two words of the macro at E2
       (9 cycles).
     - Enqueue queue q and dequeue queue q + 4 in the same cycle, with q
       cached in the register cache, under an assertion of one write for
       each macro and cycle.
   * - ``IN_ORDER_ADMISSION``
     - An enqueue of A waits in E0 behind a macro conflict, and a dequeue
       of A accepted a cycle later enters E1 with it as a pair. Taken
       dequeue first, it misses the older enqueue and returns empty
       (5 cycles).
     - Enqueue q while a dequeue of q + 4 holds macro 0, dequeue q in the
       next cycle, and check that the dequeue returns the cell.
   * - ``E2_WRITE_TAKES_RETURN``
     - The burst of a missed cell of queue B is uncorrectable and its
       truncated flag enters the return buffer in the cycle in which an
       enqueue of B commits. The enqueue sets head = T and clears the
       flag, but the buffered flag is written a cycle later, so the next
       dequeue of B finds the queue empty where the new cell was due
       (13 cycles). The same fault with a link return leaves an old head.
     - A miss whose burst returns, with and without an error, while a
       dequeue or an enqueue of the same queue is in E2, followed by two
       more dequeues of the queue, every output checked.
   * - ``RETURN_SEES_PARKING``
     - A dequeue of A parks at E2 in the cycle in which A's link returns.
       The return clears the waiting flag, nobody resumes the parked
       dequeue, and the next dequeue of A takes its cell (11
       cycles).
     - Dequeues of a missing queue one cycle apart, with the read latency
       set so that the burst returns as the second reaches E2, and a
       third dequeue right after.
   * - ``SLOT_AT_ACCEPTANCE``
     - With every slot in use, an enqueue of A waits in E0 for a slot and
       the dequeue of A behind it can never go (deadlock in 6
       cycles).
     - Fill the buffer to 3584 cells, offer an enqueue and then a dequeue
       of the same queue, and check that the dequeue is answered.
   * - ``PASSED_DEQUEUE_TAKES_TAIL``
     - Queue A is empty. A dequeue of A is followed by a second dequeue
       and an enqueue of A accepted together. The second dequeue finds no
       place, the enqueue passes it, and the dequeue leaves E1 as the
       enqueue commits. It takes the bypassed tail, finds a cell at the
       old tail and returns the new cell where it should be empty
       (6 cycles).
     - Stall the cell output until the resolve buffer is full, dequeue an
       empty queue, enqueue it in the next cycle, and check that the
       dequeue returns empty and a later dequeue returns the cell.
   * - ``PASSING_TRUNCATED_FORCES_EMPTY``
     - A dequeue of A misses and a second parks. A third dequeue of A
       finds no place and an enqueue of A commits past it, leaving it
       its T as the committed tail. The burst returns uncorrectable, and
       the parked dequeue resumes ahead of the third one. A second enqueue
       of A finds the truncated flag set, writes head = T past the
       committed tail and passes the third dequeue, which takes that
       enqueue's cell where it should be empty (16 cycles, found on the
       cut-down model).
     - With the resolve buffer full, dequeue a queue whose head cell
       missed, enqueue it, return the burst with a double-bit error,
       enqueue it again before the held dequeue leaves the dequeue
       buffer, and check that the held dequeue returns empty and the
       next dequeue returns the second cell.

On the cut-down pipeline model, ``make -C model faults`` (run
model-faults-01, one thread, 300 s a switch) found a counterexample for
every message and one-channel switch and for nine of the eleven pipeline
switches, ``PASSING_TRUNCATED_FORCES_EMPTY`` in 16 steps and
``PASSED_DEQUEUE_TAKES_TAIL`` in 6 among them. ``FORWARD_LINK_WRITE`` and
``READ_WAITS_FOR_HOLD`` timed out. On four threads with 900 s (run
model-faults-02) ``FORWARD_LINK_WRITE`` gave a counterexample in 15 steps,
and ``READ_WAITS_FOR_HOLD`` explored the whole space (1,343,797 states in
265 s) without one: with the late write-buffer credit removed, no read
can meet a held write at this size, so the pipeline model no longer
checks that rule. The message model still does (7 steps), and the fault
target fails on that switch as a listed miss.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

The message model has one bank a channel, no bank timing or refresh, and
credits that return when a request is issued. It delivers a response with
its command, takes the pointer returns in any order with no bound on their
queue, and has no response merge and a cell output that is always ready.
Its link cache is the free eviction described above. Both runs have an
order buffer of three places, where the design has as many places as the
channels have tags (four at this size), and the two-channel run has five
slots, not six, to finish within five minutes. With ``ORDER_DEPTH`` set to
4, the two-channel run found no error in 19,203,844 states but took
394 s.

The pipeline model puts both queues in one macro, so the case of two
macros is not exercised. It has two cells at most and no read tags (reads
wait only for window credit and the holding register). It keeps the miss
flag in the order entry and finds the entry of a link return by the slot
read, which names one entry just as the order index does. The cell output
is always ready, and the read request leaves from the order buffer in the
cycle after E2 rather than through an E3 register.

To finish within five minutes the pipeline model has one channel, and its
write-buffer credit returns as the write leaves the window. Reads and
writes of different channels therefore never overlap, and a write buffer
that holds data after the command is not modelled. With four slots, two of
them tails, no enqueue can reach E1 while the holding register is full,
because that needs a third cell or a late credit. The stall of an enqueue
in E1 behind a full holding register is therefore not checked, and its
cover was removed. The holding register itself is still reached by a read
that waits behind a held write.

Its dequeue buffer is the single E0 register, so at most two port
dequeues are before E2 at once. A full resolve buffer or parked table is a
free choice in each cycle rather than a count of places, and it holds back
only a dequeue that a younger enqueue of its queue, accepted and not yet
committed, can pass, never the oldest dequeue. A dequeue that an enqueue
has passed is therefore held again only while a second one is on its way. The enqueue takes its write as it leaves E1 and
commits in one E2 cycle, where the design can hold it in E2 for ``wr_ok``
or a slot. A truncation takes effect in the cycle of the uncorrectable
return, and an enqueue that commits in that cycle keeps its cell, where the
design loses it. The order buffer of three places leaves few cycles in
which a dequeue waits for the two places of the parked table, so most of
the passing cases are reached through the free choice.

Neither model covers reset, initialization, APB, the lanes or the ECC
code itself. An uncorrectable burst is an event of the response, not a
corrupted codeword.

Rate model
~~~~~~~~~~

``model/rate_model.sv`` runs in Verilator (``make -C model rate``). It
holds the 512 linked lists, the pools with the allocator's channel and bank
rotation, the 1024-entry direct-mapped link cache indexed by
``pointer[9:0]``, the E0 to E2 pipeline with arbitration by macro and in
acceptance order, the holding registers, the parked table of four with
its rules, and in each partition the window of ``WINDOW_DEPTH`` with the
oldest-first scheduler, six write-buffer entries, ``T_RC`` 10, ``T_TA`` 2,
``T_WL`` 8, a read latency of 14 to 16 cycles, refresh every 256 cycles,
and at most one READ and one WRITE every four cycles.

Its reorder buffer has the order buffer of 256 places and 32 read tags a
channel, each busy from the read request until its entry is released,
with the last free tag of a channel kept for the oldest entry. Each bank
writes one response a cycle, and one return is picked each cycle. The model
keeps the returns in a first-in first-out queue of 16 entries, which never
held more than 7, where the design keeps a response flag for each tag and
picks the lowest; the entry becomes ready and the slot is released at
``ret_valid``, three cycles after the bank write in the model and four in
the design, and a link return reaches the head two cycles after that.

It is a model, not the RTL. Its simplifications are:

* the traffic manager offers an enqueue to a uniformly random queue and a
  dequeue of a uniformly random non-empty queue in every cycle while the
  fill is within 16 cells of the target, and takes every output at once;
* the spine takes 4 cycles to the window and credits 2 cycles back, and
  a burst reaches the reorder buffer 12 cycles after its first beat;
* each bank takes the oldest waiting response of its four channels, in
  place of the response merges' choice by refusal count;
* one read request and one write request travel each cycle, and waiting
  reads are kept in one queue a channel, oldest first;
* the register cache, the link-return buffer and its stalls, errors and
  truncation are left out, and a command's eligibility is not registered
  a cycle ahead.

Each case runs 20,000 cycles after the prefill and then measures over
100,000 cycles. The figures below are from one run of ``make -C model
rate``. The order buffer columns give the mean and the largest number of
entries, and the last column the most tags that one channel held.

.. list-table::
   :header-rows: 1

   * - ``WINDOW_DEPTH``
     - cells held
     - enqueues per 1000 cycles
     - dequeues per 1000 cycles
     - link hit rate
     - order entries, mean
     - order entries, most
     - tags of a channel, most
   * - 8
     - 512
     - 818
     - 817
     - 0.711
     - 52.8
     - 107
     - 21
   * - 8
     - 1024
     - 816
     - 816
     - 0.536
     - 55.7
     - 104
     - 23
   * - 8
     - 2048
     - 815
     - 815
     - 0.355
     - 57.2
     - 105
     - 23
   * - 8
     - 3500
     - 813
     - 813
     - 0.253
     - 58.2
     - 115
     - 23
   * - 16
     - 512
     - 820
     - 820
     - 0.712
     - 53.4
     - 110
     - 21
   * - 16
     - 1024
     - 817
     - 817
     - 0.541
     - 55.0
     - 104
     - 23
   * - 16
     - 2048
     - 813
     - 813
     - 0.352
     - 57.7
     - 118
     - 25
   * - 16
     - 3500
     - 812
     - 812
     - 0.251
     - 57.5
     - 108
     - 22
   * - 24
     - 512
     - 819
     - 819
     - 0.712
     - 52.3
     - 99
     - 21
   * - 24
     - 1024
     - 818
     - 818
     - 0.537
     - 55.9
     - 113
     - 23
   * - 24
     - 2048
     - 815
     - 815
     - 0.352
     - 57.4
     - 104
     - 21
   * - 24
     - 3500
     - 812
     - 812
     - 0.246
     - 57.6
     - 108
     - 25

The rate is set by the port arbitration, not by the window. Two random
queues fall into one head/tail macro in a quarter of the cycles, and one
of the two operations then waits a cycle. Each channel carries about 0.2
commands a cycle over 16 banks, so a window holds less than one request on
average, and the model shows no fall of the rate at a depth of 8. The
requirements expect five cells in eight cycles at that depth, so the
bench's sustained workload at depth 8 is the test that decides.

The order buffer holds about 58 entries on average and up to 118 at these
rates, so a buffer of 64 places would be full at times, while no channel
holds more than 25 of its 32 tags and the model's return queue never
more than 7 of its 16 entries. The model predicts more than 800 dequeues per 1000
cycles at 3500 cells held. The bench measured fewer at that fill before
the order buffer grew to 256 places, and the model does not show that
shortfall, so the bench's rate at 3500 cells is the test that decides
there.
