Runs
====

Every run that decided something is listed here, failed ones too.
Times are in ps at SS (0.63 V, 100 C) with 5% derates and 27.3 ps of setup
uncertainty, from the flow's own report after the stage named, or from
sign-off where the stage says so.
Hold up to placement is with ideal clocks; after the clock tree it is the
worst of SS and FF.
Overflow is that of global routing, and DRC counts are the router's and
sign-off's.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - TAPS
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cells
     - cell area um2
     - utilization
   * - :doc:`001-first-synthesis`
     - lane
     - 5
     - synthesis
     -
     -
     -
     -
     -
     - 43,112
     - 6,530
     -
   * - :doc:`001-first-synthesis`
     - lane
     - 3
     - synthesis
     -
     -
     -
     -
     -
     - 28,387
     - 4,790
     -
   * - :doc:`002-lane-placement`
     - lane
     - 5
     - detailed placement
     - -469.9
     - -600,656
     - -9.4
     -
     -
     - 55,619
     - 7,666
     - 50%
   * - :doc:`002-lane-placement`
     - lane
     - 3
     - detailed placement
     - -151.7
     - -107,461
     - -9.5
     -
     -
     - 34,540
     - 5,374
     - 49%
   * - :doc:`003-lane-stages`
     - lane
     - 3
     - detailed placement
     - -46.0
     - -1,721
     - -9.4
     -
     -
     - 28,732
     - 4,896
     - 46%
   * - :doc:`003-lane-stages`
     - lane
     - 3
     - detailed placement
     - +14.4
     - 0
     - -9.9
     -
     -
     - 22,719
     - 4,339
     - 47%
   * - :doc:`004-synthesis-mapping`
     - lane
     - 3
     - synthesis, timed without wires
     - +41.4
     -
     -
     -
     -
     - 20,860
     - 4,117
     -
   * - :doc:`005-lane-utilization`
     - lane
     - 3
     - detailed placement (CI clone of 5005f4f)
     - +6.8
     -
     - -9.5
     -
     -
     -
     - 4,605
     - 49.0%, fails the 48% check
   * - :doc:`005-lane-utilization`
     - lane
     - 3
     - detailed placement (19adc5a)
     - +6.6
     -
     - -9.5
     -
     -
     -
     - 4,613
     - 48%
   * - :doc:`006-top-placement`
     - top
     - 3
     - detailed placement failed (DPL-0036, then RSZ-0025)
     -
     -
     -
     -
     -
     -
     -
     -
   * - :doc:`006-top-placement`
     - top
     - 3
     - detailed placement
     - -133.2
     - -2,910
     - -11.9
     -
     -
     - 40,194
     - 46,903
     - 75%
   * - :doc:`008-top-placement-closed`
     - lane
     - 3
     - detailed placement
     - +4.1
     - 0
     - -9.5
     -
     -
     - 25,652
     - 4,648
     - 48%
   * - :doc:`008-top-placement-closed`
     - top
     - 3
     - detailed placement
     - +4.9
     - 0
     - -11.4
     -
     -
     - 37,101
     - 46,864
     - 73%
   * - :doc:`010-lane-signoff`
     - lane
     - 3
     - sign-off, first run (FAIL: port buffers, unread test_mode)
     - +8.5
     - 0
     - +5.7
     - 0
     - 0
     - 25,456
     - 3,334
     - 49.5%
   * - :doc:`010-lane-signoff`
     - lane
     - 3
     - sign-off, SIGNOFF PASS
     - +10.9
     - 0
     - +6.6
     - 0
     - 0
     - 25,552
     - 3,325
     - 49.5%
   * - :doc:`011-top-clock-tree`
     - top
     - 3
     - clock tree, before leaf balancing
     - -106.7
     - -2,943.5
     - +8.1
     -
     -
     -
     - 47,317
     - 74%
   * - :doc:`012-top-first-signoff`
     - top
     - 3
     - sign-off (FAIL), built before leaf balancing and port buffers
     - -100.9
     - -1,217.9
     - -28.2
     - 0
     - 0
     - 41,403
     - 5,132
     - 74.1%
   * - :doc:`013-top-signoff`
     - top
     - 3
     - sign-off (FAIL: IR, slack, clocks, slew)
     - -57.6
     - -1,013
     - -39.7
     - 0
     - 0
     - 42,442
     - 5,214
     - 74.3%
   * - :doc:`014-mutant-proofs`
     - both
     - 3
     - formal proofs of mutants
     -
     -
     -
     -
     -
     -
     -
     -
   * - :doc:`015-taps-four`
     - both
     - 4
     - synthesis
     -
     -
     -
     -
     -
     - 27,596 / 35,282
     -
     -
   * - :doc:`016-eco-room`
     - both
     - 3
     - routed databases of runs 010 and 013, read
     - +77.9 / -57.6
     -
     -
     -
     -
     -
     -
     -
   * - :doc:`017-lane-edge-views`
     - top
     - 3
     - views against flat timing, read
     -
     -
     - -22.9
     -
     -
     -
     -
     -
   * - :doc:`018-lane-closure`
     - lane
     - 3
     - sign-off (FAIL: record only)
     - +10.2
     - 0
     - +10.0
     - 0
     - 0
     - 25,751
     - 3,338
     - 48.4%
   * - :doc:`019-top-closure`
     - top
     - 3
     - routed; trim stage stopped (DRT-1231)
     - -81.1
     - -20,169.8
     - -84.5
     - 0
     - 0
     -
     -
     -
   * - :doc:`020-revisions`
     - lane C
     - 3
     - sign-off (PASS)
     - +10.1
     - 0
     - +9.9
     - 0
     - 0
     - 25,834
     - 3,345
     - 48.4%
   * - :doc:`021-top-mutant-proofs`
     - top
     - 3
     - formal proofs of mutants
     -
     -
     -
     -
     -
     -
     -
     -
   * - :doc:`022-top-clock-trunk`
     - lane
     - 3
     - sign-off (PASS), rebuilt from an empty build folder
     - +10.2
     - 0
     - +10.0
     - 0
     - 0
     -
     - 3,338
     - 48.4%
   * - :doc:`022-top-clock-trunk`
     - top
     - 3
     - sign-off (FAIL: clock slew, record)
     - +7.1
     - 0
     - +4.1
     - 0
     - 0
     -
     - 5,041
     -
   * - :doc:`022-top-clock-trunk`
     - top B
     - 3
     - sign-off (FAIL: slack, clocks, slew; 465 cells added)
     - -185.7
     - -6,470
     - -68.3
     -
     -
     -
     -
     -
   * - :doc:`023-top-clock-wires`
     - top
     - 3
     - sign-off (FAIL: levels only, the lane's GDS unjudged), clock wire stage on the routed top of run 022
     - +8.0
     - 0
     - +4.1
     - 0
     - 0
     -
     - 5,042
     -
   * - :doc:`023-top-clock-wires`
     - top B
     - 3
     - sign-off (FAIL: equiv, gatesim, slew, hold; 330 cells added)
     -
     -
     - -2.3
     -
     -
     -
     -
     -
   * - :doc:`024-eco-proofs`
     - top
     - 3
     - sign-off PASS (29 checks), the unfinished run of 023 repeated
     - +8.0
     - 0
     - +4.1
     - 0
     - 0
     -
     - 5,042
     -
   * - :doc:`024-eco-proofs`
     - top B
     - 3
     - sign-off PASS (30 checks); ECO netlist proved, ECO repair stage; 350 cells added, 1 moved
     - +3.5
     - 0
     - +6.9
     - 0
     - 0
     -
     -
     -
   * - :doc:`024-eco-proofs`
     - top C
     - 3
     - sign-off PASS (29 checks), the top of B with the lanes of C
     - +3.5
     - 0
     - +6.9
     - 0
     - 0
     -
     -
     -
   * - :doc:`025-routed-repair`
     - lane
     - 3
     - sign-off PASS (29 checks), the final stage run again in the new reading order
     - +10.2
     - 0
     - +10.0
     - 0
     - 0
     -
     - 3,338
     -
   * - :doc:`025-routed-repair`
     - top
     - 3
     - repair stage on the routed top (23 cells); sign-off PASS (30 checks); flat timing met
     - +7.9
     - 0
     - +9.7
     - 0
     - 0
     -
     - 5,044
     -
   * - :doc:`025-routed-repair`
     - top B
     - 3
     - ECO 1 on the repaired top, 329 cells added, 1 moved; sign-off PASS (31 checks)
     - +3.4
     - 0
     - +8.5
     - 0
     - 0
     -
     - 5,079
     -
   * - :doc:`025-routed-repair`
     - lane C
     - 3
     - ECO 2 run again, 84 cells added; sign-off PASS (30 checks)
     - +6.9
     - 0
     - +9.4
     - 0
     - 0
     -
     - 3,345
     -
   * - :doc:`025-routed-repair`
     - top C
     - 3
     - sign-off PASS (30 checks), the top of B with the lanes of C and their views
     - +3.4
     - 0
     - +8.5
     - 0
     - 0
     -
     - 5,079
     -
   * - :doc:`026-clean-build`
     - lane
     - 3
     - clean checkout (run 025's sitting), equal to run 025's lane; sign-off PASS with ``--release`` (29 checks)
     - +10.2
     - 0
     - +10.0
     - 0
     - 0
     -
     - 3,338
     -
   * - :doc:`026-clean-build`
     - top
     - 3
     - clean checkout to views, final DEF, netlist and views equal to run 025's; sign-off PASS with ``--release`` (30 checks) once run after the lanes'
     - +7.9
     - 0
     - +9.7
     - 0
     - 0
     -
     - 5,044
     -
   * - :doc:`026-clean-build`
     - lane C
     - 3
     - ECO 2 from the clean lane, equal to run 025's; sign-off PASS with ``--release`` (30 checks)
     - +6.9
     - 0
     - +9.4
     - 0
     - 0
     -
     - 3,345
     -
   * - :doc:`026-clean-build`
     - top B
     - 3
     - ECO 1 killed for memory in its detailed route, beside four sign-offs
     -
     -
     -
     -
     -
     -
     -
     -
   * - :doc:`027-release-run`
     - lane
     - 3
     - empty build folder to views in one sitting; sign-off PASS with ``--release`` (29 checks), figures equal to the record
     - +10.2
     - 0
     - +10.0
     - 0
     - 0
     -
     - 3,338
     -
   * - :doc:`027-release-run`
     - lane C
     - 3
     - ECO 2 on that lane (84 added, 1 removed); sign-off PASS with ``--release`` (30 checks)
     - +6.9
     - 0
     - +9.4
     - 0
     - 0
     -
     - 3,345
     -
   * - :doc:`027-release-run`
     - top
     - 3
     - empty build folder to views; sign-off PASS with ``--release`` (30 checks), slacks equal to the record, area, wire length and power within its tolerance
     - +7.9
     - 0
     - +9.7
     - 0
     - 0
     -
     - 5,044
     -
   * - :doc:`027-release-run`
     - top B
     - 3
     - ECO 1 on that top (329 added, 46 removed, 13 resized, 1 moved); second sitting of the same command, sign-off PASS with ``--release`` (31 checks)
     - +3.4
     - 0
     - +8.5
     - 0
     - 0
     -
     - 5,079
     -
   * - :doc:`027-release-run`
     - top C
     - 3
     - top B with the lanes of C; second sitting, sign-off PASS with ``--release`` (30 checks)
     - +3.4
     - 0
     - +8.5
     - 0
     - 0
     -
     - 5,079
     -
   * - :doc:`028-release-1-0-1-flow`
     - lane
     - 3
     - release 1.0.1 flow, empty build folder, two sittings; sign-off PASS with ``--release`` (29 checks)
     - +11.6
     - 0
     - +9.9
     - 0
     - 0
     -
     - 3,336
     - 48.3%
   * - :doc:`028-release-1-0-1-flow`
     - lane C
     - 3
     - ECO 2 on that lane (84 added, 1 removed); sign-off PASS with ``--release`` (30 checks)
     - +8.8
     - 0
     - +9.8
     - 0
     - 0
     -
     - 3,343
     -
   * - :doc:`028-release-1-0-1-flow`
     - top
     - 3
     - two rounds of the routed repair; sign-off PASS with ``--release`` (30 checks)
     - +12.6
     - 0
     - +9.9
     - 0
     - 0
     -
     -
     -
   * - :doc:`029-clean-release-run`
     - lane
     - 3
     - clean clone of 3d4600e, empty build folder; sign-off PASS with ``--release`` (29 checks); GDS and databases equal to run 028's
     - +11.6
     - 0
     - +9.9
     - 0
     - 0
     -
     - 3,336
     - 48.3%
   * - :doc:`029-clean-release-run`
     - lane C
     - 3
     - ECO 2 on that lane, nothing left to repair; GDS equal to run 028's
     - +8.8
     - 0
     - +9.9
     - 0
     - 0
     -
     -
     -
   * - :doc:`029-clean-release-run`
     - top
     - 3
     - global route, route, and the first routed repair round, which failed its route check on 568 router violations after a DRT-1231 stop and its retry
     - -22.4
     - -98.7
     - +4.3
     - 0
     - 568
     -
     -
     -
   * - :doc:`030-view-tables-and-repair-estimates`
     - lane and top
     - 3
     - timing views with check tables on run 028's final databases; ``make view-table`` PASS (worst 3.5 ps optimistic at the lane edges)
     -
     -
     -
     -
     -
     -
     -
     -
   * - :doc:`031-refused-read-and-shift-timing`
     - lane, A to C
     - 3
     - sign-off of the mended shift SDC, SIGNOFF PASS under ``--release`` once the record was renewed
     - +8.8 to +11.6
     -
     - +8.3 to +8.4
     - 0
     - 0
     -
     -
     -
   * - :doc:`031-refused-read-and-shift-timing`
     - top, A to C
     - 3
     - RTL with the refusal flag held across a core reset; SIGNOFF PASS of ``crx_top``, ``crx_top_B`` and ``crx_top_C`` under ``--release``; view table fails on ``scan_en`` in shift
     - +2.0 to +4.3
     - 0
     - +4.1 to +9.6
     - 0
     - 0
     -
     -
     -
   * - :doc:`032-carrier-pull-in-and-reset-length`
     - model, RTL checks, views of A to C
     - 3
     - carrier pull-in trials on the reference model; register path proved by PDR with ``test_mode`` held at 0; top views of run 031 written again, view tables pass
     -
     -
     -
     -
     -
     -
     -
     -
   * - :doc:`033-release-run`
     - all, A to C
     - 3
     - ``make signoff --release`` of f48986b in one sitting, 12,022 s: lanes, B and C SIGNOFF PASS, ``crx_top`` fails hold by 0.454 ps; with a third repair round ``crx_top`` passes
     - +17.1
     - 0
     - +9.9
     - 0
     - 0
     -
     -
     -
   * - :doc:`034-carrier-pull-in-at-400-trials`
     - model, testbench
     - 3
     - 400 pull-in trials at each limit: 100 at KP 6, 110 at KP 7 and 80 at KP 8 lock in every trial, 120 at KP 7 in 384; testbench core reset pulse at 16 clk and 6 hclk cycles
     -
     -
     -
     -
     -
     -
     -
     -
   * - :doc:`035-release-run`
     - all, A to C
     - 3
     - ``make signoff --release`` of 063b206 from an empty folder, 17,748 s, status 2: the out-of-memory killer ended the three top sign-offs, which passed when run again by hand; every GDS equal to run 033's after its third repair round
     - +17.1
     - 0
     - +9.9
     - 0
     - 0
     -
     -
     -
   * - :doc:`036-top-clock-tree-mirroring`
     - top
     - 3
     - the top's mirroring depends on the process environment; mirrored in a session with a fixed environment, three runs give one clock tree database
     -
     -
     -
     -
     -
     -
     -
     -
   * - :doc:`037-release-run`
     - all, A to C
     - 3
     - ``make signoff --release`` of 1c31566 from an empty folder in one sitting, 18,449 s, status 0: SIGNOFF PASS at every level, own checks pass, every GDS equal to runs 033 and 035
     - +17.1
     - 0
     - +9.9
     - 0
     - 0
     -
     -
     -
   * - :doc:`038-reset-tests-at-slow-hclk`
     - testbench
     - 3
     - reset tests at hclk 2.5 to 5.0 ns: the sweeps post and reset at their own times, pulses at the minimum; all pass in A, and in B and C at 2.5 and 4.0 ns
     -
     -
     -
     -
     -
     -
     -
     -
   * - :doc:`039-integrator-reset-check`
     - testbench
     - 3
     - carrier integrator at 0 after a core reset: one phase error of -1 at KI 0 must give lo_freq 0xFFFF at n+12; a reset value of 1 in the phase-error register fails it in A, B and C
     -
     -
     -
     -
     -
     -
     -
     -

Cells and area at placement include taps, repair buffers and the two SRAMs
(1,404 um2); sign-off counts cells and cell area without fillers, decaps,
taps or SRAMs. Utilization is over the core, with taps and SRAMs.
