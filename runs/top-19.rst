top-19: whole sign-off of both levels on the top-17 layouts, final bench
=========================================================================

The layouts of run top-17 hold the three mends of ``runs/stall-01.rst``,
``runs/reset-01.rst`` and ``runs/lane-02.rst``. Their last whole sign-off
of the top (run top-18) failed mutants, with a bench that later gained the
passed-dequeue rounds, and levels, which read an earlier partition report.
This record is the whole sign-off of both levels on the same layouts with
the bench as committed, one level after the other.

Rebuild (run rebuild-02)
------------------------

The working checkout was new, so the layouts were made again from the
committed files: ``make channel-final channel-views celestite-final`` on
``e9d8b62`` (4 threads), 890 s from synthesis to the top's final reports.
The RTL, constraints and flow are those of the top-17d layouts; the
commits after them change the benches, records and documents only. Every
result came out equal to the byte to the build of run top-17:

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256, first 8 digits
   * - partition synthesis netlist
     - ``ca231001``
   * - partition ``6_final.def``
     - ``50602e40``
   * - partition ``6_final.v``
     - ``15087415``
   * - partition slow Liberty view
     - ``09c8eadf``
   * - top synthesis netlist
     - ``7e7ce0e1``
   * - top ``6_final.def``
     - ``b4fa6061``
   * - top ``6_final.v``
     - ``a7e77cad``

``make pictures`` on these DEFs gave the committed pictures unchanged.

Partition (run ch-13)
---------------------

``signoff run signoff/channel.toml --record -j 8``, 1,774 s:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 951 s
   PASS  mutants      2 of 2 items passed, 1768 s
   PASS  slack        39 of 39 items passed, 111 s
   PASS  ir           2 of 2 items passed, 1135 s
   SIGNOFF PASS channel: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Its figures equal those of run ch-10: setup +75.5 ps (``func`` SS), hold
+9.6 ps (``shift`` FF), 14,608 logic cells, IR drop 0.42%, 3.4 mW, DRC 0;
mutants 28 of 30 (survivors 13 and 29) and 20 of 20 in the control draw.

Top (run top-19)
----------------

``signoff run signoff/celestite.toml --record -j 14``, 6,619 s, after the
partition's run, so that levels read the report of run ch-13:

.. code-block:: text

   OPEN  size         1 of 2 items passed, 86 s
           fail cells: 55941 cells (at most 45000), buffers and ties aside; 30000 planned [open: ...]
   PASS  bench        33 of 33 items passed, 275 s
   PASS  slack        39 of 39 items passed, 897 s
   PASS  mutants      2 of 2 items passed, 3452 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF OPEN celestite (not signed off): 28 passed; open: size; not applicable: frozen, antenna, rebuilt, faults, record

Every check passes but size, which ``signoff/pending`` lists. Mutants
caught 26 of 30 in the main draw (86.7%, bar 85%; survivors 7, 8, 14 and
29) and 17 of 20 in the control draw (survivors 90, 91 and 103), as in run
top-18-mut. The timing audit behind clocks, constrained, exceptions and
sdc ran in one single-threaded session and ended the run at 6,596 s.

.. list-table::
   :header-rows: 1

   * - figure
     - partition (ch-13)
     - top (top-19)
   * - setup, hold at the worst corner
     - +75.5 ps, +9.6 ps
     - +23.7 ps (``func`` SS), +15.7 ps (FF)
   * - logic cells
     - 14,608
     - 55,941 (over the bar of 45,000, open)
   * - static IR drop
     - 0.42%
     - 1.32%
   * - power, sustained workload at TT (estimate)
     - 3.4 mW
     - 212.7 mW
   * - DRC, router violations
     - 0, 0
     - 0, 0

Own checks (runs checks-07 and checks-08)
-----------------------------------------

``make checks`` (run checks-07) passed on these layouts: scan shift of
all 36 chains, the four-state reset check, the formal proof of the reset
synchronizer's bypass and its faulty copy, and the timing reports. Its
timing reports ran while the partition's sign-off was under way and before
any sign-off of the top, so they took the flow's SPEF for both levels; so
had those of run checks-06 for the top. ``make checks-timing`` (run
checks-08) then ran again after run top-19, on sign-off's own extraction of
both DEFs, and made the tables now in ``runs/flat_timing.rst``,
``runs/clocks.rst`` and ``runs/lanes.rst``:

* flat timing: setup +26.5 ps (top flat, ``func`` SS), hold +9.4 ps
  (partition, ``shift`` FF); the top with the partition's views +9.1 ps
  setup at SS;
* ``clk_core`` insertion 525.8 to 589.7 ps at SS (mean 552.6, skew 64.0),
  315.8 to 351.2 ps at FF (skew 35.4), against 595 ps and 100 ps; with the
  flow's SPEF the SS figures had been 517.0 to 581.5 ps;
* ports against the outside clock: worst +28.1 ps (``tm`` input setup at
  SS), +32.3 ps at FF (``tm`` output hold);
* ``rqk`` insertion at most 91.5 ps, spread at most 3.4 ps, capture margin
  at least 222.3 ps setup and 103.4 ps hold;
* write data to ``wck`` at the pins 3.4 to 28.3 ps;
* SLVT 6.6% over both levels.

Hand-off and the views test
---------------------------

``make handoff HANDOFF_RUNS="ch-13 top-19"`` ran on these layouts after
run checks-08 and wrote the hand-off set, 30 manifest lines and 533 MB,
as before. A first ``make views-test`` ran before it and failed for want
of the hand-off LEF; run after it, the test passed (run views-09) and
wrote ``runs/views.rst`` unchanged: no port reads more than 10 ps better
through the models, and in ``shift`` the model still reads the hold of
``rst_n`` and ``presetn`` 228 to 386 ps pessimistic.

Not run: a clean-clone ``make signoff``. The layouts were built in the
working folder of the repository, from the committed scripts.
