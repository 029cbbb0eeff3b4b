Design review
=============

The plan was reviewed against the requirements before design work, by
working concrete cases through it. A second set of cases was taken later
from a reading of the plan. Each finding changed the plan, and each needs
the test or run named here before it is closed. Results are kept in the
run records.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - R1
     - high
     - A channel's write buffer is full. An enqueue to an empty queue whose
       tail T is in that channel makes N the tail while its write waits for
       credit. A dequeue a cycle later reads T with only a window credit,
       reaches the window first, returns T's old contents and releases T
       while the write is pending.
     - An enqueue takes the credits of T's channel before its new tail is
       visible. Write and read buses have equal latency to each partition,
       and a same-cycle write is taken before the read.
     - Bench run with one channel slowed until its write buffer and window
       fill, every cell checked; the pipeline model's credit stalls.
   * - R2
     - high
     - With 1024 cells held, the link cache hits about half the time. A
       dequeue of a queue still waiting on a miss could not take its order
       place and blocked every dequeue behind it, for 490 to 690 cells out
       per 1000 cycles.
     - A miss holds only its own queue. Each dequeue takes its order place
       when accepted. Dequeues of a waiting queue wait in a four-entry
       parked table.
     - Sustained workload after a prefill of at least 2048 cells with the
       rate printed; the rate model from 512 to 3500 cells held.
   * - R3
     - high
     - Queue q is empty with head = tail = T. An enqueue at cycle 0 and a
       dequeue at cycle 1: the dequeue's link read meets the enqueue's link
       write, returns the old word, and T's entry from a previous life has
       a matching tag. The link memory is also not cleared after reset.
     - The link write is forwarded to a lookup of the same entry in the
       same or the next cycle. Initialization clears every link entry.
     - Bench cases of enqueue then dequeue in the next cycle and
       back-to-back dequeues; link cache with read-old-data in the
       pipeline model; gate simulation from a random start.
   * - R4
     - high
     - A dequeue misses in the link cache and its burst returns with an
       uncorrectable error. Taking the link from that burst walks foreign
       lists; ignoring it leaves the queue waiting for ever.
     - The link of an uncorrectable burst is never used. The queue is
       truncated, marked and counted, and its lost slots stay out of the
       pools until reset.
     - Bench run injecting double-bit errors and draining the queues,
       every cell delivered or accounted as lost; the error message in the
       message model.
   * - R5
     - medium
     - With ``rst_n`` alone asserted, the ``pclk`` half of the APB bridge
       takes a transfer that the core half never answers, and a handshake
       reset on one side only repeats or drops a transfer.
     - Each reset is synchronized into both domains and the bridge is held
       in reset while either is asserted. During core reset or
       initialization APB transfers complete at once with an error.
     - Bench run asserting each reset alone at each cycle of a read and a
       write transfer, then an access in the first cycle after each reset.
   * - R6
     - medium
     - One queue enqueued and dequeued at three of four cycles asks six
       reads a four cycles of one head/tail read port.
     - The words of the last four queues stay in registers, and writes to
       one word are merged.
     - Sustained run with one active queue, and with two queues in one
       head/tail macro, with the rate printed.
   * - R7
     - medium
     - Queues 0 and 128 get tails in channel 0, bank 0 at initialization,
       so writes a cycle apart land on one bank and the bank rotation does
       not act on writes.
     - A cell's channel and bank are fixed when its slot is allocated, and
       the window and write buffer are sized for writes to random banks.
     - Count of same-bank write pairs within T_RC in the sustained
       workload.
   * - R8
     - high
     - Fourteen SRAMs were planned west of reorder bank W, needing 117 um
       before pin channels, with bank W centred at x = 111 um.
     - The pools and the allocator move east of bank W, and the
       specification gives the SRAM x positions.
     - Top floorplan with macros placed, check_placement and the macro
       positions printed.
   * - R9
     - high
     - The section over bank W carries about 1410 nets against about 1334
       adjusted M4/M6 tracks in a 68 um strip.
     - A response merge per column, configuration over one narrow shared
       bus, and an 80 um strip resized from the count of nets that cross
       each x.
     - Net-crossing count on the synthesized top; global route of the
       floorplanned top with overflow per layer over the reorder banks.
   * - R10
     - medium
     - From the top ``rqk`` port, two port buffers, a scan mux and a leaf
       spend about 175 ps in RVT before a FIFO behind clock gates, against
       150 ps and 20 ps of spread.
     - No clock mux in the ``rqk`` path, the FIFO written directly with no
       clock gate between root and registers, LVT or SLVT clock cells.
     - Partition clock tree, then the latency of every ``rqk`` sink of
       every lane at SS and FF from the top ports, in the lane report.
   * - R11
     - medium
     - The SRAMs draw 47 mW in one band about 34 um tall, about 2.5 times
       the current per bump of the kit's reference, so the top's 2.0% IR
       share is at risk over the row.
     - SRAMs spread over the strip's length, finer M7/M8 straps over the
       row, and an IR run on the first top floorplan.
     - Early IR analysis of the top floorplan with the SRAM powers and
       the bump sites.
   * - R12
     - medium
     - The top's units need about 5600 flops, and SRAM hold buffers and
       bus repeaters add several thousand cells: 20,000 to 25,000 cells
       against 15,000.
     - The shortfall is recorded, pin channels are reserved for hold
       buffers, and the plan follows the first synthesis and placement.
     - First top synthesis and placed hold repair, with counts in the run
       table.
   * - R13
     - medium
     - A dequeue of queue 1 and an enqueue of queue 5 (both macro 1) read a
       cycle apart and write in the same cycle, two words on one write
       port, and a read of a word written in the same cycle is undefined
       in the kit's views.
     - Enqueue and dequeue write at the same stage after their read, so the
       read arbitration bounds the writes; link returns wait for a free
       write cycle; waiting flags are flops; the wrapper forwards.
     - The pipeline model with one write port per macro; a one-write per
       macro per cycle assertion in the head/tail table.
   * - R14
     - medium
     - A channel's write buffer is full and an enqueue whose tail is there
       blocks the single write path, so enqueues to other channels wait,
       for 714 to 736 cells in per 1000 cycles.
     - A write waiting for credit steps aside into a holding register of
       its channel, and a read of a slot held there waits behind it.
     - Sustained workload at the longest read latency, with the enqueue
       rate printed.

