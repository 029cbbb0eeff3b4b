top-11 to top-13: density, route cleanup and hold after global routing
======================================================================

Runs top-11 to top-13 closed the top with the 256-place order buffer
(commit 3cd52b6) and the partition of run ch-11, from the flow of top-08
without the spine region.

Density and route cleanup
-------------------------

Top-11, at the placement density of 0.55 and with one core reset copy per
column, met setup after global routing (+21.1 ps at SS) but left 31
violations after detailed routing, and the final extraction stopped on 9
shorts. Top-12 changed only the density to 0.50. Global routing started
with 81,888 tracks of overflow against 85,921 and the router ended with no
violation. A stage after routing (``flow/celestite/route_cleanup.tcl``)
routes what the router left again on the routed database; run on top-11's
database it took the 31 violations to 0 in one start, and on top-12 and
top-13 it found none.

.. code-block:: text

   top-11  [WARNING DRT-9910] 31 violations are left after 5 rounds; this call does not close the route.
   top-11  route cleanup: 31 violations in the routed database
   top-11  route cleanup: 0 violations after start 1
   top-12  route cleanup: 0 violations in the routed database

Hold after global routing
-------------------------

On top-12 the sign-off slack and electrical checks passed (run ce-12se:
setup +70.8 ps, hold +15.6 ps, 45 and 13 items), and so did the scan shift
of all 36 chains, the reset check, the clock report at SS, the lane report
and flat ``func`` timing. Two own checks failed:

.. code-block:: text

   flat_timing: FAIL, celestite flat shift slow: setup 4033.0 ps (TNS 0.0), hold -18.3 ps (TNS -18.9)
   flat_timing: FAIL, celestite flat shift fast: setup 4498.5 ps (TNS 0.0), hold -10.4 ps (TNS -11.4)
   clock_report: FAIL, celestite flat fast: ... missed: ca outputs min

The shift miss was on ``tm_enq_valid``, whose path held no hold buffer: the
shift hold repair after the tree (``shift_hold.tcl``) had inserted them, and
the repairs after global routing, which time only the functional
constraints, rebuilt the cone (``remap`` and ``rebuffer`` cells) without
them. The port check missed ``ch3_ca_cmd[1]`` hold by 3.5 ps at FF against
the outside clock, which the fast corner scales with the tree to 357 ps,
about 42 ps after the mean arrival that the layout's constraints use.

A session after global routing (``flow/celestite/grt_hold.tcl``) repairs
both windows in the functional mode, so that the repair keeps the functional
setup: the traffic manager inputs 60 ps before the mean arrival, the flat
tester reference of shift, and the command outputs 45 ps after it. A first
version repaired the tester inputs in the shift mode; it broke functional
setup by 144.6 ps on ``tm_cell_ready`` to a clock gate, which only the
shift constraints were loaded to see, and was dropped. Top-13 is top-12
with that session: 1,822 hold buffers, no routing violation.

.. list-table:: Own checks, flow parasitics, partition of run ch-11
   :header-rows: 1

   * - check
     - top-12
     - top-13
   * - flat ``shift`` hold, SS / FF
     - -18.3 / -10.4 ps
     - +34.8 / +0.9 ps
   * - flat ``func`` setup, SS / hold, FF
     - +48.2 / +6.3 ps
     - +48.2 / +13.3 ps
   * - ``clk_core`` insertion at SS, skew
     - 490.6 to 564.8 ps, 74.2 ps
     - 492.0 to 568.0 ps, 76.0 ps
   * - ``clk_core`` insertion at FF, skew
     - 295.4 to 340.1 ps, 44.8 ps
     - 296.0 to 342.2 ps, 46.2 ps
   * - port check, ``ca`` outputs hold at FF
     - -3.5 ps
     - pass
   * - lane report, 32 lanes at SS and FF
     - pass
     - pass
   * - flow timing after routing, setup SS / hold FF
     - +32.4 / +16.7 ps
     - +32.0 / +16.3 ps

The flat ``shift`` hold at FF passes by 0.9 ps. The tables of
``runs/flat_timing.rst``, ``runs/clocks.rst`` and ``runs/lanes.rst`` are of
top-13.
