checks-03: the floorplan check on the frozen outline
====================================================

The outline of both levels is frozen with the RTL, so the floorplan check
now holds each level to its die, to the core that its rows span and, at the
top, to the middle strip between the two rows of partitions. It also
compares the ``DIE_AREA`` and ``CORE_AREA`` settings of the level's
``config.mk``, and ``MIDDLE_STRIP`` at the top, with the same figures. These
take the place of ``FINAL_UTILIZATION`` and ``DIE_ASPECT_RATIO``, which the
partition no longer sets. Figures agree when they differ by less than
0.5 nm, half a database unit.

The top now has a utilization range of 60.9 to 71.8%, derived from the
placed top of run ce-base, a build of the flow and RTL of commit d7867e1.
There the eight partitions and 22 SRAMs take 55.5% of the 88,817 um2 core,
which no netlist changes, and the placed cells with the tap cells 10.9%. The
range lets the cells halve or grow by half. A DEF without rows now fails at
a level with a range, where the check used to skip the utilization without
a word.

The old cases of 20 x 10 um and 60 x 30 um fail the die check, so
``make_cases.py`` writes them again at the frozen sizes. Eight register
files stand in for the partition's logic and one 440 x 22 um block
(``strip_logic`` in ``channel_block.lef``) for the top's cells, so the good
cases stay inside their ranges at 45.5% and 66.4%. Three inputs are new:
``channel_die_wide.def``, the good partition with a die one site wider,
``celestite_strip_narrow.def``, the good top with the north row one row
lower, and ``channel_sized.mk``, the partition's settings as they were
before the freeze. The check of commit d7867e1 (before) and the new one
(after) were run on these inputs on 2026-12-23, each with its level's
``config.mk`` unless another is named.

.. list-table::
   :header-rows: 1

   * - input
     - options
     - before
     - after
   * - ``channel_good.def``
     - none
     - FAIL, 2 misses
     - PASS
   * - ``channel_clock_north.def``
     - none
     - FAIL, 3 misses
     - FAIL, 1 miss
   * - ``channel_chain_no_lockup.def``
     - ``--stitched``
     - FAIL, 5 misses
     - FAIL, 3 misses
   * - ``channel_die_wide.def``
     - none
     - FAIL, 2 misses
     - FAIL, 1 miss
   * - ``channel_good.def``
     - ``--config channel_sized.mk``
     - PASS
     - FAIL, 2 misses
   * - ``celestite_good.def``
     - ``--lef channel_block.lef``
     - PASS
     - PASS
   * - ``celestite_north_unmirrored.def``
     - ``--lef channel_block.lef``
     - FAIL, 1 miss
     - FAIL, 1 miss
   * - ``celestite_strip_narrow.def``
     - ``--lef channel_block.lef``
     - PASS
     - FAIL, 1 miss
   * - ``celestite_good.def``
     - no ``--lef``
     - FAIL, 9 misses
     - FAIL, 11 misses

Before the change every partition case failed on the two settings that
``config.mk`` no longer has, and the die one site wider went unnoticed,
because it is still 2:1 within the old 1% tolerance. The narrowed strip
passed. After it, each bad input fails on its own fault alone::

    MISS die 104.328 x 52.110 um at (0.000, 0.000), the frozen die is 104.274 x 52.110 um at the origin
    floorplan check of channel_die_wide.def: FAIL (1 misses)

    MISS setting DIE_AREA is None, the frozen outline has 0.000 0.000 104.274 52.110
    MISS setting CORE_AREA is None, the frozen outline has 1.080 1.080 103.194 51.030
    floorplan check of channel_good.def: FAIL (2 misses)

    middle strip 54.810 to 144.450 um
    MISS middle strip 54.810 to 144.450 um, the frozen strip is 54.810 to 144.720 um
    floorplan check of celestite_strip_narrow.def: FAIL (1 misses)

The older bad inputs give the misses of run checks-02, at the new coordinates. Without ``--lef`` the top
case now also misses the strip, which cannot be measured, and the
utilization, which is 6.5% without the partitions' area.

On the placed partition of run ch-11, with its DEF written by the flow's
export script as ``channel-place`` does, the check passes with the four
chains counted and 55.5% utilization. Its ``6_final.def`` passes at 57.8%.
Both failed before on the two missing settings alone.

On the placed top of run ce-base the die, the strip (54.810 to
144.720 um) and the utilization (66.4%) pass, but the check fails with 35
misses that the change neither causes nor mends::

    MISS pin scan_clk at (0.20, 99.02) is not on the right edge
    MISS 64 flip-flops are not scan flops, such as scan_retime0
    MISS 4 scan chains, the plan has 36
    floorplan check of 3_place.def: FAIL (35 misses)

The pin plan puts ``scan_*`` on the east edge, while the pin script places
``scan_clk`` on the west edge beside ``clk_core``. The 64 plain flops that
register the partitions' scan ports are counted as unswapped, and the chain
follower does not pass through them, so all 32 partition chains miss their
scan outputs. The check gave the same 35 misses before the change.

Not checked: no make target runs the check on the top, and no case has a
stitched top, so the chains through the partitions remain without a passing
case.
