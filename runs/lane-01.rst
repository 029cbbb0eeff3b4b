lane-01: a gap flag to catch a lost first beat (finding L1), not kept
=====================================================================

Finding L1 of the design review: a read lane that loses the first beat of
a burst, with the next burst following at once, frames the rest of its
beats as bursts of their own. The two lanes' ``first`` flags then agree,
and ``stat_lane_error`` stays low, until that lane next sees a cycle
without ``rdL_valid``. Run unit-05 fails in ``channel_tb`` run ``lost``
on it.

What was tried
--------------

In a copy of the project on top of commit ``65ba716``, each FIFO entry of
``rd_lane`` took a third flag, set for a beat that follows a cycle without
``rdL_valid``, and ``rsp_out`` compared that flag between the lanes beside
``first``, with a register that kept the lanes apart from the first
difference until reset. The partition's specification (Read lanes,
Responses) and the interface document (LANE_ERRORS and
``stat_lane_error``) were changed to match before the RTL.
``make -k -f tests/unit/channel/channel.mk unit`` then ran in 47 s:

.. code-block:: text

   ERROR at cycle 102: stat_lane_error without a slipped lane
   ERROR at cycle 102: stat_lane_error 1 with the first cycle of tag 6
   default failed: ... 389 responses, ... 389 uncorrectable, 385 lane errors
   1 passed, 10 failed

Cause
-----

The flag assumed that both lanes see the same gaps. They do not. Each
lane's bursts start at the first edge of its own ``rqk`` after the data is
due, and the two ``rqk`` clocks are asynchronous to each other with
drifting phase, as the interface allows. Two bursts that follow each
other at once on one lane can have an idle cycle between them on the
other. The gap flag then differs in ordinary traffic, and with the
register every burst after the first such difference was flagged.

A lane cannot tell a lost first beat from an idle cycle before a burst,
and the other lane's gaps are no reference. A count of beats that does
not restart at gaps is no help either, because the beats are paired by
their order, so such counts agree after any loss. The lanes carry no burst
marker besides ``rdL_valid``, so within this interface the bursts between
the lost beat and the lane's next idle cycle can be caught only by their
code. By a reading of the code, not a run, about one word of random bits
in four has odd parity and a syndrome within the codeword, and about half
of those show the written flag set after the correction, so some
misaligned bursts can decode as corrected.

Result
------

Nothing of the attempt was kept: the RTL, the specification and the
interface document are unchanged, and run ``lost`` still fails as a listed
miss (``unit_lane_lost_beat`` in ``signoff/pending``). What remains is a
decision on the rule. Either the specification states that such a loss is
flagged from the lane's next idle cycle on, or the lane interface gains a
burst marker, which is outside this design.
