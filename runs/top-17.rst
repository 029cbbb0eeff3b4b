top-17: layouts of the mended RTL, and the path from rst_n to the ports
=======================================================================

The mends of ``runs/stall-01.rst``, ``runs/reset-01.rst`` and
``runs/lane-02.rst`` changed the RTL of both levels, so both were laid out
again from synthesis (4 threads). The new ``func`` constraint from
``rst_n`` through the ``clk_core`` synchronizer's clear to
``tm_enq_ready``, ``tm_deq_ready`` and ``tm_cell_valid`` gives 611 ps after
the 500 ps output budget, and it took four top layouts to meet it.

Before any of this, the flow was run on the release commit on a newly
installed machine (run rebuild-01): both DEFs came out equal to those of
releases 1.0.2 to 1.0.5 to the byte.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - ``rst_n`` to ``tm_cell_valid``, SS
     - what limited it
   * - top-17a
     - the mended RTL, ``rst_n`` on the east edge
     - -656.2 ps (flow); sign-off -650.5 ps at SS, -260.8 at TT, -49.1 at
       FF (run so-ce-se)
     - about 750 ps of hold buffers on the ``rst_n`` trunk, put there by
       the ``shift`` hold repair for the removal checks at the ``pclk``
       synchronizer, whose tester clock arrives about 300 ps late
   * - top-17b
     - ``rst_n`` beside ``clk_core`` on the west edge
     - -369.5 ps (flow); sign-off -361.5 ps (run so-ce-se2)
     - the same padding, about 690 ps, still shared by both synchronizers
   * - top-17c
     - the synchronizer stages' recovery and removal left out of ``shift``
     - -16.3 ps (flow)
     - about 330 ps of padding left on the trunk for the bypass paths of
       ``shift``
   * - top-17d
     - the ``clk_core`` synchronizer's clears taken ahead of that padding,
       input port buffers kept
     - +140.0 ps (flow); sign-off slack and electrical pass (run
       so-ce-se3)
     -

A probe of top-17a's ``shift`` timing at FF gave the hold slack of every
endpoint behind ``rst_n``: +110.9 ps at the ``pclk`` synchronizer's clears,
+323.5 ps at the ``clk_core`` synchronizer's, +304.6 to +375.1 ps at the
registers and ports behind the bypass, with about 290 ps of padding in each
path at FF. The ``clk_core`` side needed little of it. The exception on the
stages is justified by the bypass (``make checks-formal`` proves it), and
moving the two clears ahead of the padding touches no path that ``shift``
times.

Two more faults of the layouts were found by sign-off's port buffer check:
the repair after the tree folded the input buffer of ``tm_deq_valid``
(top-17a: of ``apb_addr[10]``, top-17b and c: of ``tm_enq_valid``) into the
logic behind it. The buffers that the data inputs drive are now kept from
the tree on (956 of them), and only the clock mux's ``scan_clk`` input is
without one, as on the released layouts.

.. list-table:: Sign-off slack and electrical, run so-ce-se3 on top-17d
   :header-rows: 1

   * - mode, corner
     - setup ps
     - hold ps
   * - ``func`` SS
     - +23.7
     - +39.5
   * - ``func`` TT
     - +79.7
     - +26.6
   * - ``func`` FF
     - +88.4
     - +15.7
   * - ``shift`` SS / TT / FF
     - +1,419.7 / +1,607.9 / +1,709.1
     - +39.5 / +26.6 / +15.7

The partition (run ch-09, DEF ``50602e40``) passed slack and electrical
alone before its whole sign-off: +75.5 ps setup, +9.6 ps hold (run
so-ch-se).

Sign-off
--------

Both levels then ran the whole sign-off command with ``--record`` on the
top-17d layouts, one after the other but for an overlap of the partition's
second run with the end of the top's.

.. code-block:: text

   SIGNOFF PASS channel: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   FAIL  mutants      1 of 2 items passed, 4296 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   FAIL  levels       0 of 1 items passed, 0 s
           fail channel: build/signoff/channel/report.json says FAIL
   SIGNOFF FAIL celestite (not signed off): 26 passed; failed: mutants, levels; open: size

Run ch-10 is the partition's second whole run. Its first (ch-10a) failed
crossings on the lane registers' reset through the merged test bypass,
which is now listed, and the top's levels check read that first report.
The top's crossings check found the same merge at the registers behind
its own synchronizers, listed too (run so-ce-cross). The top's mutants
left five faults of the main draw alive: the known 7, 8 and 14, the
initialization gate of the enqueue take (29, not visible at the ports,
because no enqueue can wait in E2 during initialization), and a fault that
reads the mask of older dequeues from the wrong enqueue entry. The top
bench gained rounds for the last one (commit "Top bench: passed dequeues
of empty queues in the output stall phase of full"), and run top-18-mut
(``--only lock,design,bench,coverage,mutants`` on the same layouts) then
passed with 26 of 30 caught; the control draw's survivors are 90, 91 and
103. The partition's whole run used the bench before those rounds.

.. list-table::
   :header-rows: 1

   * - figure
     - partition (ch-10)
     - top (top-18)
   * - setup, hold at the worst corner
     - +75.5 ps, +9.6 ps
     - +23.7 ps, +15.7 ps
   * - logic cells
     - 14,608
     - 55,941 (over the bar of 45,000, open)
   * - static IR drop
     - 0.42%
     - 1.32%
   * - power, sustained workload at TT (estimate)
     - 3.4 mW
     - 212.7 mW

Not run: a whole sign-off of the top after the bench's last change, and
a clean-clone ``make signoff``. The layouts were built in the working
folder of the repository, from the committed scripts.
