checks-04: own checks that could not fail, and the top's floorplan check
=========================================================================

A reading of the own checks (``make checks``, ``make views-test``, the
floorplan check and their bad-input cases) found paths on which a check
passed without judging anything. All were repaired, and each repaired path
was seen to fail on a bad input. The checks then ran again on the layouts
of release 1.0.3 (partition ``72ffc798``, top ``948cc43d``), with their
output outside ``runs/``, and gave the same figures and tables as that
release.

What was found and repaired
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - check
     - fault and repair
   * - views test cases
     - Since the views test took its models by mode, two cases set a
       variable that no rule read and failed on a missing rows file, and a
       third looked for a file that no longer exists. Every case now feeds
       its fault through the rule's variables, a good case must pass
       first, and each case must fail with its own message.
   * - timing checks
     - ``make checks-timing`` fell back to the placed top with estimated
       wires when the routed top was missing, and passed. It now fails
       unless the placed stage is named (``STA_TOP_STAGE=3_place``).
   * - missing parasitics
     - Nets whose only loads are output ports, such as the write lane
       nets, were not required to have parasitics. They are now. In the
       flat session the layout tool does not list such a net of a
       partition as unannotated, so there only the partition's own session
       catches it.
   * - scan shift
     - The chain count was read from the netlist and never compared with
       the plan, and a length range naming no chain was ignored. The
       script now takes ``--chains`` (36 at the top, 4 in the partition)
       and fails on both. The top's check linked the partition netlist of
       ``build/`` whatever the build folder; it now takes the partition of
       the same build.
   * - scan and reset cases
     - The fault scripts only wrote broken netlists. Runners now run the
       checks on them, including a tied flop of the top's chain 32, which
       fails only that chain.
   * - limits of the timing checks
     - Only the ``rqk`` spread and the SLVT share had a failing case. Cases
       now fail the ``clk_core`` insertion and skew, ``rqk`` insertion,
       write skew, lane setup and hold, the port check and flat timing,
       each with its own miss named.
   * - floorplan check
     - A clock that could not be traced counted as equal to any other
       untraced clock, so such a chain got no lockup check. It now fails.
   * - net crossings
     - Without partitions it printed a share of 0.00. It now fails.

The top's floorplan check
-------------------------

No make rule ran the floorplan check on the top, which failed on 35 items
(run checks-03). The check now follows the 36 chains through the retiming
registers that the scan stitch puts at both ends of each partition chain
and through the partitions, and traces scan clocks through the test clock
muxes with ``test_mode`` high, so the lockup latches are judged on the real
trees. The floorplan specification now places ``scan_clk`` on the west edge
beside ``clk_core``, where the pin script puts it so that in ``shift`` it
enters the same trunk. ``make celestite-floorplan-check`` runs it on the
placed top::

    scan flops 22540, retiming registers 64, plain flip-flops outside synchronizers and retiming 0
    scan chain scan_in[35] to scan_out[35]: 5695 scan flops, 2 lockup latches
    scan chains 36, holding 22540 of 22540 scan flops and 64 of 64 retiming registers
    MISS utilization 72.4% outside 60.9 to 71.8%
    floorplan check of 3_place.def: FAIL (1 misses)

The range of utilization was taken from the placed top of run ce-base,
before the order buffer grew to 256 places, and lets the top's own cells
grow by half. They grew from about 10.9% to 16.9% of the core. The range is
kept, the rule stays out of ``make checks``, and the miss is listed in
``signoff/pending``. The self-test of the check (15 cases, five of them new
top cases) passes.

Results on the layouts of release 1.0.3
---------------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make checks-scan``
     - pass: 4 partition chains of 1,068 to 1,070 flops, 36 top chains,
       the top's own 5,615 to 5,695
   * - ``make checks-reset``
     - pass, no unknown control output in 1,301 sampled cycles
   * - ``make checks-timing``
     - pass, 20 sessions, tables equal to ``runs/flat_timing.rst``,
       ``runs/clocks.rst`` and ``runs/lanes.rst``
   * - ``make views-test``
     - pass, 12 sessions, table equal to ``runs/views.rst``
   * - floorplan check, partition
     - pass on ``3_3_place_gp.def`` (55.5%) and ``6_final.def`` (57.8%)
   * - floorplan check, top
     - fail on the utilization range alone, as above

Not run: the whole ``make signoff`` with these scripts. The views test still
records the differences between the views and flat timing without judging
them; it fails only on a missing session, port or row.
