top-15 and top-16: the top after the smaller reorder unit
=========================================================

Commit ``a886fe8`` takes the order entries' error flag out of ``rob``
(run record size-01, attempt size-02), so the top was laid out again from
synthesis with the partition unchanged. The partition's routed DEF was
byte for byte that of release 1.0.1 (sha256 ``72ffc798...``).

top-15
------

The layout routed with 0 violations, but the top's slack check failed
in ``shift`` and the electrical check failed on its port buffers::

   removal/shift/SS -0.11611 ns (at least 0), presetn to u_apb_core_reset_sync.stage2$_DFF_PN0_/RESETN; 8 of 8 endpoints miss
   hold/shift/SS -0.011642 ns (at least 0), rst_n to u_apb_regs.u_core_ready_sync.stage2$_SDFF_PP0_/D; 1 of 51797 endpoints miss
   fail port_buffers: 2 ports meet logic with no buffer or pad between: presetn, rst_n

The two reset inputs had their port buffers and the hold buffers of the
shift repair after the clock tree (``shift_hold.tcl``) until global
routing. The repair after global routing times ``func`` alone, where
these paths have room, and its setup pass took out 2,469 buffers, among
them every buffer on ``rst_n`` and ``presetn``. In release 1.0.1 the same
repair had left hold buffers on both ports, so the port buffer check
passed there by chance.

top-16
------

``flow/celestite/keep_reset_buffers.tcl``, sourced at the end of the shift
hold repair, marks the buffer trees of ``rst_n`` and ``presetn`` as fixed
(11 buffers each) and stops the stage when a reset port drives logic with
no buffer between. It stopped as intended on the floorplan database, which
has no port buffers yet
(``tests/cases/keep_reset_buffers/unbuffered.tcl``)::

   Error: unbuffered.tcl, 4 rst_n drives _067285_/B with no buffer between

The layout again routed with 0 violations. ``--only
parasitics,slack,electrical`` passed in 339 s.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0.1
     - top-15
     - top-16
   * - setup, ``func`` SS
     - +51.3 ps
     - +26.8 ps
     - +23.7 ps
   * - hold, worst of both modes
     - +15.1 ps
     - -116.1 ps (``shift`` removal)
     - +16.5 ps
   * - removal, ``shift`` SS
     - +214.3 ps
     - -116.1 ps
     - +205.3 ps
   * - port buffers
     - pass
     - 2 ports without
     - pass
   * - standard cells after routing (flow report)
     - 119,346
     - 118,533
     - 118,685

The worst setup path is now ``tm_enq_data[27]`` into the ingress
register, 27.6 ps below release 1.0.1's worst on the same kind of path:
the traffic manager inputs carry the hold buffers of the tester window,
and the layout of the strip moved with the smaller ``rob``.

A fresh clone of commit ``d39d9ac``, built with ``make celestite-final``,
gave the same routed DEF of the top (sha256 ``948cc43d...``) and of the
partition, so the sign-off below judges a clean build of that commit.

Sign-off
--------

The partition's whole sign-off on this build (``--record``, 638 s) gave
SIGNOFF PASS with 27 checks, on the same DEF as release 1.0.1. The top's
whole sign-off (``--record``) ran beside ``make checks`` in 4,670 s and gave
SIGNOFF OPEN with size as the only open item::

   OPEN  size         1 of 2 items passed, 36 s
         fail cells: 55785 cells (at most 45000), buffers and ties aside; 30000 planned
   PASS  slack        45 of 45 items passed, 514 s
   PASS  ir           2 of 2 items passed, 1680 s
   PASS  drc          3 of 3 items passed, 2491 s
   PASS  mutants      2 of 2 items passed, 2624 s
   PASS  sdc          38 of 38 items passed, 4654 s
   SIGNOFF OPEN celestite (not signed off): 28 passed; open: size; not applicable: frozen, antenna, rebuilt, faults, record

IR drop was 1.31% on VDD and 1.19% on VSS with 211 mW in all. The
whole run used the bench before the top entries case of ``order``
(commit ``88c28ab``); bench, mutants and coverage with that case ran in
``ci-16``, and gate simulation of it was not run.