Second review
-------------

These cases were found by reading the plan after the first review.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - S1
     - high
     - A parked dequeue needs a reorder slot of channel 0 after 32
       younger dequeues of other queues have taken all of them. None of
       those can leave before it, so the output hangs.
     - One reorder slot of each channel is reserved for the oldest
       unreleased dequeue, which may pass younger ones stalled for a slot.
       The reorder change below then removed the cause: a read tag returns
       when its response is written, not when the cell leaves.
     - Deadlock check of the message model; bench run with misses and a
       channel-heavy dequeue pattern.
   * - S2
     - high
     - A register-cache hit skipped the head/tail read arbitration, so an
       enqueue hit on queue 0 and a dequeue miss on queue 4 wrote two
       words of macro 0 in one cycle.
     - Every enqueue and dequeue is arbitrated by macro, hits included.
       Both go in one cycle only for different macros or the same word.
     - Pipeline model with one write port per macro; the write-port
       assertion.
   * - S3
     - high
     - The plan said both that an enqueue's tail stays invisible until its
       credit is taken and that later enqueues go on while it is held, so
       a second enqueue to the queue could overwrite the first cell.
     - Tail and link are updated when the write is taken or enters its
       channel's holding register. A full holding register stalls the
       enqueue before any update.
     - Pipeline model with holding registers; bench run with one channel
       slowed.
   * - S4
     - high
     - When the link returned, a new dequeue of the queue could read the
       table before a parked dequeue resumed and take the earlier cell.
     - The queue stays waiting until its last parked dequeue has taken its
       head, and later dequeues park behind.
     - Pipeline model with parked dequeues; bench run with back-to-back
       dequeues of a missing queue.
   * - S5
     - medium
     - The external trees balance to 595 ps while the plan built the tree
       to 400 to 450 ps, and port constraints assumed equal latency.
     - The tree is built to a mean near 550 ps within 495 to 595 ps, and
       an own port check times the traffic manager and command ports
       against an external clock at 595 ps at SS, scaled with the tree at
       FF.
     - Port check at SS and FF on the routed top.
   * - S6
     - medium
     - The binary-to-Gray code of a 12-state pointer changes three bits at
       the wrap, so a synchronizer can see a wrong count.
     - The pointers count through the Gray codes of 2 to 13, whose wrap
       changes one bit.
     - Assertion of one changed bit per step on the lane pointers;
       crossing check of the lanes.

