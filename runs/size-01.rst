size-01 to size-04: three attempts at the top's size bar and a sketch
=====================================================================

Sign-off holds the synthesized top to 1.5 times the specification's 30,000
cells, 45,000 logic cells. Release 1.0.1 (commit ``caa0cbf``) has 56,853,
so 11,853 cells would have to go without cutting or adding function. The
top synthesizes in about 20 s, so each attempt was judged by the count of
the flat synthesized netlist (``make celestite-synth``, 4 threads). The
counts below are all cells of that netlist, including the 78 buffers and
ties that sign-off leaves out of its figure.

Where the cells are
-------------------

The count by unit (``make celestite-unit-counts``) puts 30,331 cells in
``rob``, of which 13,847 are flip-flops and 1,039 clock gates. The flip-flops
hold 12,800 bits of tables: 256 order entries of 20 bits and 256 tag table
entries of 30 bits. The rest of ``rob`` is mostly the 256-way reads of
these tables (59 bits in all, about 100 cells a bit as the gates map them),
the four 8-to-256 decoders of the order indexes, and the next-state logic
of the per-entry flags. The other units hold 26,600 cells, 8,960 of them
flip-flops, among them the request spine's eight 286-bit holding registers
that the plan asks for.

The eight reorder macros hold the cells themselves and every word is in
use, and the other fourteen SRAMs each have one read and one write port,
while an order entry is written at the push, the resolve and the return
and read at the head, the next head and the return. The tables therefore
stay in flip-flops, and the attempts aim at their logic and at state held
twice.

.. list-table::
   :header-rows: 1

   * - run
     - attempt
     - cells
     - registers
     - change
   * - release 1.0.1
     - as released
     - 56,931
     - 22,807
     -
   * - size-01
     - synthesis aimed at area, alone and with more effort, more rewrite
       forms, clock gates from 4 bits or the register policy free
     - 56,476 to 56,513
     - 22,802 to 22,807
     - -455 at best
   * - size-02
     - the order entry's error flag read from the tag table at release
     - 55,849
     - 22,551
     - -1,082
   * - size-03
     - size-02, and the tag table's order index replaced by a search of the
       order entries' words
     - 57,295
     - 20,758
     - +1,446 against size-02

size-01
-------

The synthesis settings that trade speed for area were tried on the
released RTL, each beside the aim at area: that aim alone, with the two
higher efforts, with more rewrite forms, with clock gates from 4 to 64 bits
in place of 8 to 32, and with the register policy free. The aim at area
saved 418 cells, and the efforts, the forms and the gate widths gave the
same count again. The free policy saved 37 more, but the policy must stay
kept for sign-off's register-by-register comparison with the RTL. The
tables already sit behind the instantiated clock gates of their entries,
and the read multiplexers are mapped at about one cell for every two to
three inputs, so the settings have little to work on. No setting was kept,
and the synthesis script is unchanged. The tool's own lines are in the
tools folder's log excerpts.

size-02
-------

