Queue engine
~~~~~~~~~~~~

The queue engine ``queue_engine`` turns the traffic manager's enqueues and
dequeues into cell writes and resolved reads. It keeps the free-slot pools,
the head/tail table and the link cache, and it is the only unit that
changes a queue's head or tail. It sits at the west end of the middle strip
between the traffic manager ports and the reorder buffer, and talks to the
rest of the top over the contract ports listed in the first table.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - unit
     - contents
   * - ``tm_ingress``
     - enqueue buffer of three entries (queue and cell), dequeue buffer of
       two entries (queue, order index and committed tail), the same-queue
       ordering masks, registered ``tm_enq_ready`` and ``tm_deq_ready``
   * - ``alloc``
     - eight pool SRAMs, the bank counts, one prefetched slot a channel,
       the slot offered to the next enqueue, releases, the count of free
       slots
   * - ``queue_table``
     - four head/tail SRAMs, the register cache, the return buffer, the
       macro arbitration, the enqueue take and the merged head/tail write
   * - ``link_cache``
     - two link SRAMs, the miss flags, matching of ``ret_*`` against them
   * - ``dequeue``
     - dequeue pipeline control, the waiting flags, the parked table and
       the resolve buffer
   * - ``init``
     - the sequence that fills the pools, clears the link cache and gives
       every queue its first slot