Review of the reorder change
----------------------------

To meet the top's size limit, the reorder unit was changed from 32 slots
for each channel, freed when the cell leaves, to 32 read tags for each
reorder bank, freed when the response is written, with each cell stored at
the word of its order place. The change was reviewed in the same way, from
the requirements, the plan and the changed section alone. The review found
no hang and confirmed that the case of S1 can no longer occur.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - C1
     - medium
     - The reorder banks hold at most 64 cells, one for each order place,
       against the 256 words of the macros. Two link-cache misses in a row
       on one queue take two read round trips (about 70 cycles), in which
       dequeues at 0.75 a cycle fill the 64 order places and stall the
       port. The requirements describe 32 cells a channel.
     - Closed by R15: the order buffer now spans all 256 words, with 32
       read tags a channel.
     - Sustained workload at a prefill of 3500 cells, whose dequeue rate
       shows the margin.
   * - C2
     - low
     - If the tag-free flags of a bank did not count the tag taken in
       their own cycle, two younger dequeues in successive cycles could
       take the last tag reserved for the oldest dequeue.
     - The flags and the candidate both count the tags taken in the
       current cycle, as the reorder section states.
     - Unit bench of the reorder unit, reservation cases.
   * - C3
     - low
     - An order entry's error flag is written only by a response, so an
       empty dequeue that reuses the entry could show a stale error.
     - The release reads the error flag only for a non-empty entry, so an
       empty output always has ``tm_cell_error`` low.
     - Bench runs with errors and empty dequeues in one run.

Review of the first full pass
-----------------------------

Two findings came from a reading of the first full pass, with the reorder
change and the routed top of run top-07.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - R15
     - high
     - The order buffer had 64 places and used 64 of the 256 words of the
       eight reorder macros, against 32 cells a channel. Two link misses in
       a row on one queue take about 70 cycles, in which dequeues at 0.75 a
       cycle fill the 64 places and stall the port: 744 out per 1000 cycles
       at 3500 cells held.
     - The order buffer spans all 256 words: 256 places, 32 read tags a
       channel busy until the cell leaves, the last free tag of a channel
       kept for the oldest dequeue; the selections start from registers.
     - Message model at three places and two tags a channel; reorder unit
       bench with one channel's storage full and with all channels full;
       bench ``fills`` at 512, 1024, 2048 and 3500 cells.
   * - R16
     - medium
     - Flat ``shift`` timing of the top missed hold by 13.3 ps at SS and
       10.8 ps at FF on tester inputs, while the run with the partition
       views passed, because the flat mean ``scan_clk`` arrival lay 56 ps
       earlier.
     - The flat mean counts the partitions' read lane registers, which the
       ``rqk`` ports clock straight from the tester in shift and which the
       views hide; the shift hold repair takes the tester inputs 60 ps
       earlier. On the sign-off extraction ``scan_in[20]`` still missed by
       2.9 ps at FF (run release-1.0), so the scan inputs join the tester
       window that is repaired again after global routing.
     - Flat timing in ``shift`` and ``func`` at SS and FF and the sign-off
       slack check on one routed database (runs top-13, release-1.0,
       release-1.0.1).

Review of the 256-cell order buffer
-----------------------------------

