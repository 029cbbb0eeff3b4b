release-1.0: both levels from a clean clone, sign-off, own checks and hand-off
==============================================================================

Commit ``7a856d6`` was cloned into an empty folder and built with the steps
of ``make signoff`` in order, each timed on its own: ``channel-final``,
``channel-views``, ``celestite-final``, the sign-off command on each level
with ``--record``, and ``make checks``. ``make handoff`` then ran on the
same build. The clone was then brought to commit ``ed56e8e``, which adds
the stand-alone hand-off constraints, the views test and bench checks, and
changes no RTL, constraint, synthesis or layout script (``git diff --stat
7a856d6 ed56e8e``). ``make -n handoff`` showed no stage to rebuild, and
``make handoff`` and ``make views-test`` ran again there. Release 1.0 is
``ed56e8e``, tagged ``v1.0``.

The flow used 4 threads. The top's sign-off shared the machine with the
landing checks for about 30 minutes.

.. list-table::
   :header-rows: 1

   * - step
     - wall time
     - result
   * - ``channel-final`` (synthesis to GDS)
     - 91 s
     - routed, 0 routing violations, 0 antenna violations
   * - ``channel-views``
     - 12 s
     - LEF and Liberty at SS, TT and FF
   * - ``celestite-final`` (synthesis to GDS)
     - 386 s
     - routed, 0 routing violations, 0 left for the cleanup stage
   * - sign-off of ``channel``
     - 938 s
     - SIGNOFF PASS, 27 checks
   * - sign-off of ``celestite``
     - 5,851 s
     - SIGNOFF OPEN, 28 passed, open: size
   * - ``make checks``
     - 682 s
     - fails: flat timing in ``shift`` at FF; all else passes
   * - ``make handoff`` on ``7a856d6``
     - 87 s
     - 25 files and the manifest, constraints copied
   * - ``make handoff`` on ``ed56e8e``
     - 18 s
     - 25 files and the manifest (462 MB), constraints written to stand alone
   * - ``make views-test`` on ``ed56e8e``
     - 39 s
     - runs, 2131 ports found in LEF and Liberty; table unchanged from run top-13

Both layouts reproduce runs ch-11 and top-13: the sign-off figures written
with ``--record`` equal those in ``runs/signoff.csv`` to the last digit, so
the file is unchanged, and the GDS files have the sizes of the earlier
hand-off.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS channel: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   OPEN  size         1 of 2 items passed, 61 s
   PASS  slack        45 of 45 items passed, 654 s
   PASS  drc          3 of 3 items passed, 2845 s
   PASS  ir           2 of 2 items passed, 2577 s
   PASS  mutants      2 of 2 items passed, 3002 s
   PASS  sdc          38 of 38 items passed, 5834 s
   SIGNOFF OPEN celestite (not signed off): 28 passed; open: size; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - ``channel``
     - ``celestite``
   * - setup slack, SS and FF, both modes
     - +70.2 ps
     - +52.9 ps
   * - hold slack
     - +7.0 ps
     - +15.3 ps
   * - static IR drop (share)
     - 0.47% (0.5%)
     - 1.32% (2.0%)
   * - power, workload at TT
     - 3.3 mW
     - 211.2 mW
   * - logic cells (bar)
     - 14,547 (72,000)
     - 56,853 (45,000)
   * - placed cells
     - 17,437
     - 109,016
   * - bench rate at 3500 cells, in / out
     - 783 / 767
     - 783 / 767

The mutant check of the top names the same survivors as run
top-13-signoff. Top mutants 19 and 95 are caught by bench checks of commit
``ade5da7``, which the release's bench contains; the landing checks of
``6ce6a77`` ran them.

Own checks
----------

.. code-block:: text

   scan shift of channel: PASS (5 s)
   scan shift of celestite: PASS (536 s)
   four-state reset check of channel: PASS (1 s)
   four-state reset check of celestite: PASS (1 s)     (RTL)
   four-state reset check of celestite: PASS (5 s)     (netlist)
   flat_timing: FAIL, celestite flat shift fast: setup 4500.4 ps (TNS 0.0), hold -2.9 ps (TNS -2.9), boundary setup 4514.4 hold 30.8
   clock_report: PASS, celestite flat slow: clk_core 53362 sinks 499.1..571.7 ps (mean 532.9, skew 72.6)
   clock_report: PASS, celestite flat fast: clk_core 53362 sinks 302.7..347.0 ps (mean 322.3, skew 44.3)
   lane_report: PASS, celestite flat slow: 32 lanes
   lane_report: PASS, celestite flat fast: 32 lanes

The other eleven flat timing sessions pass (``runs/flat_timing.rst``). The
lane report gives every lane of the eight placements at both corners:
``rqk`` insertion at most 75.0 ps, spread at most 3.7 ps, write data to
``wck`` -13.9 to +3.0 ps (``runs/lanes.rst``).

The flat timing miss
--------------------

.. code-block:: text

   Startpoint: scan_in[20] (input port clocked by scan_clk)
   Endpoint: scan_retime_in_u_ch5_0 (rising edge-triggered flip-flop clocked by scan_clk)
     274.5  clock network delay (propagated)
     365.8  data arrival time
     368.7  data required time
      -2.9  slack (VIOLATED)

The flat sessions of run top-13 read the top's own extraction, because no
sign-off report of that DEF was in the build folder they searched. Here
they read the sign-off command's extraction of the same layout, which
moves this path by 3.8 ps. The scan inputs were repaired for shift hold on
placement wires only (``shift_hold.tcl``). After global routing, the
repair of the tester inputs' window covered the traffic manager inputs and
not the scan inputs, so this path kept 0.9 ps. The miss is listed in
``signoff/pending``. The next layout repairs the scan inputs after global
routing too.

Not run or not checked
----------------------

* ``make signoff`` was run as its steps, not as one command, so that each
  step has its own time. The steps and their order are the Makefile's.
* The views test covers the functional mode only, at SS and FF.
* The hand-off's LEF pin shapes were not compared with the GDS beyond
  sign-off's own checks.
