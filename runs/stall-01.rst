stall-01: enqueues held by a stalled cell output
================================================

With ``tm_cell_ready`` held low, every enqueue stopped. The interface lets
the traffic manager hold its output for any time, and its backpressure may
stop dequeues only. The failing input: one cell to each of queues 1 to
399, the WRITEs drained, the output held, 40 back-to-back dequeues of
queues whose head is in channel 0, and 400 cycles later 40 back-to-back
enqueues, the first to the last dequeued queue.

Cause
-----

The cells of channel 0 that waited at the output held its 32 read tags.
Dequeues of that channel filled the three resolve-buffer places that a
dequeue other than the oldest may use, and the next one waited in E1 for
room. An enqueue of its queue waited in E1 for that older dequeue (the
ordering masks of ``tm_ingress``), and the enqueue buffer issues in order,
so every later enqueue waited behind it. The same chain ran through the
parked table, whose entries wait for a link return that needs a read tag.

Fix
---

An enqueue no longer waits for older dequeues of its queue. When it is
taken while such a dequeue has not reached E2, that dequeue receives the
enqueue's T as its committed tail and tests emptiness against it in E2, as
a resumed parked dequeue already did, so it sees the queue as it was when
it was accepted. A first form of the change (run ``pt-lead``) failed a
unit case: a truncation between the passing enqueue and the dequeue, and a
second enqueue that found the truncated flag and wrote head = T' past the
committed tail, made the dequeue return a cell accepted after it. An
enqueue taken with the truncated flag set therefore also forces the
dequeues that it passes empty (commit "Queue engine: an enqueue no longer
waits for an older dequeue of its queue").

.. list-table::
   :header-rows: 1

   * - run
     - what
     - result
   * - q1-base
     - copy of the top bench with the failing input, release RTL
     - 3 of 40 enqueues accepted, ``tm_enq_ready`` low for 798 of 800
       cycles, 3 cells unwritten
   * - q1-new
     - the same on the mended RTL
     - 40 of 40 accepted by cycle 39, ``tm_enq_ready`` never low, all
       written with the output still held
   * - pt-base, pt-lead, pt-new
     - queue engine unit case with a truncation between the passing
       enqueue and the dequeue (a throwaway case)
     - pass, fail ("cell 2607 output where the queue was empty"), pass
   * - f1 to f4
     - the new assertions and the same-cycle bypass each broken once
     - each assertion fires; the bypass fault fails ``enq_then_deq`` and
       ``random``
   * - cov-new
     - counters in the unit bench
     - 930 passing takes in ``random``, 139 of them in the cycle the
       dequeue leaves E1; 8 takes that force dequeues empty in
       ``truncation``
   * - unit-qe
     - queue engine unit bench
     - 12 of 12 pass
   * - bench-base, bench-new
     - top bench, 12 runs
     - all pass; rates below

.. list-table:: Cells per 1000 cycles, in / out
   :header-rows: 1

   * - run
     - bench-base
     - bench-new
   * - ``workload``
     - 804 / 786
     - 804 / 786
   * - ``fills`` at 512
     - 867 / 838
     - 866 / 846
   * - ``fills`` at 3500
     - 783 / 767
     - 787 / 778

Synthesis of the top grew by 72 cells and 29 registers (the committed tail,
its flags and its clock gate in each of the two dequeue buffer entries).

The committed test is the top bench run ``output_stall`` (seed 13), written
from the interface: it fails on the release RTL with "3 of 40 enqueues
accepted and 0 written within 451 cycles" (run tbtop-before) and passes on
the mended RTL (tbtop-after, tb7-whole). Its bound of 451 cycles is an
estimate derived in the verification plan, not a figure that the
specification gives.

Not checked
-----------

The Murphi pipeline model follows the new rule, the truncation forcing
included, at a reduced size that the models section of the specification
gives. Its first form, at the old size, found the truncation case as well
and took 1,281 s at 2 threads, so it was cut down to one channel of four
slots. ``make model`` then passed (run model-01: messages 4,311,488
states in 112 s, one channel 1,348,488 in 46 s, pipeline 1,343,797 in
220 s, 4 threads beside a sign-off run). The knob
``PASSING_TRUNCATED_FORCES_EMPTY`` gives the truncation case in 16 steps
and ``PASSED_DEQUEUE_TAKES_TAIL`` the plain passing case in 6. The fault
target on the cut-down model is recorded in run model-faults-01. The
unit-synthesis sizes in the queue engine specification were not measured
again.
