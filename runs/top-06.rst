top-06 and top-07: LVS, equivalence, IR drop and the insertion cap
===================================================================

Both levels were rebuilt with ``make channel-final channel-views
celestite-final`` (80 s for the partition, about 3 minutes for the top on
8 threads, the same slacks on 4). Run top-06 has three padding cells at the
clock root and was judged by the sign-off command in runs ce-06 (slack,
electrical, clocks, IR, LVS, equivalence, crossings, routing, grid,
constraints) and ce-06d (DRC, placement, macros, corners, parasitics,
structure, size, design). Run top-07 differs only in one padding cell less.

Shorts between constant partition outputs
-----------------------------------------

The LVS trace of top-05 found 8 shorts, one in each partition:
``cfg_rdata[21]`` to ``cfg_rdata[24]`` left the partition on one tie net,
while the top's netlist gives each bit a net of its own. The placer's buffer
removal had joined the ports. Scan stitching in the partition now gives each
output port that shares a tie net with other ports a tie cell of its own
beside its pin (10 in each partition). The LVS trace of top-06 passes.

Equivalence with the partitions' scan inputs
--------------------------------------------

The equivalence and RTL checks of top-05 failed on the 32 partition
``scan_in`` pins, which the layout registers in the top halfway to the east
edge, and left 76 registers undecided in the RTL check. The ``[[inserted]]``
entry now holds ``u_ch*/scan_in*`` at 0 with ``scan_en``, since a partition
reads its scan inputs only in shift. Both checks pass on top-05 (run ce-eq1)
and on top-06, with no undecided register.

::

    PASS  equiv        6 of 6 items passed, 290 s
            note: compared only with scan_en = 0, u_ch*/scan_in* = 0
    PASS  rtl          6 of 6 items passed, 386 s

Static IR drop
--------------

Sign-off reads about 7 mW for each register file, the Liberty power of the
workload plus the specification's 2.5 mW or 1.5 mW, 157 mW in the SRAM row
against 47 mW planned. The drop of top-05 peaked between the VDD bump rows
in the middle of the row (19.7 mV at a reorder macro), and the cells beside
that macro already read 17.0 mV, so most of the drop lay in the grid above
the row rather than in the macros' own M5 and M7 straps. Sign-off takes M8
and M9 at 0.4 ohm a square, and their straps were 1.6 um wide at 8 and
16 um a net. M8 and M9 straps are now 1.92 um wide at 6 um
a net, close to the deck's 2 um width and 1 um spacing, and two or three M9
straps of each net run under every bump pad.

.. list-table::
   :header-rows: 1

   * - rail
     - top-05
     - top-06 (ce-06)
     - limit
   * - VDD
     - 2.82%
     - 1.31%
     - 2.0%
   * - VSS
     - 2.58%
     - 1.19%
     - 2.0%

DRC of the new grid (ce-06d) reports no violation on the 180 windows that the
deck samples.

Write lanes in shift
--------------------

With the rebuilt partition the flow's shift report of top-06 missed hold by
9.4 ps at SS on write lane outputs, timed against the tester's budget at the
mean clock arrival. The write data leaves with its forwarded ``wck`` in every
mode, so the shift constraints and the sign-off port entry now time the
write lanes against ``wck`` at the pins as in ``func``. Shift hold of top-06
is then +14.8 ps at FF and +42.6 ps at SS in the flow's report.

Insertion cap
-------------

The rebuilt partition's tree came out 5.5 ps deeper (mean 163.7 ps at SS),
and the top's local trees follow it. On top-06 the flat insertion reached
596.4 ps at SS at the request spine's hold registers, 29 sinks over the cap.
The taps' outputs lie within 11 ps of each other; the spread comes from the
local trees, in which the partition pins of column 1 sit 70 ps below their
tap and those of column 2 about 30 ps. One padding cell less moves every
sink alike.

.. list-table:: clk_core insertion, flat (own script)
   :header-rows: 1

   * - run
     - corner
     - min / mean / max (ps)
     - skew (ps)
     - parasitics
   * - top-06
     - SS
     - 521.2 / 560.8 / 596.4
     - 75.2
     - sign-off's extraction (ce-06)
   * - top-07
     - SS
     - 491.4 / 527.9 / 564.9
     - 73.5
     - the flow's extraction
   * - top-07
     - FF
     - 296.8 / 317.4 / 345.1
     - 48.3
     - the flow's extraction

The port check now takes the outside clock at 595 ps at SS and, at FF, at
the cap times the ratio of the flat mean insertion at FF to that at SS
(357.8 ps on top-07); at 595 ps at FF it had read -227.6 ps of hold at the
command outputs. On top-07 every port group passes at both corners, the
worst being the command output hold at FF (+9.6 ps) and the traffic manager
input setup at SS (+50.1 ps).

.. list-table:: flow's own reports
   :header-rows: 1

   * - item
     - top-05
     - top-06
     - top-07
   * - setup, func, SS
     - +10.4 ps
     - +22.5 ps
     - +24.4 ps
   * - hold, func, FF
     - +15.4 ps
     - +12.8 ps
     - +17.9 ps
   * - hold, shift, FF / SS
     - +4.1 / +0.7 ps
     - +14.8 / +42.6 ps
     - +9.7 / +41.1 ps
   * - sign-off slack check
     - pass
     - pass, setup +37.9 ps, hold +13.7 ps
     - whole run below

Partition sign-off
------------------

The partition with its own tie cells was judged whole with the bench that
checks the window's bank order and read targets at the PHY (run
ch-10-signoff, recorded in ``runs/signoff.csv``).

::

    SIGNOFF PASS channel: 26 passed; not applicable: frozen, macros,
      antenna, rebuilt, levels, goals, faults, record
    mutants: 28 of 30 caught (at least 85%), control 20 of 20
    setup +70.2 ps, hold +7.0 ps, IR 0.47%, DRC 0, 17,437 placed cells

Whole sign-off of top-07
------------------------

::

    SIGNOFF FAIL celestite (not signed off): 28 passed; failed: levels,
      record; not applicable: frozen, antenna, rebuilt, faults
    FAIL  levels  fail pending/*: nothing fails under the pending row
      celestite:levels: remove the row
    FAIL  record  fail pending/*: nothing fails under the pending row
      celestite:record: remove the row
    setup +38.4 ps, hold +16.7 ps, IR 1.32%, DRC 0, mutants 86.7% and
      75.0% (control), 205.8 mW on the workload

Both failures are rows of ``signoff/pending`` that the run found nothing
under. They are removed; ``levels`` then passes alone on the same build
(run ce-07lr), and the whole run was not repeated.

Own checks on top-07
--------------------

Scan shift passes through all 36 chains, the four-state reset check passes
on both netlists and the RTL, the clock report and the lane report pass,
and flat ``func`` timing passes at both corners. Flat ``shift`` timing
misses hold by 13.3 ps at SS and 10.8 ps at FF on three input paths under
the tester's budget (``tm_enq_valid``, ``scan_in[11]``). The budgets refer
to the mean ``scan_clk`` arrival, which the flat session puts 56 ps earlier
than the session with the partition views, where the same paths pass by
38.2 ps and 13.5 ps. This stays open in ``signoff/pending``.
