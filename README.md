# Sunflower-CRX

Sunflower-CRX is the receiver DSP of a dual-polarization coherent QPSK modem
for a satellite laser terminal.
It takes 4.4 GBd samples from four 6-bit converters at 8.8 GS/s, equalizes
polarization and channel with a constant-modulus adaptive 2x2 butterfly
filter, recovers the carrier on both tributaries, and sends 6-bit soft
symbols to the FEC decoder.
It is built in ASAP7 with one 1.1 GHz core clock: four hardened lane
partitions (`crx_lane`, placed as `u_lane0` to `u_lane3`) and a top
(`crx_top`) with the sample distribution, tap update, carrier recovery,
symbol capture, tap store and an AHB-Lite register interface.

![Final top of run 033 after the third repair round, with the four lanes as dark blocks and the SRAMs at the east edge](runs/pictures/crx_top_final.png)

The lane of run 028, whose GDS run 031 gave again: `runs/pictures/crx_lane_final.png`. The top of revision B (run 025), with the cells of ECO 1 in red beside the carrier: `runs/pictures/crx_top_B_final.png`; the lane of revision C (run 025): `runs/pictures/crx_lane_C_final.png`.

**Status: release 1.0 is commit 64ed607, and its clean rebuild has failed.
Release 1.0.1 is in work and not yet signed off.**

Three faults have since been mended (commits f4c1193 to 1442cf7): a capture
buffer read refused during an armed symbol capture could end OKAY with
stale data when a core reset met it, and `read_error` now has no reset;
flat timing now fails on a violated endpoint; and the shift SDCs now time
the tree from `scan_en` to every scan flop and clock gate. Run 031 laid out
every level and revision with them from empty folders (the lanes at
1308627, whose lane inputs are the same, the rest at d1e17e7):

| configuration | run 031 | setup at SS | hold | power | ECO cells (added, removed, moved) |
|---|---|---|---|---|---|
| `crx_lane` | SIGNOFF PASS under `--release`, 29 checks | +11.6 ps | +8.4 ps (shift, FF) | 28.97 mW | |
| `crx_lane_B` | SIGNOFF PASS under `--release`, 29 checks | +11.6 ps | +8.4 ps | 28.97 mW | |
| `crx_lane_C` | SIGNOFF PASS under `--release`, 30 checks with `frozen` | +8.8 ps | +8.3 ps | 29.03 mW | 84, 1, 0 (ECO 2) |
| `crx_top` | SIGNOFF PASS under `--release`, 30 checks | +4.3 ps | +4.1 ps | 155.23 mW | |
| `crx_top_B` | SIGNOFF PASS under `--release`, 31 checks with `frozen` | +2.0 ps | +9.6 ps | 155.39 mW | 327, 39, 0 (ECO 1) |
| `crx_top_C` | SIGNOFF PASS under `--release`, 30 checks | +2.0 ps | +9.6 ps | 155.59 mW | |

`make signoff SIGNOFF_ARGS=--release` ended with status 2 after 15,720 s
(the lanes had taken 2,364 s before it). Its sign-offs of the lanes failed
only the record check, on the two figures that the shift SDC moves (one
exception fewer, 1,476 more timed endpoints), so the record was renewed by
a run of each configuration with `--record`, which the command runs
without the release bars, and each passed. With the record renewed, the
same command's sign-offs of `crx_top`, `crx_top_B` and `crx_top_C` and a
second run of each lane configuration passed under `--release`, so every
configuration of run 031 passes under the release bars.
Flat timing is met at SS and FF in both modes for A, B and C (worst hold
+4.1 ps, A at FF), and it failed as it must with the clk period cut to
800 ps; all 20 chains shift in every revision; the floorplan, cell count,
ECO room and four-state checks pass. Two own checks failed in run 031 and
pass since run 032, on run 031's databases and a clean clone: the top's
view took the hclk latency off `scan_en`'s setup arcs into hclk registers,
whose bound ignores clock latency (52.4 ps optimistic; now 0.1 ps
pessimistic, and the view tables of A, B and C pass), and the proof of the
surviving mutant `regs_refused_start` is decided by property directed
reachability, with `test_mode` held at 0 as the functional mode requires.
`signoff/pending` is empty. Release 1.0.1 is not signed off, since no
single clean run has yet built and judged everything at one commit.