Sizes and word formats
^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 24 20 56

   * - store
     - size
     - organization
   * - free-slot pools
     - 8 x ``sram_64x64``, no forwarding
     - one a channel; bank b uses words 4b to 4b+3, position p at word
       4b + p[4:3], byte p[2:0]; byte = ``{3'b0, slot[4:0]}``
   * - free-slot count
     - 13 flops
     - slots neither tails nor held cells, the prefetched ones included
   * - stack tops
     - 128 x 6 flops
     - for each bank the count of free slots modulo 32 (the position of
       its next release) and a non-empty flag
   * - prefetched slots
     - 8 x 10 flops, 8 more
     - valid, slot, and the lane and pending flag of the refill read; the
       bank is the channel's last bank; the one-hot channel of the offer
   * - head/tail table
     - 4 x ``sram_128x64``, no forwarding
     - queue q in macro q[1:0], word q[8:2]; head in bits 11:0, tail in
       23:12, truncated flag in 24, the rest zero
   * - head/tail forwarding
     - 4 x 29 flops
     - for each macro the forward flag, the fields written in the last
       cycle and their values
   * - register cache
     - 4 x 35 flops
     - queue, head, tail and truncated flag of recently used queues
   * - return buffer
     - 6 entries
     - pending head or flag writes from ``ret_*``, any macro
   * - waiting flags
     - 512 flops
     - flag q is set while queue q has a miss whose burst has not
       returned
   * - link cache
     - 2 x ``sram_128x64``, no forwarding
     - entry i = pointer[9:0] in macro i[9], word i[8:2], lane i[1:0]
       (bits 16k+15 to 16k); lane = ``{1'b0, valid, tag[1:0],
       next[11:0]}`` with tag = pointer[11:10]
   * - link forwarding
     - 15 flops
     - the lane of the link write in the cycle of a lookup, and whether it
       is the looked-up entry
   * - miss flags
     - 256 flops
     - flag i is set while the dequeue of order index i has missed and the
       return of its burst, which ends the wait, has not arrived
   * - parked table
     - 4 entries
     - queue, order index, committed tail, resumable and forced-empty
       bits, kept in age order
   * - resolve buffer
     - 4 entries and a copy
     - order index, pointer and empty bit of resolved dequeues; the copy
       holds the one shown on ``resolve_*``

The miss flags need no allocation and cannot overflow, because a
dequeue's order index stays unique until its cell has left the reorder
buffer, and its ``ret_*``, which carries the index as ``ret_index``, arrives
before that. The truncated flag is the
only flag in a head/tail word. The waiting state is held in flops so that
it can be read and changed without a table access.

Pipeline stages
^^^^^^^^^^^^^^^

E0 is the cycle in which a port accepts. An operation is in E1 while it is
the oldest unissued entry of its buffer (or a resumed parked dequeue) and
leaves E1 in the cycle in which it advances. Every SRAM read is issued at
the end of its stage and its data is used in the next stage. Both
pipelines commit at E2: an enqueue in the cycle its write is taken, a
dequeue in its single E2 cycle. A dequeue commits after every older
enqueue of its queue. An enqueue does not wait for older dequeues of its
queue, so a dequeue held in E1 by the cell output never stops the enqueue
port. Every operation on one queue still has the outcome it would have in
port acceptance order, because a dequeue passed by an enqueue uses the
tail that enqueue found (see Passed dequeues).

.. list-table:: Enqueue pipeline
   :header-rows: 1
   :widths: 8 92

   * - stage
     - work
   * - E0
     - The cell and queue are written into a free entry of the enqueue
       buffer, which is clocked through its own clock gate. In the next
       cycle the entry's mask of older dequeues of its queue is formed
       from the registered queues: every dequeue then held, one accepted
       in the same cycle included.
   * - E1
     - Cache lookup. Advances when E2 is free or its operation is taken
       and the macro arbitration allows it. An advancing miss reads the
       head/tail word and takes a cache entry.
   * - E2
     - One or more cycles. T is the tail from the SRAM and return buffer
       in the first cycle, from the cache after that. The write is taken
       when ``wr_ok`` of T's channel is high, the allocator offers a slot
       N, the dequeue in E2 uses another macro or the same word, and the
       return buffer does not block. In that cycle ``wr_valid`` is high
       with ``wr_pointer`` = T, ``wr_next`` = N and the cell, the cache
       tail becomes N, and N is taken from the allocator. A truncated
       queue also gets head = T and its flag cleared. The older dequeues
       of the queue that have not reached E2 are passed.
   * - E3
     - Head/tail write of the tail (and head and flag if changed), merged
       with the dequeue's write of the same word; link write
       ``link[T] = {1, T[11:10], N}``.

.. list-table:: Dequeue pipeline
   :header-rows: 1
   :widths: 8 92

   * - stage
     - work
   * - E0
     - ``order_push`` with the queue. Queue and ``order_push_index`` are
       written into the dequeue buffer. In the next cycle the entry's mask
       of older enqueues of its queue is formed from the registered
       queues, without the enqueue accepted in the same cycle.
   * - E1
     - The operation is a selected parked dequeue, else the head of the
       dequeue buffer. Cache lookup and macro arbitration. It advances when
       its older enqueues of the queue are taken (or are taken in this
       cycle), the arbitration allows it, the resolve buffer has room, and
       the parked table has room if it may park. An advancing miss reads
       the head/tail word.
   * - E2
     - Exactly one cycle. Head H is the cache head, the SRAM and return
       buffer word on a cache miss, or the new head of a dequeue of the
       same queue in E3. H, the tail (the committed tail for a resumed
       or passed dequeue) and the truncated flag (set for a forced-empty
       dequeue) are registered for E3. It parks
       when the queue's waiting flag is set, the parked table holds the
       queue, or the dequeue of the queue in E3 missed or parks. The link
       word of H is read.
   * - E3
     - The dequeue is empty when the flag is set or H equals the tail.
       The lane of H gives ``{valid, tag, next}``; a hit needs valid and
       tag = H[11:10]. A non-empty, unparked dequeue writes head = next
       on a hit and head = H on a miss, and on a miss sets the waiting
       flag and the miss flag. The result is written into the resolve
       buffer (pointer H, or empty) or the parked table.
   * - E4
     - The resolve buffer shows one entry on ``resolve_*``.

The latency from acceptance to ``resolve_valid`` is four cycles with no
conflict, and the contract's eight-cycle path to the READ command holds.

Passed dequeues
^^^^^^^^^^^^^^^

When an enqueue is taken, each older dequeue of its queue in the dequeue
buffer is passed. The enqueue's mask of older dequeues names them, and it
loses the bit of a dequeue that leaves E1. A passed dequeue that holds no
committed tail takes T, so only the first enqueue that passes it counts.
The dequeue that leaves E1 in the cycle of the take carries T into E2,
and the dequeue in E2 in that cycle commits first and sees the tail
before the enqueue. A passed dequeue tests for empty against its
committed tail, as a resumed one does, and parks with it.

An enqueue changes the head only when it clears the truncated flag, and
then sets head = T. For the first enqueue that passes a dequeue this
equals the committed tail, so the dequeue is empty, as it would be in
acceptance order. A later passing enqueue finds the flag set only when a
truncation fell in between, and its head = T lies past the committed tail.
Its take therefore also forces the passed dequeues empty. This is their
outcome in acceptance order, where they commit while the queue waits for
the failed burst and are forced empty by the truncation. A forced-empty
dequeue that parks lands forced empty, and so does any dequeue that parks
while its queue's truncated flag is set.

Back-to-back dequeues of one queue form the design's single-cycle loop:
link SRAM output, lane select, tag compare, the choice between next and H,
the head mux of E2 and the link SRAM address. The same H goes to the empty
compare and, in E3, to the head/tail write data.

The link write of an enqueue in E3 and the lookup of a dequeue in E2 are
issued on the same edge for one entry when the dequeue follows the
enqueue of an empty queue by one cycle, or when back-to-back dequeues reach
the cell that was just enqueued. The macro would return the word from
before the write, so ``link_cache`` registers the written lane with a flag
that tells whether the lookup is of the same entry (pointer[9:0]), and the
lookup result takes that lane in the next cycle. A write to another lane of
the same word leaves the looked-up lane to the macro, as a masked wrapper
forward would. A lookup on any later edge finds the write in the macro.
This covers every case, so the two link wrappers are built without
forwarding, and the ``enq_then_deq`` test fails when the forwarding
register is removed.

Late signals
^^^^^^^^^^^^

The pools and the allocator sit in the middle of the strip, about 150 um
from the head/tail macros, and the E1 advance of both operations is known
only late in the cycle. Each signal below arrives too late to pass further
logic before its registers, so the values it chooses between are formed
from earlier signals and the late one only selects.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - late signal
     - what it selects
   * - read grant in E1
     - the forward flag of each head/tail macro, compared with both the
       dequeue's and the enqueue's word
   * - advance of either operation
     - the allocation of the victims, which are chosen from the registered
       replacement order and this cycle's hits
   * - dequeue advance
     - the next resumed parked entry, searched for with and without the
       removal of the entry that leaves E1
   * - enqueue take
     - the next offered channel, chosen for both outcomes of the take; the
       committed tail of a passed dequeue, which loads T while the
       enqueue waits in E2
   * - release
     - the free-slot count one up or one down
   * - head/tail SRAM output
     - the credit of T's channel, looked up for each macro's word and each
       cache entry before T's source is chosen
   * - traffic manager queues
     - nothing: a new entry's ordering mask is formed in the next cycle
       from registers

None of these adds a stage to the enqueue or the dequeue. Two latencies
outside the traffic path grow by one cycle: a taken slot's channel offers
again three cycles after the take instead of two, and a first slot of the
initialization is written into the head/tail table a cycle after its take,
which leaves the initialization length unchanged.

Register cache
^^^^^^^^^^^^^^

Every operation in E2 finds its queue's word in the cache. An operation of
a queue that is not cached reads the SRAM, which then holds every write of
that queue except one in the same cycle, which the wrapper forwards, and
the return buffer entries, which are applied as a bypass. The cache is
written through: a take updates the
tail at the end of E2, a dequeue updates the head at the end of E3, and
``ret_*`` updates head or flag when it is processed. A missing operation
takes an entry at the end of E1, and the entry is filled at the end of its
E2 cycle from the SRAM word with the return buffer bypass applied.

An entry is replaced least recently used first, an empty entry before
any other. The entry of the enqueue in E2 and the entries hit by the
operations presented in E1 cannot be replaced, whether or not those
operations advance, so two misses and one hit always find room among four
entries. The replacement order is formed from registers at the start of
the cycle, and the hits of the cycle only skip the pinned places in it.
The entries touched in a cycle are registered and made the youngest at the
start of the next cycle, before the victims are chosen, which gives the
same order as an update at the clock edge. The victims are chosen before
the arbitration has decided, and the advance only enables the allocation.
An update whose entry is replaced in the same cycle is dropped, because the
SRAM write of E3 or the return buffer holds the value.

The wrappers of the head/tail macros are built without forwarding, and
``queue_table`` forwards a write to a read of the same word on the same
edge itself. It compares the write address with the word of the dequeue
and with the word of the enqueue in E1, and the read grant selects one of
the two results. The written fields and their values are held for the
cycle after the read, which is the only cycle in which read data is used.

Arbitration and write port
^^^^^^^^^^^^^^^^^^^^^^^^^^

Each head/tail macro has one read and one write port. The enqueue and the
dequeue in E1 are arbitrated by macro, hits included: both advance only
when they address different macros or the same word, and otherwise the one
that lost the previous conflict goes first. Only an operation that can
advance in the cycle takes part, and only a granted miss reads, so the
read address of a macro always belongs to the operation that uses it.
Both then write at the end of E3 on the same edge. An enqueue held in E2 for ``wr_ok`` can meet a
dequeue that entered E2 later, so the take also requires that dequeue to
use another macro or the same word. A dequeue in E1 that would conflict
with an enqueue that yielded in the previous cycle waits, so the enqueue
cannot be starved.

The write of macro m in a cycle is, in order of preference, the merged E3
word of the enqueue and dequeue, a return buffer entry of macro m, or an
``init`` write. A return buffer entry for the word that E3 writes is merged
into that write (the E3 fields win) and removed. With three or more return
buffer entries, no enqueue is taken and no dequeue leaves E1, so every
write port is free two cycles later and the buffer of six entries cannot
overflow at one return a cycle. An assertion in ``queue_table`` checks one
write per macro per cycle.

Waiting, parking and link returns
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A dequeue that misses in E3 resolves normally with its pointer H, writes
head = H, sets the waiting flag of its queue and the miss flag of its
order index. Every later dequeue of the queue parks: it goes to the
parked table with its order index and the tail it saw in E2 (its committed
tail), and releases no resolve. The dequeue port stalls when the parked
table or the order buffer is full, for head/tail table conflicts, and
while the resolve buffer has no place for the dequeue in E1 (see Resolve
buffer and the oldest dequeue). In the last two cases the dequeue waits in
E1, and ``tm_deq_ready`` falls once the two-entry dequeue buffer behind it
is full. Enqueues pass such a dequeue, so none of these stalls holds
``tm_enq_ready`` low.

The waiting flags are read once, at the queue of the dequeue at the head
of the dequeue buffer, because only a dequeue from the port can park and a
resumed dequeue never finds its queue waiting. E2 and E3 carry that flag
along, with the miss and the return of each cycle
applied to it, so that the 512 flags need one read port instead of three.
Assertions in ``dequeue`` compare the carried flags with the flags of
their queues.

``ret_*`` is registered (R1), the miss flag at ``ret_index`` is read in R1,
and the pointer is released to the allocator. A return whose flag is set
matches: the flag is cleared and its effect applied in R2:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - return
     - effect in R2
   * - no error
     - head = ``ret_next`` in the cache and the return buffer; waiting
       flag cleared; parked entries of the queue become resumable
   * - ``ret_error``
     - truncated flag set in the cache and the return buffer; waiting flag
       cleared; parked entries of the queue become resumable and forced
       empty; ``trunc_valid`` pulses in the next cycle with the queue
   * - no match
     - release only

A parked dequeue resumes through E1 in place of the dequeue buffer when it
is the oldest resumable entry and no other dequeue of its queue is in E1,
E2 or E3. It uses its committed tail for the empty test, so cells enqueued
after its acceptance stay invisible to it. A forced-empty entry resolves
empty. A queue stays waiting while it has parked entries, so new dequeues
park behind them, and resumes of one queue run one at a time in age order.
A resumed dequeue that misses again makes the remaining entries of its
queue wait again.

A dequeue that enters the pipeline behind a resumed one of its queue is
handled by the E3 rule above, and one that is already in E2 when the return
is processed parks with the resumable and forced-empty bits that apply at
its landing.

Truncation
^^^^^^^^^^

The truncated flag makes a queue empty whatever its head holds. The
enqueue that finds the flag set writes head = T and clears the flag, so the
cells enqueued after the truncation form the queue. The cells of the lost
chain are not released.

The truncation takes effect in the R2 cycle, at one point in the queue's
own order: enqueues taken in or before that cycle are lost, enqueues
taken after it are kept, dequeues parked before it return empty, and
later dequeues see the queue as the kept enqueues leave it. Because every
operation of one queue has its outcome in acceptance order, this point is
also a point in the port order of that queue. It lies after the dequeue of
the failed cell and before every operation accepted after
``trunc_valid``. An operation accepted earlier than that can fall on
either side of it, when it was still waiting inside the engine (for
example a dequeue that waits in E1 for room in the parked table while
younger enqueues of its queue are taken).

Resolve buffer and the oldest dequeue
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The resolve buffer holds four entries. A non-empty entry of channel c can
be shown only while its ``read_ok`` (or ``read_ok_reserved`` for the
oldest) is high, so ``resolve_valid`` is the shown entry gated by that
condition, and the entry is removed when shown. The shown entry is chosen
one cycle ahead: the entry whose index equals ``oldest_index`` first,
otherwise the next valid entry after the current one. It is also copied
into registers of its own, from which ``resolve_*`` and the take condition
are driven, so the outputs leave registers and not the entry mux.

A dequeue leaves E1 only when the buffer will have room for it, counting
the entries held, the dequeues in E2 and E3 that can resolve and the entry
removed in this cycle. A dequeue that must park (its queue has parked
entries, or is waiting with no return in this cycle) needs no place.
Other dequeues leave one place free, which only the oldest dequeue may
use, so the oldest can always pass younger dequeues that wait for a
reorder slot. The oldest is never a waiting parked dequeue, because the
dequeue that missed before it has been released, so its burst has
returned.

Allocator
^^^^^^^^^

Each channel has one prefetched slot. The slot offered to the enqueue in
E2 is the prefetched slot of the first channel with one, in round-robin
order after the channel used last. The choice is made a cycle ahead for
both outcomes of the take and registered, and the take selects one, so
the offered slot leaves registers for its way along the strip to the
head/tail table. A channel whose slot is taken refills from its pool in
the next cycle: the bank is the first non-empty bank after the one used
last, the slot at the top of that bank's pool is read, and it is offered
three cycles after the take. The refill does not start in the cycle of
the take, because the take arrives late from the head/tail table. With
eight channels the round robin takes any one channel at most every eight
takes, so this costs rate only when two or fewer channels have free
slots. Both choices are a rotation over a one-hot
request vector (the channels with a prefetched slot, and the 16 non-empty
flags of the channel). The prefetched slot and the pending read always
belong to the channel's last bank, so the bank is not held again with the
slot.

Each bank's pool is a stack of up to 32 slots, kept in four words of the
channel's pool SRAM. A release writes the slot at the bank's top
position, with a byte mask, and a refill reads the slot below it. The top
position is the count of free slots modulo 32, so a full bank and an
empty one both have position 0 and differ in the non-empty flag, and the
bank choice reads the flags directly. A stack needs one position a bank
where a FIFO needs a read position and a count. The order in which a
bank's free slots come back does not matter to the design, because a slot
is released only after the read of its previous cell has been issued.

A channel that takes a release in a cycle does not refill in that cycle,
and no refill runs during the pool fill. A pool therefore never reads and
writes in one cycle, so its wrapper needs no forwarding, and each channel
reads one of its 16 stack tops a cycle, for its refill or for the release.
A refill that meets a release of its channel starts one cycle later.

The rotation of channel c starts at bank c, and its position p starts
with slot p + 8(c/2) mod 32. The pointers that the allocator gives out in
a row then differ in their low ten bits, which index the link cache, so
the first 1024 cells of any chain have link entries of their own. Without
the offset, the eight channels' pools advance in step and every fourth
cell of a chain overwrites another's entry.

``tm_enq_ready`` is registered high only while the free-slot count, less a
take in this cycle, exceeds the number of accepted enqueues that have not
been taken. An accepted enqueue therefore always finds a slot, and the port
refuses the next cell when 3584 are held, the cells lost by truncation
since the last reset included. The count one up and the count
one down are both formed from the count alone, and a release only selects
one of them, because the release comes from the link cache at the other
end of the pools and has no time left for a carry chain.

Initialization
^^^^^^^^^^^^^^

``init`` starts in the first cycle with ``rst_n`` high and runs these steps:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - step
     - cycles
     - work
   * - pool fill
     - 64
     - word w of pool c holds the eight slots of bank w/4 that start at
       8((w + c/2) mod 4); every bank pool starts full
   * - link clear
     - 128, with the pool fill
     - every link word written zero, both macros at once
   * - first slots
     - 512 after 3 cycles of refill
     - queue q gets the offered slot, head = tail = slot, flag clear,
       written to the head/tail table a cycle after the take
   * - done
     - 1
     - ``init_done`` rises; the ports become ready in the next cycle

The unit bench measures 580 cycles from the first cycle with ``rst_n``
high to ``init_done``, which leaves 520 cycles of the 1100 allowed from the
port for the reset synchronizer and pipeline.

Clock gates
^^^^^^^^^^^

The queue engine's clock comes through ``clock_mux`` in the top, where
synthesis takes no enable into a clock gate. Every register group of 8 bits
or more that shares one load enable is therefore clocked through a
``clock_gate`` in the RTL, with ``scan_en`` from the port as its test
enable, and carries no enable in its own process. A gated group with a
reset has the reset in its gate's enable.

.. list-table::
   :header-rows: 1
   :widths: 16 66 18

   * - unit
     - gated groups (bits)
     - gates
   * - ``tm_ingress``
     - each enqueue buffer entry (265), each dequeue buffer entry (17) and
       its committed tail (12)
     - 7
   * - ``alloc``
     - free-slot count (13, with reset)
     - 1
   * - ``queue_table``
     - enqueue E2 (11), dequeue E2 (12), enqueue E3 (34), queue (9), head
       (12) and tail (12) of each cache entry, each return buffer entry
       (22), the written fields of each head/tail macro (28)
     - 25
   * - ``link_cache``
     - registered return (42), return to the table and dequeue (22)
     - 2
   * - ``dequeue``
     - E2 (36), E3 (47), queue, order index and committed tail of each
       parked entry (29), each resolve buffer entry (21), the copy of the
       shown entry (21), ``trunc_queue`` (9, with reset)
     - 12
   * - ``init``
     - clear count (8, with reset), queue count (10, with reset), first
       slot write (21)
     - 3

A cache entry's head loads on a fill, on an enqueue take that clears the
truncated flag, on the dequeue's E3 write and on a link return, and its
tail on a fill and on a take. A parked entry's payload loads when a
dequeue lands in it or when an older entry resumes and the entries above
it move down. A macro's written fields load with every write to the
macro, and the copy of the shown entry when another entry is shown or the
shown one is written. The other registers have no group of 8 bits behind
one enable: the stack tops and the waiting flags have an enable each, a
prefetched slot is 5 bits, and the offered channel and the forward flags
load in every cycle.

Synthesis size
^^^^^^^^^^^^^^

The figures below come from synthesis at the SS corner with RVT, LVT and
SLVT cells, four threads and no inferred clock gates, as in the top. The
unit rows are from each unit synthesized alone with only its clock
constrained, and the last row from ``queue_engine`` alone with the traffic
manager's port budgets and 250 ps at its other ports. The synthesis
estimate of the whole engine's layout meets 1.111 ns with 1 ps to spare,
on the path from a cache entry's tail to ``wr_valid``. In the top's
placement (``celestite-place``, slow corner, ideal clocks, placement wire
estimates) the worst path between the engine's own registers and macros
has -16 ps of slack, from the allocator's bank choice to the pools' write
mask, and the worst path from the traffic manager's inputs +40 ps. The
engine's share of the top's size budget is 18,000 cells, of which
``alloc`` may take 5,500.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - unit
     - cells
     - registers
   * - ``tm_ingress``
     - 1,659
     - 860
   * - ``alloc``
     - 4,790
     - 904
   * - ``queue_table``
     - 3,304
     - 473
   * - ``link_cache``
     - 2,649
     - 910
   * - ``dequeue``
     - 3,514
     - 826
   * - ``init``
     - 145
     - 42
   * - ``queue_engine``, 112 clock gates
     - 16,572
     - 4,015

Assertions
^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - unit
     - assertion
   * - ``queue_table``
     - at most one word written and one word read per macro per cycle; at
       most one return buffer entry per word; the buffer never overflows
   * - ``tm_ingress``
     - no dequeue leaves the buffer before an older enqueue of its queue is
       taken; at a take every held dequeue of the queue is either passed
       or waits for the enqueue; only a held entry has a committed tail
   * - ``dequeue``
     - the parked table and resolve buffer never overflow; a resumed
       dequeue never finds its queue waiting; a dequeue parks only with a
       reserved place; the waiting flag carried in E2 and E3 equals the
       flag of the queue; the copy of the shown resolve entry equals the
       entry; a resumed or forced-empty dequeue in E2 has a committed tail
       and tests against it
   * - ``link_cache``
     - a miss never finds its miss flag set
   * - ``alloc``
     - a release never finds its bank pool full; no slot is taken when none
       is offered; a pool never reads and writes in one cycle; a channel
       never refills while it holds a prefetched slot; the registered
       offer is the round-robin choice

Relation to the protocol models
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The decisions of the Models section hold, with these differences of form.
An enqueue learns T's channel only in E2, so it takes the credit or the
holding register there and waits in E2 with nothing updated, which is the
models' rule one stage later. The return buffer is one buffer of six
entries for the four macros rather than one for each, and the block at
three entries stands in for the models' block of a full macro buffer. A
dequeue that cannot make its read request waits in the resolve buffer,
because the contract with the reorder unit takes a resolve only with its
slot, so the pipeline stalls for reorder slots only when the resolve
buffer has no place (three resolves waiting, or four for the oldest).

Unit bench
^^^^^^^^^^

The bench in ``tests/unit/queue_engine`` drives the ports from a reference
of per-queue cell lists, and stands in for the reorder unit (256 order
entries, 32 reorder slots a channel, returns after a set latency) and the
request spine (a burst memory, throttled ``wr_ok``). It checks every
output against the reference, every write against the slot's state, the
contract's take conditions, and at the end that every slot is free, a
tail, a held cell or a lost one. Every register starts from a random value
before the reset. The bench also checks that a miss flag is set only
at a miss of its order index and cleared only by the return of that index.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - test
     - case
   * - ``init``
     - initialization length, ports not ready until it ends, outputs at
       their reset values, slot count
   * - ``back_to_back``
     - 48 dequeues of one queue in a row, then one queue enqueued and
       dequeued every cycle
   * - ``enq_then_deq``
     - an empty queue on reused slots, enqueue and a dequeue one cycle
       later; the link lookup must meet the link write of its entry at
       least once
   * - ``same_cycle``
     - enqueue and dequeue of an empty queue in one cycle
   * - ``misses``
     - link entries evicted by 2600 other cells, returns after 40 cycles,
       back-to-back dequeues that park
   * - ``truncation``
     - every burst of eight queues uncorrectable after eviction, new cells
       after each truncation
   * - ``forced_empty``
     - cells enqueued behind a parked dequeue are lost with the chain, a
       cell enqueued after the truncation is in the queue before the
       parked dequeue resumes, and the parked dequeue still returns empty
   * - ``forced_landing``
     - dequeues in E2 and E3 in the cycle the truncation is processed,
       each followed by an enqueue of the queue
   * - ``buffer_full``
     - 3584 cells held, the next enqueue refused until a slot returns
   * - ``oldest_only``
     - ``read_ok`` never high, so only the oldest dequeue resolves
   * - ``cache_order``
     - four queues, the first of them again, then a fifth: the register
       cache replaces the second
   * - ``random``
     - random queues and rates with throttled ``wr_ok`` and ``read_ok``
       and returns after 14 to 43 cycles

Each of eleven faults put into copies of the RTL is caught by one of these
tests: the same-cycle order, the committed tail, the head bypass, the
forced-empty bit at an update and at landing, the oldest dequeue's place,
the enqueue's write-port check, the cache head update, parking behind a
missing dequeue, the wait of a dequeue for an older enqueue, and the link
tag compare.

Sixteen faults in the clock gating and the allocator, link forwarding,
waiting flags and return buffer are caught as well: no link write
forwarding, forwarding for any lane of the word, the miss term dropped
from the waiting flag carried into E2 and into E3, a refill in the cycle
of a release to its channel, a wrong non-empty flag after a refill, the
free-slot count's and ``trunc_queue``'s gates closed in reset, an
enqueue entry's gate open for every enqueue, a miss flag set
without a miss, a resolve entry's gate open on every take, a parked
entry's gate closed on a shift, a cache tail not loaded on a take, a cache
head not loaded on a link return, the take's head written without the
truncated flag, and the wrong return buffer entry merged into an E3
write.

Ten faults in the logic that selects by a late signal, or forms a value a
cycle later, are caught as well: the head/tail table's forward flag held
low (``enq_then_deq``, ``oldest_only`` and ``random``), the pin of the
enqueue in E2 dropped and one victim given to two misses (``random``), the
touched entries never made the youngest (``cache_order``), the next offer
chosen after the wrong channel and the copy of the shown resolve entry not
loaded on a write (by their assertions), the next resume allowed for the
queue of the leaving entry (``misses``), a fresh dequeue's mask that
counts the enqueue accepted with it and a fresh enqueue's mask left empty
(``enq_then_deq``), and the truncated flag dropped from the E3 empty test
(``truncation``).
