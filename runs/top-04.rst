top-04 and top-05: the top's clock trunk, routing and first whole sign-off
==========================================================================

The top was taken from synthesis to GDS with ``make celestite-final`` on 8
threads, in about four minutes a run, and judged by ``signoff run
signoff/celestite.toml`` (run top-04 whole, in 40 minutes; run top-05
without mutants and DRC).

Clock tree
----------

A first tree from the stock builder put the ``clk_core`` mux at the east
edge, beside ``scan_clk``, and reached the top's flops at 689 ps. The mux
now stands beside the ``clk_core`` port, and ``flow/celestite/pre_cts.tcl``
builds the trunk of the specification: three padding cells, a root buffer,
two repeaters, a centre buffer, a west and an east branch and one tap a
column, every tap at the same distance from the root. The tree builder
grows the local trees below the taps and counts the partitions' internal
insertion from their views. Built with ``-clk_nets`` on the taps alone, the
gated branches got no tree (slews of 5.8 ns); without it the builder keeps
the trunk and builds below it.

In ``shift`` the APB registers took ``scan_clk`` over 450 um of unbuffered
wire to the ``pclk`` mux, 520 ps after the core registers. ``scan_clk``
moved beside ``clk_core`` and follows the trunk to the ``pclk`` mux through
its own copy of the cells, with five padding cells more (none: 210 ps early,
ten: 190 ps late). The remaining shift hold is repaired in a session of its
own from the shift constraints, with the write lanes' top paths held.

.. list-table:: clk_core insertion, flat, to every flop and SRAM of both levels (run top-05, own script)
   :header-rows: 1

   * - corner
     - sinks
     - min / mean / max (ps)
     - skew (ps)
     - limit
   * - SS
     - 43,363
     - 511.4 / 553.6 / 587.6
     - 76.2
     - 595 ps, 100 ps
   * - FF
     - 43,363
     - 307.1 / 332.2 / 353.8
     - 46.7
     - 595 ps, 100 ps

Routing
-------

The first detailed route ended with 1,659 violations, all at seven register
files: signal wires reached their 24 nm M4 pins along M4 and broke the
spacing to the macros' own supply pins. Those macros' pins lay between two
M5 tracks. Each macro now stands with an M5 track over its pins' middle, and
detailed routing ends with no violation. The final report needed a
resistance on M8 and M9.

Sign-off
--------

::

    top-04: SIGNOFF FAIL celestite: 19 passed; failed: bench, mutants, equiv,
      rtl, structure, crossings, ir, lvs, electrical, levels, record
    top-05: PASS structure, electrical, slack (45 of 45), parasitics, corners,
      gatesim, coverage, power, routing, macros, grid, placement
      FAIL crossings, equiv, rtl, lvs, ir, bench

.. list-table::
   :header-rows: 1

   * - item
     - top-04
     - top-05
   * - setup, SS, flow's own report
     - +25.2 ps
     - +10.4 ps
   * - hold, FF, flow's own report
     - +13.7 ps
     - +15.4 ps
   * - shift hold, SS, flow's own report
     - -0.2 ps
     - +0.7 ps
   * - sign-off slack check
     - pass, setup +3.1 ps, hold +13.5 ps
     - pass
   * - DRC (sign-off)
     - 0
     - not run
   * - IR drop, VDD / VSS
     - 2.81% / 2.58%
     - 2.82% / 2.58%
   * - port buffers on clk_core, pclk
     - missing
     - pass
   * - scan_out[32] constant net named as the port
     - fail (structure, equiv, rtl)
     - pass
   * - partition scan_in pins against the RTL
     - pass
     - 32 differ (equiv, rtl)

Fixes between the two: a buffer at each clock port, the renamed constant
net, the ``pclk`` segment of the last chain between two lockup latches, and
the partitions' scan inputs registered in the top (a second layout showed
``scan_in`` to ``u_ch4`` at -25 ps in ``func``). Still open, each in
``signoff/pending``: the IR drop at the middle of the SRAM row, eight LVS
shorts of constant partition outputs that share a tie net inside the
partition, the 32 retimed ``scan_in`` pins in the equivalence and RTL
checks, and 76 registers whose next states stay undecided in the RTL check.
The reset crossing into the partitions' ``rst_n`` pins is now listed as
``other``, which has not been run.

Own checks on top-05
--------------------

- Scan shift: all 36 chains pass (partition chains 1070 and 1072 flops with
  the two retiming flops, the top's 3179 to 3260).
- Four-state reset check: no control output unknown, netlist and RTL.
- Flat timing: ``func`` passes at SS (+23.5 ps setup, +34.2 ps hold) and FF
  (+73.7 ps, +14.8 ps); ``shift`` hold misses by 2.1 ps flat at FF and by
  12.6 ps with the views at SS, at write lane outputs against the tester.
- The port check at 595 ps fails hold on the traffic manager and command
  outputs at FF, where the tree's mean is 332 ps.
- Lane report (``runs/lanes.rst``), all 32 read and 32 write lanes of the
  eight placements at SS and FF, from the top ports: rqk insertion at most
  75.4 ps (SS), spread at most 2.9 ps, capture setup at least 178.5 ps and
  hold at least 131.0 ps; write data minus wck -17.4 to +4.3 ps, setup at
  least 44.3 ps and hold at least 52.4 ps against the 400 ps window. Every
  lane passes.