Run 033, `make signoff SIGNOFF_ARGS=--release` on a clean clone of f48986b
from an empty folder, ended in one sitting in 12,022 s (3 h 20 min) with
status 2. The three lane configurations, `crx_top_B` and `crx_top_C`
passed under `--release`, and the lane GDS checksums equal those of runs
028, 029 and 031. `crx_top` failed: its clock tree stage, from inputs equal
to run 031's, mirrored one cell fewer, so the top was a new layout, and its
repair stage left -0.5 ps of hold after its two rounds; sign-off found
-0.454 ps at FF on one endpoint. The top now has a third repair round
(81f397c), which runs only where two leave a miss. With it, the repair
stage on run 033's routed top, in a copy of the folder, added 5 cells in
the third round and its check round found nothing to repair, and `crx_top`
passed under `--release` (setup +17.1 ps, hold +9.9 ps, 155.16 mW, 30
checks). ECO 1 applied again on that top (324 cells added, 39 removed,
1 moved) and the top of C then passed too (`crx_top_B` and `crx_top_C`
setup +16.6 ps, hold +9.2 ps). On those three tops all 20 chains shift
and flat timing is met at SS and FF in both modes (worst hold +7.6 ps),
and the view tables of A, B and C pass (worst 1.5 ps optimistic at the
levels, 3.6 ps at the lane edges).

The specification's carrier pull-in range and minimum core reset were
mended in runs 032 and 034 (documents only): the loop pulls in every offset
of up to 100 `lo_freq` units at KP 6, 110 at KP 7 and 80 at KP 8 (400
trials each at a random starting phase), and `rst_n` must stay low for 16 clk and
6 hclk cycles, since 4 hclk cycles did not cover the acknowledge's return
below about 300 MHz.

The refused-read sweep of the testbench (146 points, a core reset at the
minimum length, 0.25 ns apart) failed at 23 points before the mend and
passes on revisions A, B and C, also at hclk 2.6, 2.7 and 2.8 ns. In
shift, the longest `scan_en` path is 2.57 ns at SS at the top (to the SE
pin of `ahb_hrdata[14]`, through a chain of 27 buffers; slack +4.45 ns)
and 1.10 ns in the lane (slack +2.50 ns), both against the 10 ns period
with 2.5 ns and 6 ns outside.

Release 1.0 (commit 64ed607, with the RTL, constraints and flow of
ddb9034) passed sign-off in run 027: `make signoff SIGNOFF_ARGS=--release`
on a clone of ddb9034 with an empty build folder built every level and
both ECOs, and in a second sitting of the same command in the same folder
gave SIGNOFF PASS under the release bars for `crx_lane`, `crx_lane_B`,
`crx_lane_C`, `crx_top`, `crx_top_B` and `crx_top_C`, with every own
check passing. A second clean clone of 64ed607 did not rebuild it: the
three lane configurations passed with the recorded figures, but the top's
clock wire stage handed on 106 router violations after a DRT-1231 stop and
its trim stage then stopped (ODB-0390). The findings and their outcome are
F1 to F8 in `doc/design_review.rst`.

Release 1.0.1 keeps both ECOs, the targets and the locked limits, and mends the RTL as above.
What it has reached so far (runs 028 to 030):

* The top's clock tree stage repeated in run 028: run three times on one
  placed top, once beside other runs, it gave one checksum.
  `optimize_mirroring` broke ties between stacked clock balance buffers
  differently in each run, and clock cells are now locked while cells are
  mirrored. Runs 031 and 033 show that this was not enough (see Open).
