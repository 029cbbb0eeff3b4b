release-1.0.2: both levels from a clean clone after the order entry change
==========================================================================

Commit ``2c8c941`` was cloned into an empty folder beside the
specification's limits and built with the steps of ``make signoff``, each
timed on its own. Against release 1.0.1 it carries the order entries
without their copy of the uncorrectable flag (commit ``a886fe8``), the
reset ports' buffer trees kept through the repair after global routing
(commit ``d39d9ac``), the top entries case of the bench's ``order`` run
and a lint waiver of the top's unit benches. The top's extraction and
slack were run first (``--only parasitics,slack,electrical``), so that
the own checks, which ran beside the top's whole sign-off, read the
sign-off extraction of this layout. ``make handoff`` and
``make views-test`` then ran once beside the top's sign-off and once more
after it, with ``HANDOFF_RUNS=release-1.0.2``, so that the manifest names
this run. Release 1.0.2 is ``2c8c941``, tagged ``v1.0.2``.

The flow used 4 threads. The landing checks (run ci-17) shared the machine
with the first 21 minutes of the build.

.. list-table::
   :header-rows: 1

   * - step
     - wall time
     - result
   * - ``channel-final`` (synthesis to GDS)
     - 96 s
     - routed, 0 routing violations, 0 antenna violations
   * - ``channel-views``
     - 15 s
     - LEF and Liberty at SS, TT and FF, one session a corner
   * - ``celestite-final`` (synthesis to GDS)
     - 382 s
     - routed, 0 routing violations
   * - sign-off of ``channel``
     - 811 s
     - SIGNOFF PASS, 27 checks
   * - top, ``--only parasitics,slack,electrical``
     - 415 s
     - setup +23.7 ps, hold +16.5 ps
   * - sign-off of ``celestite``
     - 4,220 s
     - SIGNOFF OPEN, 28 passed, open: size
   * - ``make checks`` (beside the top's sign-off)
     - 795 s
     - every check passes
   * - ``make handoff``, first and second
     - 335 s, 115 s
     - 25 files and the manifest (538 MB)
   * - ``make views-test``, first and second
     - 59 s, 29 s
     - runs, 2131 ports found in LEF and Liberty

Both DEF files are those of run top-16 to the byte (sha256 ``948cc43d`` for
the top, ``72ffc798`` for the partition, which is also release 1.0.1's).
The tables that ``make checks`` and ``make views-test`` write into
``runs/`` (flat timing, clocks, lanes, views) came out equal to those of
run top-16, so ``git status`` of the clone showed only
``runs/signoff.csv`` changed, by the new ``bench_top_entry_rounds`` figure
of 8 at both levels.

.. image:: ../doc/images/celestite_final.png
   :alt: placed top of release 1.0.2, cells coloured by unit

The placed top of this build (``make pictures`` on run top-16, whose DEF
is the same file): partitions and SRAMs grey, the middle strip's cells by
unit.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS channel: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   PASS  lock         2 of 2 items passed, 0 s
   OPEN  size         1 of 2 items passed, 38 s
           fail cells: 55785 cells (at most 45000), buffers and ties aside; 30000 planned
   PASS  bench        33 of 33 items passed, 158 s
   PASS  slack        45 of 45 items passed, 515 s
   PASS  lvs          7 of 7 items passed, 975 s
   PASS  gatesim      24 of 24 items passed, 1069 s
   PASS  ir           2 of 2 items passed, 1294 s
   PASS  drc          3 of 3 items passed, 2016 s
   PASS  mutants      2 of 2 items passed, 2141 s
   PASS  sdc          38 of 38 items passed, 4204 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF OPEN celestite (not signed off): 28 passed; open: size; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - ``channel``
     - ``celestite``
     - ``celestite`` in release-1.0.1
   * - setup slack, SS and FF, both modes
     - +70.2 ps
     - +23.7 ps
     - +51.3 ps
   * - hold slack
     - +7.0 ps
     - +16.5 ps
     - +15.1 ps
   * - static IR drop (share)
     - 0.47% (0.5%)
     - 1.31% (2.0%)
     - 1.32%
   * - power, workload at TT
     - 3.3 mW
     - 211.1 mW
     - 211.2 mW
   * - logic cells (bar)
     - 14,547 (72,000)
     - 55,785 (45,000)
     - 56,853
   * - cell area
     - 2,927.8 um2
     - 16,791.1 um2
     - 16,962.8 um2

The lock check ran inside both whole sign-offs this time. Gate simulation
ran the bench with the top entries case, which the sign-off of run
top-16 had not. The mutant check names the survivors of run ci-16 (top 7,
8, 14, 90, 91, 102; partition 2 and 13), whose reasons stand in the
verification plan.

Own checks
----------

.. code-block:: text

   scan shift of channel: PASS (5 s)
   scan shift of celestite: PASS (580 s)
   four-state reset check of celestite: PASS (9 s)     (netlist)
   flat_timing: PASS, celestite flat func slow: setup 34.7 ps (TNS 0.0), hold 34.8 ps (TNS 0.0), boundary setup 47.2 hold 58.4
   flat_timing: PASS, celestite flat shift fast: setup 4464.2 ps (TNS 0.0), hold 10.5 ps (TNS 0.0), boundary setup 4513.7 hold 25.3
   clock_report: PASS, celestite flat slow: clk_core 53106 sinks 497.8..580.3 ps (mean 541.5, skew 82.5)
   clock_report: PASS, celestite flat fast: clk_core 53106 sinks 301.9..348.3 ps (mean 326.6, skew 46.4)
   lane_report: PASS, celestite flat slow: 32 lanes
   lane_report: PASS, celestite flat fast: 32 lanes

All twelve flat timing sessions, the port check against the outside clock
(worst +22.4 ps) and the lane report pass, with the figures of
``runs/flat_timing.rst``, ``runs/clocks.rst`` and ``runs/lanes.rst``.

Hand-off views
--------------

The views test gives the table of ``runs/views.rst`` again. Every port
group agrees with flat timing within 2.3 ps but the write lanes, 15 to
31 ps pessimistic, and the two reset inputs, 67 to 199 ps optimistic
through the ``test_mode`` bypass gate that the model leaves out. The
partition's views are written one corner a session, so the fast view
carries the fast clock-to-output.

Not run or not checked
----------------------

* ``make signoff`` was run as its steps, not as one command, and the own
  checks ran beside the top's sign-off, on its extraction from the
  ``--only`` run of the same DEF.
* The design is not signed off: the top's size stays open (see
  ``signoff/pending`` and ``runs/size-01.rst``).
* The views test covers the functional mode only, at SS and FF.
* The hand-off's LEF pin shapes were not compared with the GDS beyond
  sign-off's own checks.
