release-1.0.4: a whole build with the repaired benches and own checks
=====================================================================

Commit ``753c913`` was cloned into an empty folder beside the
specification's limits, with an empty ``build/``, and built with ``make
signoff``, then ``make handoff HANDOFF_RUNS=release-1.0.4`` and ``make
views-test``. Against release 1.0.3 (commit ``befae89``) no input of
synthesis or layout changed. The top bench, the unit benches and the own
checks were repaired in between (runs/checks-04.rst and the verification
plan), and no whole build had run them together. Release 1.0.4 is
``753c913``, tagged ``v1.0.4``.

The flow used 4 threads. From its 30th minute the build shared the machine
with the bench runs ``tb5-ch-mut`` and ``tb5-ce-mut`` of a later commit,
so the sign-off times below are longer than on an idle machine. Stage
times are taken from the files that each stage writes last.

.. list-table::
   :header-rows: 1

   * - step
     - wall time
     - result
   * - ``make signoff``, whole
     - 6,337 s (1:45:37)
     - exit 0
   * - of which ``channel-final`` (synthesis to GDS)
     - 85 s
     - routed, 0 routing violations, 0 antenna violations
   * - ``channel-views``
     - about 44 s
     - LEF and Liberty at SS, TT and FF, one session a corner
   * - ``celestite-final`` (synthesis to GDS)
     - 379 s
     - routed, 0 routing violations
   * - sign-off of ``channel``
     - 783 s
     - SIGNOFF PASS, 28 checks
   * - sign-off of ``celestite``
     - 4,410 s
     - SIGNOFF OPEN, 29 passed, open: size
   * - ``make checks``
     - 636 s
     - every check passes
   * - ``make handoff``
     - 232 s
     - 28 files and the manifest (555 MB)
   * - ``make views-test``
     - 74 s
     - 12 sessions, 2131 ports found in LEF and Liberty

Both DEF files equal those of run top-16 and releases 1.0.2 and 1.0.3 to
the byte (sha256 ``948cc43d`` for the top, ``72ffc798`` for the
partition). The tables that ``make checks`` and ``make views-test`` write
into ``runs/`` came out equal to the committed ones, and ``git status`` of
the clone was clean after the build.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS channel: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  lock         2 of 2 items passed, 0 s
   OPEN  size         1 of 2 items passed, 39 s
           fail cells: 55785 cells (at most 45000), buffers and ties aside; 30000 planned
   PASS  bench        33 of 33 items passed, 163 s
   PASS  equiv        6 of 6 items passed, 419 s
   PASS  slack        45 of 45 items passed, 547 s
   PASS  lvs          7 of 7 items passed, 968 s
   PASS  gatesim      24 of 24 items passed, 1341 s
   PASS  ir           2 of 2 items passed, 1433 s
   PASS  drc          3 of 3 items passed, 2326 s
   PASS  mutants      2 of 2 items passed, 2455 s
   PASS  sdc          38 of 38 items passed, 4405 s
   PASS  record       70 of 70 items passed, 0 s
   SIGNOFF OPEN celestite (not signed off): 29 passed; open: size; not applicable: frozen, antenna, rebuilt, faults

Every figure of the sign-off equals release 1.0.3: setup slack +70.2 ps
and +23.7 ps, hold slack +7.0 ps and +16.5 ps, power 3.3 mW and 211.1 mW,
cell area 2,927.8 um2 and 16,791 um2 (partition and top). The bench
figures equal those of runs ``tb4-ch-mut`` and ``tb4-ce-mut`` in
``runs/signoff.csv``, which the record check compared. The top's mutants
left the same five survivors (7, 8, 14, 90, 102) and the partition's the
same two (2, 13).

Own checks
----------

.. code-block:: text

   scan shift of celestite: PASS (489 s)
   four-state reset check of celestite: PASS (5 s)
   flat_timing: PASS, celestite flat func slow: setup 34.7 ps (TNS 0.0), hold 34.8 ps (TNS 0.0), boundary setup 47.2 hold 58.4
   flat_timing: PASS, celestite flat shift fast: setup 4464.2 ps (TNS 0.0), hold 10.5 ps (TNS 0.0), boundary setup 4513.7 hold 25.3
   clock_report: PASS, celestite flat slow: clk_core 53106 sinks 497.8..580.3 ps (mean 541.5, skew 82.5)
   clock_report: PASS, celestite flat fast: clk_core 53106 sinks 301.9..348.3 ps (mean 326.6, skew 46.4)
   lane_report: PASS, celestite flat slow: 32 lanes
   lane_report: PASS, celestite flat fast: 32 lanes

This is the first whole build with the repaired own checks: the scan check
took ``--chains`` 36 and 4 and the partition of the same build, the timing
checks required the routed top and parasitics on nets that load only
output ports. All twelve flat timing sessions, the clock report, the port
check against the outside clock and the lane report passed with the
figures of ``runs/flat_timing.rst``, ``runs/clocks.rst`` and
``runs/lanes.rst``.

Not run or not checked
----------------------

* The design is not signed off: the top's size stays open (see
  ``signoff/pending`` and ``runs/size-01.rst``).
* The top's floorplan check (``make celestite-floorplan-check``) is not
  part of ``make signoff`` and was not run in this build. It fails on
  utilization alone, as listed in ``signoff/pending``.
* The bench changes of commit ``0447813`` (the ``REF_INTERVAL`` rounds of
  ``bridge`` and the output wait limit of 2000 cycles) came after this
  commit. They ran in ``tb5-ch-mut`` and ``tb5-ce-mut``, not in this
  build.
* The hand-off's LEF pin shapes were not compared with the GDS beyond
  sign-off's own checks.
