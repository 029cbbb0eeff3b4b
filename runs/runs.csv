run,date,level,stage reached,WNS ps,TNS ps,hold WNS ps,overflow,DRC count,cell area um2,cells,note
ch-01,2026-12-23,channel,detailed placement,21.1,0.0,21.0,-,-,2454.9,13680,SS with ideal clocks and placement wires; clk_core alone +89.2 ps; 4002 scan flops
top-01,2026-12-23,celestite,synthesis,-,-,-,-,16370.7,74452,partitions as black boxes; no clock gate inferred behind the clock mux
checks-01,2026-12-23,channel,checks,-,-,-,-,-,-,-,the floorplan and constraint checks fail on the bad inputs of tests/cases
ch-02,2026-12-23,channel,detailed placement,17.1,0.0,20.5,-,-,2446.3,13659,RTL with lane_code_pkg; same flow as ch-01; clk_core alone +63.2 ps; die 99.414 x 49.680 um
ch-synth-w,2026-12-23,channel,synthesis,-,-,-,-,-,2369,14625,WINDOW_DEPTH 8/16/24 gave 10499/12331/14625 cells; 24 chosen
topfp-01,2026-12-23,celestite,global route after placement,-92.8,-8172.4,33.3,2890,-,12999.3,89005,strip 79.92 um; partition of ch-01; SS with ideal clocks and placement wires; strip resized
topfp-02,2026-12-23,celestite,global route after placement,-78.3,-10464.7,30.8,369,-,12981.7,88622,strip 89.91 um; otherwise as topfp-01; kept
topfp-03,2026-12-23,celestite,global route after placement,-67.5,-7956.4,31.0,318,-,12959.0,88187,strip 99.90 um; otherwise as topfp-01
topfp-04,2026-12-23,celestite,power grid,-,-,-,-,-,-,-,early IR of three grids on the topfp-02 floorplan; built grid 1.06% worst
topfp-05,2026-12-23,celestite,global route after placement,-30.0,-876.8,35.8,326,-,12962.3,89077,partition of ch-02; strip 89.91 um; early IR 1.02%; no hold miss with ideal clocks
ch-03,2026-12-23,channel,detailed placement,32.6,0.0,20.6,-,-,2825.5,14564,WINDOW_DEPTH 24; SS with ideal clocks and placement wires; floorplan check pass at 53.1% of 5321 um2 core
ch-04,2026-12-23,channel,detailed placement,31.1,0.0,20.4,-,-,2809.7,16345,SS with ideal clocks; 4 chains stitched after global placement with 4 lockup latches; first views from the placed database
ch-05,2026-12-23,channel,clock tree,58.4,0.0,9.2,-,-,2902.5,17121,propagated clocks on placement wires at SS and FF; chains in leaf order; 613 hold buffers; wr data minus wck 2.7 to 14.6 ps at SS
ch-06,2026-12-23,channel,final,41.6,0.0,10.2,0,0,2916.4,17210,growth allowance 15%; utilization 55.2%; signoff slack and electrical pass at setup +60.9 and hold +5.9 ps
ch-07,2026-12-23,channel,final,59.0,0.0,4.5,0,0,2915.2,17209,die 104.274 x 52.110 um from 10% growth; utilization 57.2%; signoff hold +1.8 ps at a shift input at FF
ch-08,2026-12-23,channel,final,67.4,0.0,8.8,0,0,2925.5,17419,HOLD_SLACK_MARGIN 15; utilization 57.8%; signoff slack and electrical pass at setup +87.3 and hold +5.0 ps; views from the final database
checks-02,2026-12-23,channel,checks,-,-,-,-,-,-,-,the floorplan check fails on a chain without a lockup latch and on an unmirrored north partition of the top; the shift exception proof fails on an exception that ends on scan inputs
top-02,2026-12-23,celestite,detailed placement,-174.4,-15425.8,4.9,-,-,11948.4,35927,explicit clock gates; routed partition views; 40 ps assigned at partition clock pins for the report
ch-08-signoff,2026-12-23,channel,sign-off,87.3,0.0,5.0,0,0,2925.5,17419,whole signoff of ch-08: 24 passed and FAIL on mutants and gatesim only; IR 0.41%; DRC 0; figures recorded in runs/signoff.csv
top-03,2026-12-23,celestite,detailed placement,-53.3,-3212.8,-,-,-,12058.3,37294,top paths only; partition scan_out to ports -244.0 and write lanes -7.3 before the tree
top-04,2026-12-23,celestite,sign-off,3.1,0.0,13.5,0,0,10779.5,37264,own clk_core trunk; routed clean after the macros went on the M5 track grid; whole signoff FAIL on 11 checks; IR 2.81%
top-05,2026-12-23,celestite,sign-off,10.4,0.0,15.4,0,-,-,37264,clock port buffers and retimed partition scan ports; signoff slack and electrical pass; clk_core flat 511.4 to 587.6 ps at SS; 36 chains shift
ch-09-signoff,2026-12-23,channel,sign-off,87.3,0.0,5.0,0,0,2925.5,17419,layout of ch-08 with the faster bench; 24 passed; gate simulation passes on both netlists; mutants 23 of 30 open; figures in runs/signoff.csv
ch-10-signoff,2026-12-23,channel,sign-off,70.2,0.0,7.0,0,0,2927.8,17437,tie cell per constant output; bench with the window order checks; SIGNOFF PASS with 26 checks; mutants 28 of 30 and 20 of 20; IR 0.47%
top-06,2026-12-23,celestite,sign-off,37.9,0.0,13.7,0,0,10821,37264,three root padding cells; M8 and M9 straps 1.92 um at 6 um; runs ce-06 and ce-06d: LVS equiv rtl crossings DRC pass; IR 1.31%; flat insertion 596.4 ps at SS over the cap
top-07,2026-12-23,celestite,sign-off,38.4,0.0,16.7,0,0,10729.1,37264,two root padding cells; whole signoff 28 passed; levels and record failed on stale pending rows only; IR 1.32%; DRC 0; mutants 86.7% and 75%; flat insertion 491.4 to 564.9 ps at SS
ch-11,2026-12-23,channel,sign-off,70.2,0.0,7.0,0,0,2927.8,17437,die and core as fixed figures; layout as ch-10; whole signoff SIGNOFF PASS with 27 checks while the reorder change was in the work tree
checks-03,2026-12-23,both,checks,-,-,-,-,-,-,-,the floorplan check holds both levels to the frozen die and the top to its strip and a utilization range; the new bad inputs fail it
top-08,2026-12-23,celestite,detailed route,-18.2,-56.5,15.0,378,59,-,56904,first layout of the 256-place order buffer; spine pulled to the west end; the final extraction stopped on 14 shorts; setup misses at the partitions' rst_n after global routing
top-09,2026-12-23,celestite,global route,-,-,-,39604,-,-,56931,spine held in x 255 to 335; the placer kept the order buffer out of the region and split it west and east; global routing failed
top-10,2026-12-23,celestite,global route,-,-,-,61083,-,-,56931,spine held in x 283 to 313; the order buffer still split; stopped in global routing
top-11,2026-12-23,celestite,detailed route,21.1,0.0,15.6,449,31,-,56931,no region; one core reset copy per column; 31 violations after routing and 9 shorts at extraction; the cleanup stage took them to 0 on this database
top-12,2026-12-24,celestite,final,32.4,0.0,16.7,0,0,16714,107224,placement density 0.50; routed with no violation; sign-off slack and electrical pass (ce-12se: +70.8 ps setup and +15.6 ps hold); flat shift hold -18.3 ps at SS and ca output hold -3.5 ps at FF in the own checks
top-13,2026-12-24,celestite,final,32.0,0.0,16.3,0,0,16882,109046,top-12 with hold repair of the traffic manager inputs and command outputs after global routing (1822 buffers); every own timing check passes
ch-12-signoff,2026-12-24,channel,sign-off,70.2,0.0,7.0,0,0,2927.8,17437,layout of ch-11 with the final RTL and bench (256-place order buffer, fills at 512 to 3500); SIGNOFF PASS with 27 checks; figures in runs/signoff.csv
top-13-signoff,2026-12-24,celestite,sign-off,52.9,0.0,15.3,0,0,16961,109046,whole signoff: 24 passed; sdc exceptions clocks constrained timed out in their audit session after 60 minutes; size open at 56901 synthesized cells
top-13b-signoff,2026-12-24,celestite,sign-off,52.9,0.0,15.3,0,0,16961,109046,whole signoff with patience 8 on the top-13 layout: SIGNOFF OPEN with 28 passed; open: size at 56901 synthesized cells
release-1.0-channel,2026-12-24,channel,sign-off,70.2,0.0,7.0,0,0,2927.8,17437,clean clone of 7a856d6 built by the steps of make signoff; SIGNOFF PASS with 27 checks; same layout as ch-11
release-1.0-celestite,2026-12-24,celestite,sign-off,52.9,0.0,15.3,0,0,16961,109016,same build; SIGNOFF OPEN with 28 passed and size open at 56853 logic cells; own checks pass but flat shift hold at FF -2.9 ps on scan_in[20] with the sign-off extraction
release-1.0.1-channel,2026-12-24,channel,sign-off,70.2,0.0,7.0,0,0,2927.8,17437,clean clone of 6cb91b8 on a new machine built by the steps of make signoff; SIGNOFF PASS with 26 checks and lock passed alone; same layout as release-1.0
release-1.0.1-celestite,2026-12-24,celestite,sign-off,51.3,0.0,15.1,0,0,16962.8,109032,same build with the scan inputs in the hold repair after global routing; SIGNOFF OPEN with 27 passed and lock passed alone; size open at 56853 logic cells; every own check passes; flat shift hold at FF +13.3 ps
size-01,2026-12-24,celestite,synthesis,-,-,-,-,-,16237.0,56476,synthesis settings aimed at area on release 1.0.1's RTL; best 56476 cells with the register policy free (not usable with sign-off's register comparison) and 56513 aimed at area alone; none kept
size-02,2026-12-24,celestite,synthesis,-,-,-,-,-,16154.8,55849,order entry error flag read from the tag table at release; kept (a886fe8)
size-03,2026-12-24,celestite,synthesis,-,-,-,-,-,15973.2,57295,size-02 with the tag table's order index replaced by a search of the order entries; 1793 fewer registers but 1446 more cells; not kept
fn-rob,2026-12-24,celestite,bench,-,-,-,-,-,-,-,bench mutants and coverage of a886fe8 (--only lock design bench mutants coverage): every bench figure equal to release-1.0.1's
top-15,2026-12-24,celestite,final,26.8,0.0,-116.1,0,0,16774.3,108219,first layout of a886fe8; the repair after global routing removed the reset ports' buffers: shift removal -116.1 ps on presetn and port_buffers failed
top-16,2026-12-24,celestite,final,23.7,0.0,16.5,0,0,16791.0,108371,reset ports' buffer trees kept (d39d9ac); slack and electrical pass; a clean clone of d39d9ac gives the same DEF; every own check passes
ci-16,2026-12-24,both,bench,-,-,-,-,-,-,-,.ci/run on a clean clone of 88c28ab: passes; top mutants 27 of 30 and 17 of 20 with mutant 104 caught by the top entries case
top-16-channel,2026-12-24,channel,sign-off,70.2,0.0,7.0,0,0,2927.8,17437,whole signoff of the partition of this build (same DEF as release-1.0.1): SIGNOFF PASS with 27 passed
top-16-signoff,2026-12-24,celestite,sign-off,23.7,0.0,16.5,0,0,16791.0,108371,whole signoff of top-16 (d39d9ac): SIGNOFF OPEN with 28 passed; open: size at 55785 logic cells
ci-17,2026-12-24,both,bench,-,-,-,-,-,-,-,.ci/run on a clean clone of 2c8c941 (empty HOME): passes in 1257 s; top mutants with the survivors of ci-16
release-1.0.2-channel,2026-12-24,channel,sign-off,70.2,0.0,7.0,0,0,2927.8,17437,clean clone of 2c8c941: SIGNOFF PASS with 27 passed; same DEF as release-1.0.1
release-1.0.2,2026-12-24,celestite,sign-off,23.7,0.0,16.5,0,0,16791.1,108371,clean clone of 2c8c941: same DEF as top-16; SIGNOFF OPEN with 28 passed; open: size at 55785 logic cells; own checks and views test pass
ci-18,2026-12-24,both,bench,-,-,-,-,-,-,-,.ci/run on a clean clone of 223c1e0 (empty HOME): passes in 1105 s
size-04-b,2026-12-24,celestite,synthesis,-,-,-,-,-,13211.6,43998,sketch (not simulated): partition returns slot and order index; one response a cycle into rob; no tag table; breaks the merges' two-cycle refusal bound; not kept
size-04-a,2026-12-24,celestite,synthesis,-,-,-,-,-,13338.7,44678,sketch (not simulated): as size-04-b with both banks writing and an eight-entry return queue; breaks the same bound; not kept
ci-19,2026-12-24,both,bench,-,-,-,-,-,-,-,.ci/run on a clean clone of befae89 (empty HOME): passes in 1292 s beside the release build
release-1.0.3-channel,2026-12-24,channel,sign-off,70.2,0.0,7.0,0,0,2927.8,17437,clean clone of befae89 built by make signoff as one command: SIGNOFF PASS with 28 passed; same DEF as release-1.0.2
release-1.0.3,2026-12-24,celestite,sign-off,23.7,0.0,16.5,0,0,16791.1,108371,same build: same DEF as top-16; SIGNOFF OPEN with 29 passed; open: size at 55785 logic cells; own checks and the views test of both modes pass
ci-20,2026-12-24,both,bench,-,-,-,-,-,-,-,.ci/run on a clean clone of 1073cc9 (empty HOME): passes in 1208 s
ci-21,2026-12-24,both,bench,-,-,-,-,-,-,-,.ci/run on a clean clone of 8778487 (empty HOME): passes in 1067 s
unit-01,2026-12-24,both,unit,-,-,-,-,-,-,-,make unit on the content of 9ab1cdd (4 threads): every unit bench and its lint pass in 172 s; both three-cycle spacing runs stop at the merge's assertion
unit-02,2026-12-24,both,unit,-,-,-,-,-,-,-,make unit on e12ef38 (4 threads): every unit bench and its lint pass in 165 s with the stalled-output and lane checks added
ci-22,2026-12-25,both,bench,-,-,-,-,-,-,-,.ci/run on a clean clone of 9ce1ca1 (empty HOME): passes in 1157 s
checks-04,2026-12-25,both,checks,34.7,0.0,-,-,-,-,-,repaired own checks on the layouts of release 1.0.3: scan, reset, timing and views pass with the release's figures and tables; the top's floorplan check fails on utilization 72.4% against 60.9 to 71.8% alone
tb4-ch-mut,2026-12-25,channel,bench,-,-,-,-,-,-,-,signoff --only bench coverage mutants gatesim --record with the repaired top bench on 793acd9: all pass in 1020 s; mutants 28 of 30 and 20 of 20 (survivors 2 and 13); figures renewed in runs/signoff.csv
tb4-ce-mut,2026-12-25,celestite,bench,-,-,-,-,-,-,-,same on the top in 1445 s: all pass; mutants 27 of 30 and 18 of 20 (survivors 7 8 14 90 102; 91 now caught by errors); figures renewed in runs/signoff.csv
ci-23,2026-12-25,both,bench,-,-,-,-,-,-,-,.ci/run on a clean clone of c060ba6 (empty HOME): passes in 1158 s with the repaired benches (top mutants 1155 s)
tb5-measure,2026-12-25,celestite,bench,-,-,-,-,-,-,-,top bench on 753c913 with a longest-wait figure and the 4000-cycle limit: every run at most 146 ready cycles but errors at 3114 in its lane fault phase
tb5-bridge-fault,2026-12-25,celestite,bench,-,-,-,-,-,-,-,bridge run on a copy of apb_regs whose request survives a core reset that cuts a REF_INTERVAL write: the old bench passes and the new bench fails (APB read of 188 returned 00000079)
tb5-stall-fault,2026-12-25,celestite,bench,-,-,-,-,-,-,-,refresh run on a copy of rob that holds its release for 2800 cycles: the old bench passes and the new bench fails at the 2000-cycle output wait limit
tb5-whole,2026-12-25,celestite,bench,-,-,-,-,-,-,-,all twelve runs of the top bench of 0447813 on the unchanged RTL: pass in 76 s of runs; longest output wait 146 ready cycles (order); 8 of 8 REF_INTERVAL rounds of bridge with traffic in flight
tb5-ch-mut,2026-12-25,channel,bench,-,-,-,-,-,-,-,signoff --only bench coverage mutants gatesim --record -j 4 on 0447813: all pass in 1829 s beside release-1.0.4; mutants 28 of 30 and 20 of 20 (survivors 2 and 13); two new figures in runs/signoff.csv
tb5-ce-mut,2026-12-25,celestite,bench,-,-,-,-,-,-,-,same on the top in 2595 s beside release-1.0.4: all pass; mutants 27 of 30 and 18 of 20 (survivors 7 8 14 90 102); two new figures in runs/signoff.csv
release-1.0.4-channel,2026-12-25,channel,sign-off,70.2,0.0,7.0,0,0,2927.8,17437,clean clone of 753c913 built by make signoff as one command in 6337 s with the repaired benches and own checks: SIGNOFF PASS with 28 passed; same DEF as release-1.0.3
release-1.0.4,2026-12-25,celestite,sign-off,23.7,0.0,16.5,0,0,16791.1,108371,same build: same DEF as top-16; SIGNOFF OPEN with 29 passed; open: size at 55785 logic cells; own checks and views test pass; handoff 28 files
ci-24,2026-12-25,both,bench,-,-,-,-,-,-,-,.ci/run on a clean clone of 4551cda (empty HOME): passes in 1099 s with the REF_INTERVAL rounds and the output wait limit
unit-03,2026-12-25,both,unit,-,-,-,-,-,-,-,make unit on 4551cda with the merge tie rule and the response latency and data and lane error and truncation checks (4 threads): every unit bench passes in 149 s; the new checks failed on their planted faults (runs tie-south to error-match)
unit-04,2026-12-25,both,unit,-,-,-,-,-,-,-,make unit on 1ee4bc5 with the APB counter model from the ports and the lost-beat runs: fails in run lost (stat_lane_error low for tag 22 after lane 1 lost beat 0; finding L1) and stopped before gray_step and the queue engine
unit-05,2026-12-25,both,unit,-,-,-,-,-,-,-,make unit on 94d1a46 with every bench run after a failure: 102 s; all pass but run lost of the partition (2 errors; listed as unit_lane_lost_beat)
lane-01,2026-12-25,channel,unit,-,-,-,-,-,-,-,a gap flag per lane FIFO entry compared in rsp_out with a sticky lanes-apart register for finding L1 (copy of 65ba716): channel_tb fails 10 of 11 runs on ordinary traffic because the rqk clocks give the lanes different gaps; not kept
ci-25,2026-12-25,both,bench,-,-,-,-,-,-,-,.ci/run on a clean clone of 1ee4bc5 (empty HOME): passes in 1113 s with make installed from the distribution when missing
ci-26,2026-12-25,both,bench,-,-,-,-,-,-,-,.ci/run on a clean clone of 188728e (empty HOME): passes in 1172 s
ci-27,2026-12-25,both,bench,-,-,-,-,-,-,-,.ci/run on a clean clone of 1498bb4 (empty HOME): passes in 1209 s
checks-05,2026-12-25,celestite,checks,34.7,0.0,10.5,-,-,-,-,flat timing searches for a path from tm_cell_ready to tm_cell_valid: none in the 8 top sessions on the layouts of release 1.0.4 (top 948cc43d); bad input valid_on_ready (output buffer fed from tm_cell_ready) fails it and every other case of tests/cases/sta_checks still fails as it must
unit-top-02,2026-12-25,celestite,unit,-,-,-,-,-,-,-,make -k -f tests/unit/top/Makefile all with the counter model of apb_regs_tb timed to the start edge of each clear: lint and every top unit bench pass in 31 s; the new model fails counter paths one register longer and shorter at seeds 1 to 100 (runs counter-long and counter-short) which the old bench passed
unit-06,2026-12-25,channel,unit,-,-,-,-,-,-,-,make -k -f tests/unit/channel/channel.mk unit with runs credit_reset and lane_reset and the extra beat on both lanes in slip: 12 of 13 runs pass in 31 s; lost fails with its two listed errors (finding L1); the new cases fail on top mutant 7 and partition mutant 13 planted in copies (runs credit-reset-wbuf and lane0-stage1)
chan-ref-unit,2026-12-25,channel,unit,-,-,-,-,-,-,-,make -k -f tests/unit/channel/channel.mk unit with REF_INTERVAL taken from the register bus pins and a REFRESH allowed up to the third cycle in which it holds 0: 12 of 13 runs pass in 41 s from an empty build folder; lost fails with its two listed errors (finding L1); a due count cleared one edge late fails every run (run chan-ref-late)
unit-07,2026-12-25,both,unit,-,-,-,-,-,-,-,make unit on af71057 with every bench run after a failure: all top and queue engine benches and 12 of 13 partition runs pass; lost fails with its two listed errors (finding L1)
release-1.0.5-channel,2026-12-25,channel,sign-off,70.2,0.0,7.0,0,0,2927.8,17437,clean clone of 59ff4c2 built by make signoff as one command in 5477 s with the top bench's REF_INTERVAL rounds and 2000-cycle wait limit: SIGNOFF PASS with 28 passed; same DEF as release-1.0.4
release-1.0.5,2026-12-25,celestite,sign-off,23.7,0.0,16.5,0,0,16791.1,108371,same build: same DEF as top-16; SIGNOFF OPEN with 29 passed; open: size at 55785 logic cells; record 72 of 72; own checks and views test pass; handoff 28 files
ci-28,2026-12-25,both,bench,-,-,-,-,-,-,-,.ci/run on a clean clone of c8d13cd (empty HOME): passes in 1001 s
tb6-whole,2026-12-25,celestite,bench,-,-,-,-,-,-,-,top bench on bf121a2 with the output wait bound from each run's settings: all 12 runs pass; bounds 800 to 1831 cycles, longest waits as in tb5-whole (at most 146)
tb6-stall-900,2026-12-25,celestite,bench,-,-,-,-,-,-,-,workload on a copy of rob that holds its release for 900 cycles once: the new bench fails at its bound of 801 cycles and the old bench passes (tb6-stall-900-old, longest wait 900)
tb6-ch-mut,2026-12-25,channel,bench,-,-,-,-,-,-,-,signoff --only lock design bench coverage mutants gatesim on af2c822: all pass in 1152 s; survivors 2 and 13 as before
tb6-ce-mut,2026-12-25,celestite,bench,-,-,-,-,-,-,-,signoff --only lock design bench coverage mutants gatesim on af2c822: all pass in 1876 s; survivors 7 8 14 90 102 as before
ci-29,2026-12-25,both,bench,-,-,-,-,-,-,-,.ci/run on a clean clone of 847674a (empty HOME): passes in 1104 s
rebuild-01,2026-12-25,both,GDS,-,-,-,-,-,-,-,make channel-final channel-views celestite-final on 232f989 on a newly installed machine (4 threads): both DEFs equal releases 1.0.2 to 1.0.5 (72ffc798 and 948cc43d) in about 17 min
stall-01,2026-12-25,celestite,bench,-,-,-,-,-,-,-,enqueues held by a stalled output: copy of the bench with 40 dequeues of channel 0 then 40 enqueues; release RTL 3 of 40 accepted (q1-base); passed dequeues take the enqueue's T as committed tail: 40 of 40 by cycle 39 (q1-new); rates unchanged
reset-01,2026-12-25,celestite,bench,-,-,-,-,-,-,-,ports gated by the synchronizer output and bridge resets registered: reset_edges fails on the release RTL (11 of 11 falls open at the first edge) and passes after; apb_regs_tb presetn at 60 points fails 6 on the release RTL; synthesis 55849 to 56117 cells
lane-02,2026-12-25,channel,unit,-,-,-,-,-,-,-,gap bit per lane entry against the READ spacing and a sticky lane error: with the old PHY models 12 of 13 partition runs fail on their gaps (u1); with gapless PHY models lost passes (tbunit-chan-unit); lost_gap holds the stated limit; partition synthesis 14564 to 14625 cells
tbtop-after,2026-12-25,celestite,bench,-,-,-,-,-,-,-,top bench with output_stall reset_edges and lane_first_beat on the three mends: 15 of 15 runs pass; on the release RTL 7 of 15 pass (tbtop-before)
tb7-whole,2026-12-25,celestite,bench,-,-,-,-,-,-,-,top bench on 780f29a (all mends): 15 of 15 runs pass; workload 812/793 and fill3500 773/760 cells per 1000 cycles
unit-08,2026-12-25,both,unit,-,-,-,-,-,-,-,make unit on 780f29a: every unit bench passes including partition runs lost and lost_gap
tbmerge-after,2026-12-25,celestite,bench,-,-,-,-,-,-,-,the three new cases folded into full resets and errors (sign-off allows 12 runs): 12 of 12 pass on 527afb1; resets errors and full fail on the release RTL with the phases' messages (tbmerge-before)
ch-09,2026-12-25,channel,sign-off slack,75.5,0.0,9.6,0,0,-,-,partition layout of 5e96e73 (DEF 50602e40): signoff --only slack electrical pass (so-ch-se)
top-17a,2026-12-25,celestite,sign-off slack,-650.5,-1942.0,-,0,-,-,-,mended RTL with rst_n on the east edge: rst_n to tm_cell_valid misses by 650.5 ps at SS through 750 ps of shift hold padding; tm input apb_addr[10] without port buffer (so-ce-se)
top-17b,2026-12-25,celestite,sign-off slack,-361.5,-1063.0,-,0,-,-,-,rst_n beside clk_core on the west edge: -361.5 ps at SS, padding still shared; tm_enq_valid without port buffer (so-ce-se2)
top-17c,2026-12-25,celestite,GDS,-16.3,-31.8,15.8,0,0,-,-,synchronizer stage recovery and removal left out of shift: flow final -16.3 ps at SS on rst_n to the ports; tm_enq_valid without port buffer
top-17d,2026-12-25,celestite,sign-off slack,23.7,0.0,15.7,0,0,-,-,clk_core synchronizer clears ahead of the padding and input port buffers kept: signoff --only slack electrical pass (so-ce-se3); rst_n to the ports +140 ps in the flow
checks-06,2026-12-25,both,checks,25.7,0.0,9.4,-,-,-,-,make checks on the top-17 layouts: every own check passes; clk_core 517.0 to 581.5 ps at SS skew 64.4; outside clock worst +20.5 ps; rqk at most 91.5 ps spread 3.4; formal proof of the synchronizer bypass
model-01,2026-12-25,celestite,model,-,-,-,-,-,-,-,make model on 4efb9fb (4 threads beside a sign-off run): messages 4311488 states in 112 s; one channel 1348488 in 46 s; cut-down pipeline 1343797 in 220 s; all pass with every cover
model-faults-01,2026-12-25,celestite,model,-,-,-,-,-,-,-,make -C model faults on 4efb9fb (1 thread 300 s each): every message switch and 9 of 11 pipeline switches give counterexamples; FORWARD_LINK_WRITE and READ_WAITS_FOR_HOLD time out
model-faults-02,2026-12-25,celestite,model,-,-,-,-,-,-,-,the two timed-out switches on 4 threads with 900 s: FORWARD_LINK_WRITE in 15 steps; READ_WAITS_FOR_HOLD unreachable at the cut-down size (whole space 1343797 states without error); listed miss
ch-10,2026-12-25,channel,sign-off,75.5,0.0,9.6,0,0,2945.7,17616,whole sign-off with --record on the top-17 partition (DEF 50602e40) after listing the lane reset through the merged test bypass: SIGNOFF PASS with 27 passed; IR 0.42%; 3.4 mW; the first run (ch-10a) failed crossings only
top-18,2026-12-25,celestite,sign-off,23.7,0.0,15.7,0,0,16952.6,109527,whole sign-off with --record on top-17d: SIGNOFF FAIL with 26 passed; failed mutants (25 of 30) and levels (the partition report of ch-10a); open size at 55941 logic cells; IR 1.32%; 212.7 mW
top-18-mut,2026-12-25,celestite,bench,-,-,-,-,-,-,-,signoff --only lock design bench coverage mutants on 2ad2ef4 with the passed-dequeue rounds: all pass; 26 of 30 caught (survivors 7 8 14 29; control 90 91 103)
ci-30,2026-12-25,both,bench,-,-,-,-,-,-,-,.ci/run on a clean clone of 4efb9fb (empty HOME): fails in 2436 s on the top's mutants (25 of 30 caught); everything else passes; mended by 2ad2ef4 (top-18-mut)
ci-31,2026-12-25,both,bench,-,-,-,-,-,-,-,.ci/run on a clean clone of e3598fb (empty HOME): passes in 1570 s; top mutants pass with the passed-dequeue rounds; later commits change only documents and records
rebuild-02,2026-12-25,both,GDS,-,-,-,-,-,-,-,make channel-final channel-views celestite-final on e9d8b62 in a new checkout (4 threads): 890 s; synthesis netlists and both DEFs (50602e40 and b4fa6061) equal the top-17d build to the byte
ch-13,2026-12-26,channel,sign-off,75.5,0.0,9.6,0,0,2945.7,17616,whole sign-off with --record on the rebuilt top-17 partition with the committed bench: SIGNOFF PASS with 27 passed; mutants 28 of 30 and 20 of 20; IR 0.42%; 3.4 mW; 1774 s
checks-07,2026-12-26,both,checks,24.5,0.0,10.3,-,-,-,-,make checks on the rebuilt top-17 layouts: every own check passes; its timing tables took the flow's SPEF of both levels (no sign-off extraction existed yet) and were replaced by checks-08
top-19,2026-12-26,celestite,sign-off,23.7,0.0,15.7,0,0,16952.6,109527,whole sign-off with --record on the rebuilt top-17d after ch-13: SIGNOFF OPEN with 28 passed; open size at 55941 logic cells; mutants 26 of 30 and 17 of 20; IR 1.32%; 212.7 mW; 6619 s
checks-08,2026-12-26,both,checks,26.5,0.0,9.4,-,-,-,-,make checks-timing after top-19 on sign-off's extraction of both DEFs: all pass; clk_core 525.8 to 589.7 ps at SS skew 64.0; outside clock worst +28.1 ps; rqk at most 91.5 ps spread 3.4; wck 3.4 to 28.3 ps; SLVT 6.6%
ci-32,2026-12-26,both,bench,-,-,-,-,-,-,-,.ci/run on a clean clone of c5b33a4 (empty HOME): passes in 1552 s
handoff-08,2026-12-26,both,hand-off,-,-,-,-,-,-,-,make handoff HANDOFF_RUNS="ch-13 top-19" on the rebuilt top-17 layouts: 30 manifest lines; 533 MB
views-09,2026-12-26,celestite,views,-,-,-,-,-,-,-,make views-test after handoff-08: passes; runs/views.rst unchanged; shift hold of rst_n and presetn 228 to 386 ps pessimistic in the model; a first try (views-08) failed for want of the hand-off LEF
ci-33,2026-12-26,both,bench,-,-,-,-,-,-,-,.ci/run on a clean clone of 0b37a0a (empty HOME): passes in 1595 s; the commits after it change only documents and records
ci-34,2026-12-26,both,bench,-,-,-,-,-,-,-,.ci/run on a clean clone of efe45dd (empty HOME): passes in 1473 s