For R15 the order buffer was rebuilt over all 256 words of the reorder
banks, with 32 read tags for each channel that stay busy until the cell
leaves. One reviewer who had no part in the change received the requirements
and the changed reorder section (response merge, reorder buffer, and the
miss flags and link returns of the queue engine) and worked the cases below
through it. The extract ended in the middle of the queue engine's parking
rules, so findings F2, F3, F4 and F6 were worked without the rest of that
section. Where that section already answers a case, the table says so.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - F1
     - high
     - The first version sent returns through a 16-entry return queue that
       held the bank writes back when nearly full. All eight partitions
       returning a burst every four cycles give two responses a cycle
       against one return, and a simulated burst of six responses a
       partition held ``rsp_ready`` low for seven to eight cycles, past the
       merges' two-cycle bound, so a lane FIFO could overflow.
     - The tag table keeps each response's next pointer and error flag
       with a response flag, as the 64-place design did, and a bank write
       is never held back. The return is picked over the 256 flags in
       three registered cycles.
     - Reorder unit bench, responses on both banks in every cycle; the
       merges' assertion in every bench run.
   * - F2
     - high
     - A dequeue already in E2 when a link return is processed would clear
       its carried waiting flag and overtake the parked dequeues of its
       queue.
     - None needed: the queue engine section keeps a queue waiting while it
       has parked entries, and a dequeue in E2 at the return parks with the
       bits that apply at its landing.
     - Pipeline model (RETURN_SEES_PARKING); bench ``order``.
   * - F3
     - high
     - A second resumed dequeue of a queue could read the same head as the
       first when the first misses again.
     - None needed: resumes of one queue run one at a time in age order,
       and a resumed dequeue that misses again makes the remaining entries
       wait again (queue engine section).
     - Pipeline model; bench ``order`` and ``fills``.
   * - F4
     - high
     - The oldest dequeue could be stuck behind a younger one that holds
       E1 while it waits for a tag of a full channel.
     - None needed: a dequeue that cannot make its read request waits in
       the resolve buffer, which keeps one place for the oldest dequeue,
       and the oldest is never a waiting parked dequeue (queue engine
       section, Resolve buffer and the oldest dequeue).
     - Message model with RESERVE_LAST_SLOT; reorder unit bench, one
       channel's storage full; bench ``fills`` at 3500 cells.
   * - F5
     - high
     - The section gave no reset behaviour, and a burst in flight at a core
       reset could reach a stale tag table entry.
     - None needed in the section: ``rst_n`` resets the core, every
       ``rqk`` domain and the partitions together, for at least 27
       ``clk_core`` cycles, and read lane beats are discarded during reset
       and initialization (interface specification, Resets). The reorder
       unit's flags, pointers and counts have synchronous resets.
     - Bench ``resets`` in mid-traffic; reorder unit bench, reset in
       mid-traffic.
   * - F6
     - medium
     - The parked table's full flag could ignore dequeues already between
       the port and the parking point.
     - None needed: the queue engine counts them (a dequeue parks only with
       a reserved place, by assertion).
     - Every bench run (assertion in ``dequeue``).
   * - F7
     - medium
     - An empty dequeue reusing an order entry could show the error flag of
       the entry's previous cell.
     - The resolve clears the entry's error flag, and the release reads it
       only for a non-empty entry.
     - Bench ``errors``; reorder unit bench, uncorrectable responses.
   * - F8
     - medium
     - The change adds about 13,000 registers and readout cells to the
       top, far past the estimate.
     - Measured: the top synthesizes to 56,904 cells against 37,294 before
       and the bar of 45,000, and the size item stays open with the units
       that grew. No function is cut.
     - Cell count by unit (Sizes in the specification).
   * - F9
     - low
     - The return queue's head fed the 256-way tag table lookup in the pick
       cycle.
     - Gone with F1: the pick, the lookup and the return register are
       three cycles, each from registers.
     - Timing of the routed top.
   * - F10
     - medium
     - The extract ended in the middle of the parking rules.
     - The full queue engine section holds them; see F2 to F4 and F6.
     - None.
   * - F11
     - low
     - The column register stored the tag twice.
     - The register holds the word alone (276 bits).
     - Unit bench of the merge.
   * - F12
     - low
     - The section did not say where the stored complement is inverted.
     - None needed: the release register holds the complement and its
       inverted outputs give the cell (Register polarity).
     - Every bench run compares cell data.

