release-1.0.1: both levels from a clean clone after the flat hold repair
========================================================================

Commit ``6cb91b8`` was cloned into an empty folder on a new machine and
built with the steps of ``make signoff``, each timed on its own. It adds
to release 1.0 one layout change, the scan inputs in the tester hold window
that is repaired again after global routing (``flow/celestite/grt_hold.tcl``),
so that the flat top's ``shift`` hold at FF no longer misses on the
sign-off extraction. The clone was then brought to commit ``caa0cbf``,
which writes the hand-off's SPEF and timing models from the sign-off
extraction and changes no RTL, constraint, synthesis or layout script
(``git diff --stat 6cb91b8 caa0cbf``). ``make handoff`` and
``make views-test`` ran there. Release 1.0.1 is ``caa0cbf``, tagged
``v1.0.1``.

The flow used 4 threads. The top's extraction and slack were run first
(``--only parasitics,slack,electrical``), so that the own checks, which
ran beside the top's whole sign-off, read the sign-off extraction of this
layout. The lock check reads the specification's limits from a folder
beside the project, which the clone did not have when each whole run
started. It was run alone on the same clone afterwards, and passed at both
levels.

.. list-table::
   :header-rows: 1

   * - step
     - wall time
     - result
   * - ``channel-final`` (synthesis to GDS)
     - about 97 s
     - routed, 0 routing violations, 0 antenna violations
   * - ``channel-views``
     - 16 s
     - LEF and Liberty at SS, TT and FF
   * - ``celestite-final`` (synthesis to GDS)
     - 346 s
     - routed, 0 routing violations
   * - sign-off of ``channel``
     - 758 s
     - SIGNOFF PASS, 26 checks; lock not applicable, passed alone
   * - top, ``--only parasitics,slack,electrical``
     - 318 s
     - setup +51.3 ps, hold +15.1 ps
   * - sign-off of ``celestite``
     - 3,881 s
     - SIGNOFF OPEN, 27 passed, open: size; lock not applicable, passed alone
   * - ``make checks`` (beside the top's sign-off)
     - 700 s
     - every check passes
   * - ``make handoff`` on ``caa0cbf``
     - 455 s
     - 25 files and the manifest (510 MB)
   * - ``make views-test`` on ``caa0cbf``
     - 29 s
     - runs, 2131 ports found in LEF and Liberty

The first ``channel-final`` was stopped by hand only to restart the
script that timed the steps. The make call underneath ran on, and the
step was then run again, which redid nothing but the final timing report,
so its time is read from the logs.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS channel: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   OPEN  size         1 of 2 items passed, 34 s
   PASS  slack        45 of 45 items passed, 423 s
   PASS  lvs          7 of 7 items passed, 815 s
   PASS  ir           2 of 2 items passed, 1300 s
   PASS  drc          3 of 3 items passed, 1730 s
   PASS  mutants      2 of 2 items passed, 1855 s
   PASS  sdc          38 of 38 items passed, 3868 s
   SIGNOFF OPEN celestite (not signed off): 27 passed; open: size; not applicable: lock, frozen, antenna, rebuilt, faults, record
   PASS  lock         2 of 2 items passed, 0 s        (alone, channel and celestite)

.. list-table::
   :header-rows: 1

   * - figure
     - ``channel``
     - ``celestite``
     - ``celestite`` in release-1.0
   * - setup slack, SS and FF, both modes
     - +70.2 ps
     - +51.3 ps
     - +52.9 ps
   * - hold slack
     - +7.0 ps
     - +15.1 ps
     - +15.3 ps
   * - static IR drop (share)
     - 0.47% (0.5%)
     - 1.32% (2.0%)
     - 1.32%
   * - power, workload at TT
     - 3.3 mW
     - 211.2 mW
     - 211.2 mW
   * - logic cells (bar)
     - 14,547 (72,000)
     - 56,853 (45,000)
     - 56,853
   * - placed cells
     - 17,437
     - 109,032
     - 109,016
   * - cell area
     - 2,927.8 um2
     - 16,962.8 um2
     - 16,960.9 um2

The partition's layout is that of release-1.0 to the last figure. The top
has 16 more hold buffers on the scan inputs. The mutant check names the
same survivors as release-1.0. The bench figures in ``runs/signoff.csv``
changed where the bench did after run top-13 (the held dequeue rounds and
the test mode resets of commits ``ade5da7`` and ``6ce6a77``).

Own checks
----------

.. code-block:: text

   scan shift of channel: PASS (4 s)
   scan shift of celestite: PASS (520 s)
   four-state reset check of channel: PASS (1 s)
   four-state reset check of celestite: PASS (1 s)     (RTL)
   four-state reset check of celestite: PASS (6 s)     (netlist)
   flat_timing: PASS, celestite flat func fast: setup 76.0 ps (TNS 0.0), hold 13.3 ps (TNS 0.0), boundary setup 76.0 hold 30.3
   flat_timing: PASS, celestite flat shift fast: setup 4505.0 ps (TNS 0.0), hold 13.3 ps (TNS 0.0), boundary setup 4514.5 hold 30.3
   flat_timing: PASS, celestite flat func slow: setup 49.1 ps (TNS 0.0), hold 34.8 ps (TNS 0.0), boundary setup 49.1 hold 58.3
   clock_report: PASS, celestite flat slow: clk_core 53362 sinks 498.3..568.9 ps (mean 531.0, skew 70.6)
   clock_report: PASS, celestite flat fast: clk_core 53362 sinks 302.2..345.2 ps (mean 321.0, skew 43.1)
   lane_report: PASS, celestite flat slow: 32 lanes
   lane_report: PASS, celestite flat fast: 32 lanes

All twelve flat timing sessions pass (``runs/flat_timing.rst``). The
lane report gives every lane of the eight placements at both corners:
``rqk`` insertion at most 75.0 ps, spread at most 3.7 ps, capture margin
at least 215.5 ps setup and 117.8 ps hold, write data to ``wck`` -13.9 to
+3.2 ps at the top's pins (``runs/lanes.rst``). The port check against the
outside clock passes by 19.1 ps at worst (``tm`` output hold at FF).

The flat hold miss of release-1.0
---------------------------------

Release-1.0 missed flat ``shift`` hold at FF by 2.9 ps from ``scan_in[20]``
to ``scan_retime_in_u_ch5_0`` on the sign-off extraction. The scan inputs
had been repaired for shift hold on placement wires only, and after global
routing only the traffic manager inputs were repaired again. With the scan
inputs in that second repair:

.. list-table::
   :header-rows: 1

   * - flat top, sign-off extraction
     - release-1.0
     - release-1.0.1
   * - ``shift`` hold at FF
     - -2.9 ps
     - +13.3 ps
   * - ``shift`` hold at SS
     - +34.8 ps
     - +34.8 ps
   * - ``func`` hold at FF
     - +13.3 ps
     - +13.3 ps
   * - ``func`` setup at SS
     - +49.2 ps
     - +49.1 ps
   * - sign-off slack, setup / hold
     - +52.9 / +15.3 ps
     - +51.3 / +15.1 ps

The message of commit ``e9fec23`` cites run top-14, a layout of the same
scripts from global routing on, made on the machine before this one. Its
build folder was lost with that machine, and it has no record of its own.
This clean build gives the figures that the message quotes: sign-off slack
+51.3 ps setup and +15.1 ps hold, flat ``shift`` hold at FF +13.3 ps.

Hand-off views
--------------

The views test of release-1.0 found ``scan_in`` hold up to 15 ps better
through the top's model than in flat timing on the sign-off extraction,
because the models were written from the layout's own extraction. From
commit ``a9f887d`` on, ``make handoff`` takes the sign-off command's
extraction of exactly the routed DEF, found by the DEF's checksum, as each
level's SPEF and writes both levels' models from it, the top's with the
partition's hand-off models. It stops when no such extraction exists, or
when its corners differ. Each of the two was seen to stop the target once,
on a made-up sign-off folder beside links to this build's results.

Both columns below come from this build's layout: the first from the
models that the top's build writes from the layout's extraction (the
hand-off of ``6cb91b8``), the second from those of ``make handoff`` on
``caa0cbf``. The flat top has the sign-off extraction in both.

.. list-table::
   :header-rows: 1

   * - views minus flat timing
     - models from the layout's extraction
     - models from the sign-off extraction
   * - port checks more optimistic in the views than 10 ps
     - 30
     - 4
   * - ``scan_in`` hold at SS, port by port
     - +5.4 to +13.8 ps
     - -0.1 to +1.8 ps
   * - most optimistic port of the other groups (``tm``, ``ca``, read
       lanes, APB, ``scan_out``)
     - +11.5 ps
     - +0.9 ps
   * - most pessimistic port of those groups
     - -15.0 ps
     - -2.0 ps

The four ports left are ``rst_n`` and ``presetn`` at both corners. Their
worst flat path is the 1111 ps maximum delay into the ``test_mode`` reset
bypass gate, which the functional mode holds constant and the model leaves
out. The recovery check of ``rst_n``, printed in full, agrees within
0.1 ps. The write lanes stay 15 to 28 ps pessimistic through the model,
which cannot credit the common clock path of data and ``wck``.

Not run or not checked
----------------------

* The lock check did not run inside either whole sign-off (see above). It
  ran alone on the same clone and passed.
* ``make signoff`` was run as its steps, not as one command, and the own
  checks ran beside the top's sign-off, on its extraction from the
  ``--only`` run of the same DEF.
* The views test covers the functional mode only, at SS and FF.
* The hand-off's LEF pin shapes were not compared with the GDS beyond
  sign-off's own checks.