The order entry held an error flag, cleared at the resolve and set by the
return of an uncorrectable response, and the tag table held the same flag
as the response wrote it. The tag table entry stays unchanged from the
response until the release frees the tag, so the release now reads the
flag from the tag table at the head's channel and tag, and the 256 order
entry flags with their next-state logic are gone. The cycle behaviour at
the ports of ``rob`` and of the top is unchanged: the reorder unit bench
passes its ten cases, and the top bench gives every figure of release
1.0.1's sign-off again, run ``fn-rob`` (rates, counters and event counts,
164 figures; only the simulation time and the line coverage, 99.48%,
differ). Mutants and coverage pass their bars in the same run. This change
landed (commit message: "Read the released cell's error flag from the tag
table").

size-03
-------

The tag table's order index (8 bits a tag) lets the pointer return find
the order entry of a response. The same entry can be found by comparing
the returned channel and tag with the word of every order entry that waits
for a response, which needs a flag for that state in each entry. This
removes 2,048 flip-flops and the 8-bit read, but adds 256 flags with their
next-state logic, 256 comparators of 8 bits and a 256-to-8 encoder, and the
netlist grew by 1,446 cells. It was not kept.

size-04, a sketch
-----------------

This was not a change of the design but a sketch of the RTL, synthesized
for its count only: it was not simulated, linted or proved, and the
partition was not synthesized. The partition already receives each read's
slot with the request. If the read request also carried the order index
and the partition returned both with the response, ``rob`` would keep
neither in its tag table, and if the pointer return were made from the
response itself, no next pointer or error flag would wait there either.
The tag table, its response flags and the three-cycle pick then go. Two
forms were synthesized in a copy of the project (``make celestite-synth``
and ``make celestite-unit-counts``, 4 threads), with the partition's wider
response as ports of its black box:

* B: ``rob`` takes one response a cycle over both banks, the longest
  refused column first, and registers the return from it.
* A: both banks still write in the same cycle, and returns wait in an
  eight-entry queue that refuses the merges when it cannot take two.

Both bring back the 256 error flags of the order entries that size-02
removed, because the flag must still be known at the release.

.. list-table::
   :header-rows: 1

   * - netlist
     - cells
     - registers
     - ``rob`` cells
     - ``rob`` registers
   * - size-02 (released)
     - 55,849
     - 22,551
     - 29,435
     - 13,603
   * - sketch B
     - 43,998
     - 14,929
     - 16,260
     - 5,905
   * - sketch A
     - 44,678
     - 15,204
     - 16,935
     - 6,180

The merges, the spine and the top's own cells grew by 150 to 170 cells,
and ``alloc`` and ``dequeue``, whose RTL was not touched, by 1,220 to 1,270
together. A run with only the new ports and wires gave the released counts
again, so that growth comes with the smaller ``rob``, and its cause was not
found. The sketch was not carried into the design, for these
reasons:

* The partitions rely on the merges never refusing a response for three
  cycles in a row (an assertion in ``rsp_merge``), because the read data
  of the RLDRAM cannot be stopped. The four-way choice of B and the full
  queue of A both break that, so the partition would need a deeper
  response buffer, which the sketch does not count.
* By a reading of the partition's RTL, not a synthesis, the partition
  would hold about 370 more registers (eight bits in each of the 24 window
  entries, 17 bits in each of the eight entries of the response tag queue,
  and its request and response registers), about 550 cells, inside its own
  bar but on its frozen outline.
* The sketches are 322 (A) and 1,002 (B) cells under the bar, counted with
  their buffers and ties, before any of these fixes, and B halves the rate at which the reorder banks take
  responses.
* It changes the partition's response interface and the reorder protocol,
  so the specification, the message model, a design review, the benches
  and both layouts and sign-offs would all be done again.

It is the only route measured so far that reaches the bar, and a further
attempt would start from it.

What a fourth attempt would need
--------------------------------

The following was worked out by reading the RTL of ``rob``, ``rsp_merge``,
``link_cache`` and ``queue_table``. Nothing here was synthesized or
simulated.

Each reorder bank serves four partitions, and each partition presents at
most one response every four cycles, so a bank's worst case is one
response in every cycle, exactly what it can write. The bound of two
refused cycles therefore leaves no cycle to lend: a single return port
behind both banks, or a return queue that refuses when it is full, can be
driven past the bound by a run of responses on both banks, however deep
the queue. Reads leave the top at most once a cycle, so such a run lasts
only as long as the spread of read latencies, but that spread includes
window and refresh waits and has no small bound. The released design
avoids this because the tag table keeps every response's return until the
single return port picks it, however long that takes.

Returning both banks' responses in the cycle they are written does not
remove the need. The pool releases of the two banks never meet, since the
banks serve disjoint channels, but a response that ends a link miss also
writes the head of its queue, and the head/tail macros take one write a
cycle each. Two such returns a cycle can fall on one macro, whose return
buffer in ``queue_table`` drains one a cycle, so it too would have to
refuse the banks. Any form without the tag table therefore needs a bound
on returns that is not a bound on the banks, such as a limit on the reads
in flight with a return queue that always has room for them. That queue
must cover the rate times the read latency, about 48 to 64 entries of
33 bits, which adds about 2,000 flip-flops and their read multiplexer to
sketch A's count and gives about 47,000 cells, over the bar. With the
partition returning the order index, the returns could instead wait in the
order entries (slot, next pointer and error flag, 22 bits each), but that
saves only 8 of the tag table's 30 bits a word, about 2,000 flip-flops,
and leaves the count near 53,000. The returns could also wait in the
partitions, which hold at most 32 reads each, so that a queue of 32
entries there never overflows and the top picks returns from the eight
queues. That keeps both bounds and takes the tag table out of the top, but
adds about 1,000 flip-flops to each partition, about 400 um2 of cells
against the 2,928 um2 of release 1.0.3's partition, which would take its
frozen outline from 57% to about 65% utilization, against the 58% that the
requirements give.

Result
------

The best figure of the design is size-02, 55,849 synthesized cells (55,771
logic cells), 10,771 over the bar. The bar would need the order and tag
tables, 12,544 bits after size-02, in memories with several write ports,
which the plan's 22 SRAMs do not provide, or the change of the partition's
interface that size-04 sketches together with a bound on the returns,
which no form worked out so far keeps within the bar. ``size`` therefore
stays in ``signoff/pending`` with this figure. The plan (Celestite architecture, section Levels and
names) now gives about 42,000 cells for the top with the full order
buffer, 1.5 times of which the top meets, while the limits file keeps the
planned size at 30,000, which gives the bar of 45,000.
