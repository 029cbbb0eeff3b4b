lane-02: a read lane a beat behind with no idle cycle (finding L1), mended
==========================================================================

A lane that lost beat 0 of a burst, with the next burst following at once,
framed its shifted beats exactly as the other lane framed its own, so the
first flags agreed, ``stat_lane_error`` stayed low and the cells were
decoded by the code alone until the lane's next idle cycle. Run lane-01
had tried a gap flag compared between the lanes and dropped it, because
ordinary traffic gave the lanes different gaps.

Cause of lane-01's false flags
------------------------------

The interface forbids a gap between the bursts of READs four cycles apart.
Both bench PHY models broke that rule: each lane started a burst at the
first ``rqk`` rise after its due time in ``clk_core`` time, so a lane whose
``rqk`` ran ahead left an idle cycle now and then inside a back-to-back
stream. With the mend below and the old models, 12 of 13 partition runs
and 10 of 12 top runs failed on good cells flagged from cycle 102 on (runs
u1 and b1; u0 and b0 are the same benches on the release RTL, which pass
but ``lost``).

Fix
---

The gap is compared with the READ spacing instead of with the other lane
(commit "Partition: flag a gap between back-to-back bursts as a lane
error, and keep the flag until reset"):

* each lane FIFO entry carries a gap bit, no valid beat in the lane's
  previous ``rqk`` cycle;
* each tag entry records whether its READ came exactly four cycles after
  the previous one;
* a beat is a lane error when the first flags differ, or a lane shows a
  gap on beat 1 to 3, or on beat 0 of a back-to-back READ's burst;
* the lane error holds until the partition's reset, so every later burst
  is uncorrectable and counted in LANE_ERRORS.

A beat 0 lost from a burst that follows an idle cycle, with the next
bursts back to back, still looks like a lane that is one cycle late, which
the interface allows. It is flagged from the lane's next idle cycle on,
and the partition specification (Responses) states that limit.

Both PHY models now start the burst of a back-to-back READ on the rise
after the previous burst's last beat, and the top model runs a lane at the
``clk_core`` period while it sends, so that the lanes of a channel stay
within the interface's cycle of each other. A model that kept each lane's
free-running clock and only chained the bursts let the lanes of a channel
drift up to 1.56 cycles apart in ``order`` (run phy-free, in a copy not
kept).

.. list-table::
   :header-rows: 1

   * - run
     - what
     - result
   * - uA, uB
     - partition runs with a gapless PHY copy; uB with the sticky flag
       alone
     - 12 of 13 pass in both, only ``lost`` fails; no false flags
   * - lost_b0, lost_s21
     - the failing input in copies of the partition bench
     - fail on the release RTL, pass on the mended RTL
   * - tbunit-chan-base
     - partition bench with ``lost`` rewritten (beat 0 lost on each lane
       on a back-to-back burst, the READ spacing checked at ``ca_cmd``)
     - release RTL: ``lost`` fails with 75 errors (22 pulses for 43
       bursts after the loss on lane 1)
   * - tbunit-chan-unit
     - the whole partition unit target on the mended RTL
     - lint, ecc, 14 of 14 runs and gray_step pass
   * - nochain
     - that bench with the old PHY timing
     - ``default``, ``lost``, ``stream`` and ``lost_gap`` fail from cycle
       102
   * - tbtop-before, tbtop-after
     - top run ``lane_first_beat``
     - release RTL: three cells leave with ``tm_cell_error`` low and
       LANE_ERRORS rises by 0 for 6 bursts; mended RTL: passes
   * - tb7-whole
     - top bench, 15 runs, on the integrated RTL
     - all pass

Run ``lost_gap`` holds the limit to the specification: of its 36 bursts
after the loss, 7 were not uncorrectable and all were what the code gives
for the beats received, and 39 bursts from the lane's next idle cycle on
were flagged. It passes on the release RTL too, and was seen to fail on
two planted faults.

Partition synthesis went from 14,564 to 14,625 cells and from 4,286 to
4,315 registers (7 in each lane, 15 in ``rsp_out``).