* Every stage that routes fails on a route that ends with violations, and
  the check was seen to fail on a routed lane with a fault
  (`make check-route-selftest`).
* The GDS carries no dates. Two clean builds from empty folders, run 028
  (commit 0f10c18) and run 029 (commit 3d4600e), whose lane flows are the
  same, gave one checksum for the lane's GDS (2fab5c31...) and for the GDS
  of the lane of revision C (4fa96a2e...), and equal lane databases after
  the clock tree, route, repair and final stages. The top has not yet been
  compared.
* Every stage with parasitics reads them ahead of the SDC. The views carry
  check tables over the pins' transitions, anchored at sign-off's drivers,
  since the top drives the lane pins with up to 321 ps where the lane's own
  sign-off drives them with a `BUFx2`. Written from run 028's final
  databases, the views of both levels pass `make view-table` alone and at
  the lane edges against flat timing (worst 3.5 ps optimistic; the scalar
  arcs were up to 40.2 ps optimistic there), run 030. A top built against
  these views is still to come (`signoff/pending`).
* The top's clock wire, trim and repair stages are one repair stage with
  one route a round, which times its own result again after routing; the
  ECO stage's estimate drops the stale parasitics of the nets that it
  changes and times them on an RC tree of their pins (-121.0 ps on the
  phase-error path of run 027's ECO 1, which routed at -130.1 ps, where
  the first estimate gave +19.9 ps and the bounding-box load of run 028
  -112.7 ps; run 030). On run 028's top the ECO stage with bounding-box
  loads repaired its estimate to +14.7 ps and the routed ECO came out at
  -4.1 ps.
* Run 028's top needed a second routed round because a split clock leaf
  carried 18.5 ps of wire once routed that its old extraction did not
  hold. The repair now times the split's nets on an RC tree of their pins,
  within 5.5 ps of the routed clock on that leaf (run 030); a first round
  that leaves nothing is still to be shown. The top's views, ECO 1's views
  and those of the top of C are now written beside the longest chain.
* Run 028 signed off `crx_lane`, `crx_lane_B`, `crx_lane_C` and `crx_top`
  under `--release` (top setup +12.6 ps, hold +9.9 ps, 155.87 mW), but its
  flat timing misses hold at FF by 2.5 ps on `scan_in[16]` (run 030), and
  its RTL checks failed: the mutant proof `gradient_valid_high` did not end
  within 1,200 s beside the flow (also in run 029; the proofs now have an
  hour, F9). The scan inputs of the clk chains now take the same extra hold
  margin in the routed repair as the sample inputs.
* Run 029, `make signoff SIGNOFF_ARGS=--release` on a clean clone of
  3d4600e, ended after 16,651 s with status 2: the lanes of A, B and C
  signed off with run 028's figures, and the top's first routed repair
  round (1,214 cells) stopped on DRT-1231 at a register of the base,
  whose retry left 568 router violations, mostly M2 shorts in the strips
  where the hold buffers went; the route check failed the stage there.
  `make signoff` in one sitting within six hours and two clean builds of
  every level with equal GDS checksums are still to be shown; the plan's
  budget (Build time) still exceeds six hours.

Rows that name run 031 give its figures, at commit d1e17e7 (lanes at 1308627, with the same lane inputs); the others are those of release 1.0.

RTL: revision A was frozen at commit 210d36f and changed twice since: in
commit 03b70d2, to register the carrier's phase error per symbol (run 013 as
the reason, runs 019 and the third review in `doc/design_review.rst`), and
in commit f4c1193, to hold the refusal flag across a core reset (run 031).
Revisions B (ECO 1) and C (ECO 2) are patches in `eco/` to a copy of `rtl/`.

## Targets and measured results