Unit bench findings
-------------------

These cases were found by the partition's unit bench, not by a review.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - L1
     - medium
     - A lane loses the first beat of a burst, with ``rdL_valid`` low in
       its cycle, and the next burst follows with no idle cycle. The lane's
       beat counter restarts at the next beat and marks it ``first``, so
       the lane frames its shifted beats exactly as the other lane frames
       its own. The ``first`` flags agree in every beat, and
       ``stat_lane_error`` stays low, against the rule that every burst
       after a lost beat is flagged. The misaligned burst is then caught
       only by its code, and by a reading of the code, not a run, a burst
       of misaligned beats can decode as corrected.
     - Each lane entry carries a gap bit, and a gap on beat 0 of a READ
       that came four cycles after the previous one, or on beat 1 to 3,
       is a lane error, because the interface forbids it. The flag holds
       until reset. A beat 0 lost after an idle cycle still looks like a
       lane one cycle late and is flagged from the lane's next idle cycle,
       as the partition specification states (runs lane-01, lane-02).
     - ``channel_tb`` runs ``lost`` and ``lost_gap``, top bench run
       ``lane_first_beat``
   * - L2
     - low
     - The interface document said that read lane beats are discarded
       while initialization runs. The partitions leave reset with
       ``rst_n``, long before initialization ends, and each lane takes
       beats from the third ``rqk`` rise after ``rst_n`` rises. A stray
       beat during initialization would build a response with no READ
       outstanding.
     - The interface document (Resets) now says which beats are discarded,
       and that none arrive during initialization, because no READ is
       outstanding then and the PHY returns beats only for READs (Read
       lanes). The design is unchanged.
     - ``channel_tb`` run ``lane_reset``: stray beats up to the second
       ``rqk`` rise after a reset are dropped (unit-06). No bench drives
       beats during initialization, which the lane interface excludes.
   * - L3
     - low
     - ``REF_INTERVAL`` is written to 0 while a refresh is pending. The
       partition's specification said that no refresh is issued while it
       is 0, but the window registers a refresh's readiness a cycle ahead,
       so a REFRESH can still be on ``ca_cmd`` in the third cycle in which
       the register holds 0. The unit bench allowed fewer cycles and
       failed at seed 4 with ``T_RC`` 31, ``T_TA`` 15, ``T_WL`` 20 and a
       read latency of 16, and at seed 3 of ``credit_reset`` in that
       setting (run chan-ref-seeds, on the bench before its repair).
     - The specification (Refresh) now gives that cycle. The interface
       document leaves the order of a register write and a command that
       uses the old value free, so nothing changes at the block's ports,
       and the design is unchanged.
     - ``channel_tb`` takes the register from its bus pins and writes 0
       three times in its last phase, with refreshes timed into the first
       three cycles at 0. Every run passes (chan-ref-unit, chan-ref-seeds),
       and a due count cleared one edge late fails every run
       (chan-ref-late).

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - id
     - result
     - run
   * - R1, S3
     - Every cell checked with one channel slowed to T_RC 31 and T_TA 15
       while other queues go on; the pipeline model passes with holding
       registers, and gives a counterexample with READ_WAITS_FOR_HOLD off.
     - bench ``full``; pipeline model
   * - R2
     - 815 cells in and 793 out per 1000 cycles after a 2048-cell
       prefill; the rate model predicts 814 to 821 from 512 to 3500 cells.
       At 3500 cells the bench read 704 to 753 out, below 750 in some runs
       (open, see C1).
     - bench ``workload``, ``fills``; rate model
   * - R3
     - Enqueue then dequeue in the next cycle, same-cycle pairs and
       back-to-back dequeues pass; with FORWARD_LINK_WRITE off the pipeline
       model finds the stale link in 14 cycles.
     - bench ``order``; pipeline model
   * - R4
     - Double-bit errors delivered with ``tm_cell_error``, truncations
       counted, and every remaining cell delivered or lost by truncation.
     - bench ``errors``
   * - R5
     - Each reset alone at each ``pclk`` cycle of a read and a write
       transfer, and an access in the first cycle after each reset, pass.
     - bench ``resets``, ``bridge``
   * - R6
     - One queue at 875 in and 856 out per 1000 cycles; two queues of one
       head/tail macro at 682 and 654, which is the macro's own limit.
     - bench ``one_queue``
   * - R7
     - No same-bank write pair closer than T_RC reached the PHY; 221 such
       pairs were requested and spread by the window.
     - bench ``workload``
   * - R8
     - 30 blocks inside the core and apart, check_placement clean.
     - topfp-05
   * - R9
     - The 80 um strip overflowed by 2890 tracks; 90 um took it to 326,
       with 1723 nets longer than 20 um across x = 110 um.
     - topfp-01, topfp-05
   * - R10
     - From the top ports, every ``rqk`` sink of the 32 lanes is reached at
       SS and FF within the 150 ps limit and well inside the 20 ps spread;
       the lane report gives each lane.
     - top-07, lane report
   * - R11
     - 1.02% worst static drop with the SRAM powers and bump sites, an
       estimate before routing. On the routed top sign-off read 2.82%,
       because it adds the register files' Liberty power to the
       specification's share (about 7 mW a macro). M8 and M9 straps at the
       rules' widest and 6 um a net took it to 1.31% on VDD and 1.19% on
       VSS.
     - topfp-05, top-05, ce-06
   * - R12
     - 35,927 cells after synthesis with explicit clock gates; hold repair
       after the tree is not run yet.
     - top-02
   * - R13, S2
     - The pipeline model with one write port per macro passes, and gives
       counterexamples with ARBITRATE_BY_MACRO or E2_WRITE_TAKES_RETURN
       off; the head/tail table asserts one write per macro per cycle.
     - pipeline model; every bench run
   * - R14
     - Fills run at read latency 16 on every channel with holding
       registers; rates as for R2.
     - bench ``fills``
   * - S1, C2
     - With RESERVE_LAST_SLOT off the message model deadlocks in 21 steps.
       The model has the read tags of the 256-place order buffer, busy until
       release, at two tags a channel.
     - message model; reorder unit bench
   * - S4
     - Parked dequeues resume in order in the pipeline model, which gives
       a counterexample with RETURN_SEES_PARKING off.
     - pipeline model; bench ``fills``
   * - S5
     - The flat tree reaches every sink within the cap at SS. The port
       check passes at SS against 595 ps, and at FF against the cap scaled
       by the ratio of the flat mean insertion at FF to that at SS.
     - top-07, own script
   * - S6
     - The pointer step assertion passes on the lane code and fails on a
       code whose wrap changes three bits.
     - unit target ``gray_step``
   * - R15, C1
     - Fills of 512, 1024, 2048 and 3500 cells give 867 / 838, 843 / 819,
       810 / 797 and 783 / 767 cells in / out per 1000 cycles; over seeds 1
       to 6 the out rate at 3500 ranged 752 to 773. The reorder unit bench
       holds one channel at 32 tags with younger dequeues stopped at 31, and
       all channels full (249 words in flight). The message model passes at
       three places and two tags a channel (4,311,488 states). The top grew
       to 56,931 synthesized cells, over the size bar (open).
     - bench ``fills`` (ch-12-signoff); reorder unit bench; message model
   * - R16
     - The flat ``scan_clk`` mean counts 3,904 read lane registers at a mean
       of 93.3 ps among 47,216 (525.1 ps against 581.4 ps through the
       views). With the tester inputs repaired after global routing, flat
       ``shift`` hold passes by 34.8 ps at SS and 0.9 ps at FF, and flat
       ``func`` by 34.8 and 13.3 ps. That 0.9 ps became a 2.9 ps miss on the
       sign-off extraction (release-1.0). With the scan inputs repaired
       after global routing too, flat ``shift`` and ``func`` hold pass by
       34.8 ps at SS and 13.3 ps at FF on the sign-off extraction, and the
       sign-off slack check of the same layout gives +15.1 ps hold.
     - top-13, release-1.0 and release-1.0.1, own script; sign-off slack of
       the same layouts
