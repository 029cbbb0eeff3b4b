release-1.0.5: a whole build with the bench changes of the last release
=====================================================================

Commit ``59ff4c2`` was cloned into an empty folder beside the
specification's limits, with an empty ``build/``, and built with ``make
signoff``, then ``make handoff HANDOFF_RUNS=release-1.0.5`` and ``make
views-test``. Against release 1.0.4 (commit ``753c913``) no input of
synthesis or layout changed. The top bench had gained the ``REF_INTERVAL``
rounds of ``bridge`` and the output wait limit of 2000 ready cycles
(commit ``0447813``), the unit benches their repairs, and the continuous
integration script the install of make. Those bench changes had run only
in the runs ``tb5-ch-mut`` and ``tb5-ce-mut``, and this is their first
whole build. Release 1.0.5 is ``59ff4c2``, tagged ``v1.0.5``.

The flow used 4 threads. For most of the build the machine also ran the
unit benches of later commits, so the times below are not those of an
idle machine. Stage times are taken from the files that each stage writes
last.

.. list-table::
   :header-rows: 1

   * - step
     - wall time
     - result
   * - ``make signoff``, whole
     - 5,477 s (1:31:17)
     - exit 0
   * - of which ``channel-final`` (synthesis to GDS)
     - 72 s
     - routed, 0 routing violations, 0 antenna violations
   * - ``channel-views``
     - about 24 s
     - LEF and Liberty at SS, TT and FF, one session a corner
   * - ``celestite-final`` (synthesis to GDS)
     - 318 s
     - routed, 0 routing violations
   * - sign-off of ``channel``
     - 663 s
     - SIGNOFF PASS, 28 checks
   * - sign-off of ``celestite``
     - 3,774 s
     - SIGNOFF OPEN, 29 passed, open: size
   * - ``make checks``
     - 626 s
     - every check passes
   * - ``make handoff``
     - 192 s
     - 28 files and the manifest (555 MB)
   * - ``make views-test``
     - 62 s
     - 12 sessions, 2131 ports found in LEF and Liberty

Both DEF files equal those of run top-16 and releases 1.0.2 to 1.0.4 to
the byte (sha256 ``948cc43d`` for the top, ``72ffc798`` for the
partition). The tables that ``make checks`` and ``make views-test`` write
into ``runs/`` came out equal to the committed ones of that commit, and
``git status`` of the clone was clean after the build.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS channel: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  lock         2 of 2 items passed, 0 s
   OPEN  size         1 of 2 items passed, 48 s
           fail cells: 55785 cells (at most 45000), buffers and ties aside; 30000 planned
   PASS  bench        33 of 33 items passed, 176 s
   PASS  slack        45 of 45 items passed, 492 s
   PASS  equiv        6 of 6 items passed, 725 s
   PASS  lvs          7 of 7 items passed, 818 s
   PASS  gatesim      24 of 24 items passed, 1116 s
   PASS  ir           2 of 2 items passed, 1212 s
   PASS  drc          3 of 3 items passed, 1937 s
   PASS  mutants      2 of 2 items passed, 2122 s
   PASS  sdc          38 of 38 items passed, 3768 s
   PASS  record       72 of 72 items passed, 0 s
   SIGNOFF OPEN celestite (not signed off): 29 passed; open: size; not applicable: frozen, antenna, rebuilt, faults

Every layout figure of the sign-off equals release 1.0.4: setup slack
+70.2 ps and +23.7 ps, hold slack +7.0 ps and +16.5 ps, IR drop 0.47% and
1.31%, power 3.3 mW and 211.1 mW, cell area 2,927.8 um2 and 16,791 um2
(partition and top). The bench figures equal those of runs ``tb5-ch-mut``
and ``tb5-ce-mut`` in ``runs/signoff.csv``, which the record check
compared (72 items, two more than release 1.0.4 for the figures
``reset_cut_write_busy_rounds`` and ``longest_output_wait_cycles``, 8
rounds and at most 146 cycles). The top's mutants left the same five
survivors (7, 8, 14, 90, 102) and the partition's the same two (2, 13).

Own checks
----------

.. code-block:: text

   scan shift of celestite: PASS (494 s)
   four-state reset check of celestite: PASS (4 s)
   flat_timing: PASS, celestite flat func slow: setup 34.7 ps (TNS 0.0), hold 34.8 ps (TNS 0.0), boundary setup 47.2 hold 58.4
   flat_timing: PASS, celestite flat shift fast: setup 4464.2 ps (TNS 0.0), hold 10.5 ps (TNS 0.0), boundary setup 4513.7 hold 25.3
   clock_report: PASS, celestite flat slow: clk_core 53106 sinks 497.8..580.3 ps (mean 541.5, skew 82.5)
   clock_report: PASS, celestite flat fast: clk_core 53106 sinks 301.9..348.3 ps (mean 326.6, skew 46.4)
   lane_report: PASS, celestite flat slow: 32 lanes
   lane_report: PASS, celestite flat fast: 32 lanes

Every chain of both levels passed the scan shift at its planned length (4
chains of 1068 to 1070 in the partition, 32 of 1070 to 1072 and the top's
own four of 5615 to 5695). The views test gave the table of ``runs/views.rst``
again, with the four reset input checks more than 10 ps better through the
model, for the reason given in the integration notes.

Not run or not checked
----------------------

* The design is not signed off: the top's size stays open (see
  ``signoff/pending`` and ``runs/size-01.rst``).
* The top's floorplan check (``make celestite-floorplan-check``) is not
  part of ``make signoff`` and was not run in this build. It fails on
  utilization alone, as listed in ``signoff/pending``.
* ``make unit`` is not part of ``make signoff``. Its run on a later
  commit (unit-07) passes every bench but partition run ``lost``
  (finding L1).
* The search for a path from ``tm_cell_ready`` to ``tm_cell_valid`` came
  after this commit (run checks-05, on the same layouts) and was not part
  of this build's flat timing.
* The hand-off's LEF pin shapes were not compared with the GDS beyond
  sign-off's own checks.
