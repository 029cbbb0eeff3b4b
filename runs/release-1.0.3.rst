release-1.0.3: make signoff as one command, and the top's shift models
=======================================================================

Commit ``befae89`` was cloned into an empty folder beside the
specification's limits, with an empty ``build/``, and built with one
command, ``make signoff``, followed by ``make handoff
HANDOFF_RUNS=release-1.0.3`` and ``make views-test``. Against release
1.0.2 (commit ``2c8c941``) no input of synthesis, layout or sign-off
changed. The hand-off now holds the top's Liberty models of the ``shift``
mode, and the views test times both modes. Release 1.0.3 is ``befae89``,
tagged ``v1.0.3``.

The flow used 4 threads. The landing checks (run ci-19) shared the machine
with the first 22 minutes of the build. The stage times below are taken
from the files that each stage writes last.

.. list-table::
   :header-rows: 1

   * - step
     - wall time
     - result
   * - ``make signoff``, whole
     - 6,122 s (1:42:01)
     - exit 0
   * - of which ``channel-final`` (synthesis to GDS)
     - 94 s
     - routed, 0 routing violations, 0 antenna violations
   * - ``channel-views``
     - 33 s
     - LEF and Liberty at SS, TT and FF, one session a corner
   * - ``celestite-final`` (synthesis to GDS)
     - 368 s
     - routed, 0 routing violations
   * - sign-off of ``channel``
     - 893 s
     - SIGNOFF PASS, 28 checks
   * - sign-off of ``celestite``
     - 4,050 s
     - SIGNOFF OPEN, 29 passed, open: size
   * - ``make checks``
     - 684 s
     - every check passes
   * - ``make handoff``
     - 240 s
     - 28 files and the manifest (555 MB)
   * - ``make views-test``
     - 86 s
     - 12 sessions, 2131 ports found in LEF and Liberty

Both DEF files are those of run top-16 and release 1.0.2 to the byte
(sha256 ``948cc43d`` for the top, ``72ffc798`` for the partition). The
tables that ``make checks`` and ``make views-test`` write into ``runs/``
came out equal to the committed ones, so ``git status`` of the clone was
clean after the build.

.. image:: ../doc/images/celestite_final.png
   :alt: placed top of release 1.0.3, cells coloured by unit

The placed top of this build (``make pictures`` on run top-16, whose DEF
is the same file): partitions and SRAMs grey, the middle strip's cells by
unit.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS channel: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  lock         2 of 2 items passed, 0 s
   OPEN  size         1 of 2 items passed, 38 s
           fail cells: 55785 cells (at most 45000), buffers and ties aside; 30000 planned
   PASS  bench        33 of 33 items passed, 170 s
   PASS  slack        45 of 45 items passed, 501 s
   PASS  lvs          7 of 7 items passed, 857 s
   PASS  gatesim      24 of 24 items passed, 1074 s
   PASS  ir           2 of 2 items passed, 1412 s
   PASS  drc          3 of 3 items passed, 1876 s
   PASS  mutants      2 of 2 items passed, 2063 s
   PASS  sdc          38 of 38 items passed, 4044 s
   PASS  record       69 of 69 items passed, 0 s
   SIGNOFF OPEN celestite (not signed off): 29 passed; open: size; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - figure
     - ``channel``
     - ``celestite``
   * - setup slack, SS and FF, both modes
     - +70.2 ps
     - +23.7 ps
   * - hold slack
     - +7.0 ps
     - +16.5 ps
   * - static IR drop (share)
     - 0.47% (0.5%)
     - 1.31% (2.0%)
   * - power, workload at TT
     - 3.3 mW
     - 211.1 mW
   * - logic cells (bar)
     - 14,547 (72,000)
     - 55,785 (45,000)
   * - cell area
     - 2,927.8 um2
     - 16,791.1 um2

Every figure equals release 1.0.2. The record check, not applicable there,
ran and passed at both levels, since ``runs/signoff.csv`` holds the figures
of this layout.

Own checks
----------

.. code-block:: text

   scan shift of channel: PASS (5 s)
   scan shift of celestite: PASS (524 s)
   four-state reset check of celestite: PASS (6 s)     (netlist)
   flat_timing: PASS, celestite flat func slow: setup 34.7 ps (TNS 0.0), hold 34.8 ps (TNS 0.0), boundary setup 47.2 hold 58.4
   flat_timing: PASS, celestite flat shift fast: setup 4464.2 ps (TNS 0.0), hold 10.5 ps (TNS 0.0), boundary setup 4513.7 hold 25.3
   clock_report: PASS, celestite flat slow: clk_core 53106 sinks 497.8..580.3 ps (mean 541.5, skew 82.5)
   clock_report: PASS, celestite flat fast: clk_core 53106 sinks 301.9..348.3 ps (mean 326.6, skew 46.4)
   lane_report: PASS, celestite flat slow: 32 lanes
   lane_report: PASS, celestite flat fast: 32 lanes

All twelve flat timing sessions, the port check against the outside clock
and the lane report pass, with the figures of ``runs/flat_timing.rst``,
``runs/clocks.rst`` and ``runs/lanes.rst``. This time the own checks ran
after both sign-offs, as ``make signoff`` orders them, on the sign-off
extraction of this layout.

Hand-off views
--------------

The views test gives the table of ``runs/views.rst``. In ``func`` every
port group agrees with flat timing within 2.3 ps but the write lanes, 15
to 31 ps pessimistic, and the two reset inputs, 67 to 199 ps optimistic
at a gate that the functional mode holds constant. In ``shift`` every port
group agrees within 2.3 ps but the write lanes, 12 to 26 ps pessimistic,
and the read lane hold checks, 13 to 49 ps pessimistic, and no port reads
more than 1.4 ps better through the model.

Not run or not checked
----------------------

* The design is not signed off: the top's size stays open (see
  ``signoff/pending`` and ``runs/size-01.rst``).
* The hand-off's LEF pin shapes were not compared with the GDS beyond
  sign-off's own checks.
* The views test times the wrapper with the port budgets of the
  constraints only, not with a chip's own constraints.