Figures of revision A unless a revision is named. Commit is the commit whose
flow and RTL made the run.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| symbols per polarization per cycle | 4 | 4.0 (A, B and C) | bench `test=workload` | 03b70d2 |
| tap-update loop | at most 16 cycles | 11 | bench `test=tap_loop` | 03b70d2 |
| carrier loop | at most 9 cycles | 8 (7 up to run 013) | bench `test=carrier_loop` | 03b70d2 |
| carrier pull-in (reference model) | every offset up to 100 `lo_freq` units at KP 6, 110 at KP 7 and 80 at KP 8 | 400 of 400 trials at a random starting phase locked at each of these (1 LSB of noise); all 180 up to 100 at 5 LSB (run 032) | runs/034 | 063b206 |
| taps per arm | 3 to 7, nearest 115,000 placed instances | 3: 144,650 placed cells; TAPS = 4 gives about 176,000 | runs/015 | 9b985af |
| lane setup at SS, 909 ps | met | +11.6 ps (sign-off, extracted) | runs/031 | d1e17e7 |
| lane hold at SS and FF | met | +23.8 ps at SS; at FF +9.9 ps in func and +8.4 ps in shift, on `scan_en` to an SE pin | runs/031 | d1e17e7 |
| lane static IR drop | 1.0% of the 3% budget | 0.52% | runs/018 | af9c978 |
| lane routing | M1 to M6, no DRC | 0 router and DRC violations | runs/018 | af9c978 |
| lane utilization | 48% | 48.4% routed | runs/018 | af9c978 |
| lane die area | at most 10,450 um2 | 10,377 um2 (66.96 x 154.98 um) | runs/018 | af9c978 |
| lane ECO stage (error to gradient) | at least 100 ps at SS | +120.6 ps | runs/018 | af9c978 |
| SLVT share | at most 25% of cells | lane 6.3% | runs/018 | af9c978 |
| top setup at SS, 909 ps | met | +17.1 ps (sign-off of run 033's top after the third repair round); run 031: +4.3 ps (-31.4 ps after global route, -34.7 ps after the first routed repair round) | runs/033, runs/031 | 81f397c, d1e17e7 |
| top hold at SS and FF | met | +9.9 ps (run 033's top after the third repair round; -0.454 ps at FF after two rounds, failed); run 031: +16.5 ps at SS, +4.1 ps at FF | runs/033, runs/031 | 81f397c, d1e17e7 |
| top clock tree | port skew at most 45.5 ps at SS, clock slew at most 60 ps at TT | sign-off `clocks` passes: register leaves 418.3 to 505.1 ps at SS (spread 87 ps, 260 ps in run 019), port skew and clock slew met (175.3 ps in run 022, before the clock wire stage) | runs/023 | 61b3619 |
| top phase-detector stage (ECO 1) | at least 100 ps at SS | +114.7 ps routed (`scripts/eco_room.tcl`) | runs/023, runs/025 | 61b3619, ac373b0 |
| top static IR drop | 2.0% of the 3% budget | sign-off `ir` passes on the final top: 0.86% on VDD, 0.91% on VSS (83.0% in run 013, 1.40% on VDD and 1.22% on VSS in run 019) | runs/027 | ddb9034 |
| top outline | near 1.6:1, at most 66,800 um2 | 326.16 x 203.58 um, 66,400 um2, 1.60:1 (sign-off goals pass) | runs/023 | 61b3619 |
| channels between lanes | at most 10 um | 5.18 um | runs/019 | dd266e8 |
| top routing | M1 to M7, no DRC | 0 router violations; sign-off drc and lvs pass | runs/023 | 61b3619 |
| flat timing across the levels | met | A: setup +4.3 ps at SS, +196.6 ps at FF; hold +4.1 ps (worst of SS, FF, func and shift). B: setup +2.0 ps at SS, hold +8.9 ps. C: setup +2.0 ps, hold +7.9 ps. Every lane-edge group and both loops listed | runs/031 | d1e17e7 |
| timing views against sign-off | none more than 5 ps optimistic | A, B and C pass: lane port groups at most 1.5 ps optimistic, top port groups 1.4 ps, lane edges against flat timing 4.9 ps; `scan_en` setup in shift 0.1 ps pessimistic (52.4 ps optimistic in run 031) | runs/032, on run 031's databases | e1b6802 |
| scan chains | 4 per lane, 3 + 1 at the top, 20 in all | all 20 chains shift on the final netlists: A 9,382 flops (lane 4 x 368), B and C 9,388 (ECO 1's six flops in chain 18 of the top) | runs/031 | d1e17e7 |
| lane cells | about 25,000 (plan corrected to 20,500 logic cells) | 20,454 logic cells | runs/015 | 9b985af |
| top cells of its own | about 14,000 (plan corrected to 30,900 logic cells) | 30,373 logic cells | runs/015, `make count-cells` | dd266e8 |
| coverage | 90% of lines and branches | A: lane 100% / 100%, top 100% / 99.3%; B and C: top 100% / 99.3% | CI | 03b70d2 |
| mutants caught | sign-off bars | lane 30 of 30 and 18 of 20, top 29 of 30 and 17 of 20; all 6 survivors proved equivalent at the ports (2 on their module, 4 on harnesses above it; `regs_refused_start` by PDR since run 032, undecided in run 031) | CI, runs/014, runs/021, runs/031, runs/032 | af9c978, 4ffe257, d1e17e7, a72c3ba |
| reset path, four-state run | two plain flops after the synchronizer; no control output unknown | pass | `make check-reset`, `make fourstate` | af9c978 |
| ECO 2 (revision C, lane) | at most 400 cells added or moved | 84 added, 1 removed, 0 moved, 160 nets routed again, proved in one round; the repair stage found nothing to repair; SIGNOFF PASS crx_lane_C with the frozen check | runs/031 | d1e17e7 |
| ECO 1 (revision B, top) | at most 400 cells added or moved; sign-off | 327 added, 39 removed, 0 moved (sign-off's frozen check; the ECO stage counted 324 added and 5 resized, its repair 3 more); 574 nets routed by the ECO and 5 by its repair; changes proved in 3 rounds; SIGNOFF PASS crx_top_B and crx_top_C | runs/031 | d1e17e7 |
| top setup and hold, revisions B and C | met at SS and FF | setup +16.6 ps at SS, hold +9.2 ps (sign-off, B and C, on run 033's top after the third repair round); run 031: +2.0 ps, +9.6 ps | runs/033, runs/031 | 81f397c, d1e17e7 |

The customer's first estimates were 25,000 cells for the lane and 14,000
for the top's own logic. The plan now gives the cells by unit and holds the
own count check to 20,500 and 30,900 (run 015).
Figures that touch the SRAMs rest on their typical-only views and are
estimates.

## What is closed and what is open

Closed:

* Lane utilization (48.4%), the lane's die-area goal and the 100 ps of its
  ECO stage (run 018); the lane signed off in revisions A, B and C, again on
  the rebuild of run 022.
* The TAPS question (3) and the cells by unit in the plan (run 015).
* The phase-detector stage: one spare carrier-loop cycle, 8 of 9 cycles
  (commit 03b70d2), with the model and bench of every revision, and
  +114.7 ps routed at SS (run 023).
* The top's clock trunk, balanced by construction against the lanes'
  insertion delay: routed register spread 86 ps at SS and 56 ps at FF, port
  skew met (run 022).
* Clock slew at TT at the top: the first round of the top's repair stage
  splits the register file's long gated leaves by distance, and sign-off's
  clocks check passes (run 023, as a clock wire stage of its own; 175.3 ps
  on 40 pins in run 022).
* ECO 1 within the cell limit: the ECO netlist is cut at the changed nets
  and the threshold flops take clk with a load enable (run 023); 350 cells
  added and one moved in run 024.
* The ECO netlist is proved: every change that it makes is checked by SAT
  against the revision's netlist, and a counterexample goes back into the
  matching (run 024; run 023's six phase-error bits were found in the first
  round). `make check-eco-netlist` runs in CI.
* Revisions A, B and C of release 1.0 signed off at both levels, with scan
  shift through all 20 chains and flat timing met (runs 025 and 027).
* The timing views of revision C's top are written with the lane views of
  revision C (`make top-views-C`, run 025).
* Setup, hold, slew of data nets, IR drop, DRC and LVS of the top of
  release 1.0 by sign-off (runs 022, 023 and 027).
* Revisions B and C specified, patched, modelled and tested at the bench
  (A, B and C pass); ECO 2 applied on the routed lane and signed off.
* The lane-edge hold question: the views do show the misses (run 017).
* A routing stage fails on a route that ends with violations (F2, run 028;
  `make check-route-selftest`).
* The GDS carries no dates (F3, run 028).
* All six mutant survivors of the draw proved equivalent at the ports: two on
  their module (run 014), four on harnesses of the top that hold the logic
  masking them (run 021), each under the environment that record lists.
  `regs_refused_start` was undecided in run 031 and is proved since run 032
  by property directed reachability, with later resets of 16 clk cycles and
  `test_mode` held at 0.
* The top's views agree with sign-off on every port group, `scan_en` in
  shift too, and the lane views with flat timing at the lane edges (run
  032 on run 031's databases, A, B and C).
* A refused capture buffer read met by a core reset ends with ERROR: the
  refusal flag holds across a core reset, and the testbench sweeps the
  reset over such a read (run 031).
* Flat timing fails on a violated endpoint, and is met for A, B and C
  (run 031).
* The `scan_en` tree is timed in shift at both levels and met (run 031).

Open:

* A clean rebuild of release 1.0 failed (see the status above). Release
  1.0.1 must rebuild from an empty build folder in one sitting of
  `make signoff` within six hours, twice, with equal GDS checksums for
  every level and revision. Run 031 started from empty folders but built
  the lanes first and then ran `make signoff` in the same folder (about
  5.0 hours in all), so it is not such a run. Run 033 is one (3 h 20 min),
  but at f48986b, whose top failed sign-off, and its tops differ from run
  031's. The top's DRT-1231 stop came
  back in run 029's routed repair and not in run 031's, whose two rounds
  routed clean at the first attempt; a route that ends with violations now
  routes the nets in them again, base nets too (F2). Its cause is open.
* The testbench's core reset pulse is the specification's minimum, the
  larger of 16 clk and 6 hclk cycles (15.0 ns at its clocks, 8b919ac), and
  the reset tests pass at hclk 2.5 to 2.8 ns in A, B and C. `reset_core`
  stops with Verilator's "Missed a time slot" at hclk 3.4 ns, with the
  old pulse and the new alike (cause not found), so no test runs at an
  hclk slow enough for 6 cycles to differ from 4.
* The register path's mutant proof holds `test_mode` at 0. With it free,
  `regs_refused_start` differs at the ports after a release of one clk
  cycle through the reset synchronizer's bypass (run 032), which only a
  tester drives.
* The top's clock tree stage does not repeat: from placed tops and stage
  inputs with equal checksums, runs 031 and 033 mirrored 14,333 and 14,332
  cells (F1). Each rebuild of the top is a new layout, so its GDS checksum
  and its margins change from run to run (setup +4.3 ps in run 031, +9.8
  and then +17.1 ps in run 033).
* The top's thin setup margin of run 031 (+4.3 ps) came with east region
  register clocks about 39 ps early once routed (20 ps on the global route
  estimate), since the trunk is balanced on placement estimates.
* No clean run has yet built and judged everything at one commit with the
  third repair round, the view fix and the proof change: the tops of A, B
  and C with the third round were signed off and checked on run 033's
  routed top, not from an empty folder, and `make handoff` of 1.0.1 has
  not been run.
* The ECO proof leaves endpoints that no change reaches and no new register
  feeds to sign-off's equivalence check.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | Verilog of revision A, one module per file; `crx_params.vh` holds TAPS |
| rtl/models/ | simulation models of the SRAM macros |
| eco/ | patches of revisions B (ECO 1) and C (ECO 2) |
| tb/ | top-level testbench (Verilator) and four-state testbench (Icarus) |
| model/ | bit-exact reference model of every revision |
| tools/ | generators of the sine table and of the test cases |
| tests/cases/ | generated test cases, per revision, and the mutant patches of the proofs |
| constraints/ | SDC by level and mode (`func`, `shift`) |
| flow/ | Yosys and OpenROAD scripts by stage, settings by level, the ECO scripts |
| designs/, signoff/ | sign-off configuration of each level and revision, and the pending list |
| scripts/ | the project's own checks |
| doc/ | specification, interface, design review, integration notes |
| runs/ | run table, run records, layout pictures and the sign-off record |

## Tools

The project needs Yosys (with `read_slang`), OpenROAD and OpenSTA,
Verilator, Icarus Verilog, SymbiYosys with Yices (mutant proofs), KLayout,
Python 3 with numpy, GNU make, the ASAP7 platform of OpenROAD-flow-scripts
under `$FLOW_HOME`, and the installed sign-off command `signoff`, which is
the project's sign-off.

## Use

| command | does |
|---|---|
| `make ci` | the test command: function checks of both levels (lock, design, bench, mutants, coverage), the four-state simulation, the reset path check, the lane through placement with its floorplan and cell-count checks, top synthesis, early sign-off of both levels, the scan shift through the placed lane's chains, the ECO netlist check, and the self-tests of the project's own checks |
| `make LEVEL=crx_lane gds` | the lane from synthesis to GDS |
| `make LEVEL=crx_top gds` | the top to GDS, after the lane's views |
| `make rtl-rev REV=B` (or `C`) | the RTL of a revision in `build/rev/REV` |
| `make eco REV=B` (or `C`) | the ECO of a revision on the routed database of the one before (the ECO stage, then its repair stage on the routed ECO), to GDS and views |
| `make view-table` (`view-table-B`, `-C`) | the Liberty views of each level against sign-off's timing per port group, and the top through the lane views against flat timing at the lane edges; fails on a view more than 5 ps optimistic |
| `make check-route-selftest` | the route check of the routing stages on a routed lane with a fault: must fail (needs `build/crx_lane/route.odb`) |
| `make check-eco-netlist` | the ECO netlist step on a case that random simulation misses: the first proof must fail, the second pass, and with no prover it must stop (part of `make ci`) |
| `make signoff` | both levels to GDS, ECO 1 and ECO 2, the sign-off command on each level of each revision, and the project's own checks (floorplan, clock tree, ECO room, mutant proofs, cell count, scan shift, flat timing, view table, four-state, reset path). Parts that need no other part's result run side by side, the rest of the work under `nice`; the wall time goes to `build/signoff/wall_time.tsv`. `SIGNOFF_ARGS=--release` applies the release bars and `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` (the two do not go together) |
| `make handoff REV=A` (or `B`, `C`) | GDS, abstract, Liberty, netlist, SPEF and SDC of each level of the revision in `build/handoff/REV/`, with a manifest of each file, its checksum, the folder it came from and the commit |
| `python3 tools/gen_cases.py` | regenerates `tests/cases/` from the reference model |

The flow stages are synth, floorplan, pdn, global_place, place, cts,
global_route, route, repair, final, gds and views, each with a checkpoint
in `build/LEVEL/`. The repair stage times the routed database on its own
extraction and repairs it in rounds, each timed again after its route; at
the top its first round also splits slow clock leaves. An ECO runs eco and
eco_repair in place of the stages up to repair, in `build/rev/REV/LEVEL/`.
Every stage that routes fails on a route that ends with violations.
`build/` holds every generated file and is never committed.
Stages rebuild when the content of their inputs changes.
