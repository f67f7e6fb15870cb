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

![Final top of runs 033 and 035 (one GDS), with the four lanes as dark blocks and the SRAMs at the east edge](runs/pictures/crx_top_final.png)

The lane of run 028, whose GDS run 031 gave again: `runs/pictures/crx_lane_final.png`. The top of revision B (run 025), with the cells of ECO 1 in red beside the carrier: `runs/pictures/crx_top_B_final.png`; the lane of revision C (run 025): `runs/pictures/crx_lane_C_final.png`.

**Status: release 1.0.1 is signed off at commit 1c31566. Run 037, one
sitting of `make signoff SIGNOFF_ARGS=--release` on a clean clone from an
empty folder, ended with status 0 in 18,449 s: SIGNOFF PASS for every
configuration below and every own check passed. Release 1.0 is commit
64ed607.**

| configuration | run 037 (and 035), under `--release` | setup at SS | hold | power | GDS sha256 |
|---|---|---|---|---|---|
| `crx_lane` | SIGNOFF PASS, 29 checks | +11.6 ps | +8.4 ps (shift, FF) | 28.97 mW | 2fab5c31... |
| `crx_lane_B` | SIGNOFF PASS, 29 checks | +11.6 ps | +8.4 ps | 28.97 mW | 2fab5c31... |
| `crx_lane_C` | SIGNOFF PASS, 30 checks with `frozen` (ECO 2: 84 cells added, 1 removed) | +8.8 ps | +8.3 ps | 29.03 mW | 4fa96a2e... |
| `crx_top` | SIGNOFF PASS, 30 checks | +17.1 ps | +9.9 ps | 155.16 mW | 29d8e694... |
| `crx_top_B` | SIGNOFF PASS, 31 checks with `frozen` (ECO 1: 324 added, 39 removed, 1 resized) | +16.6 ps | +9.2 ps | 155.33 mW | 6d6cc6af... |
| `crx_top_C` | SIGNOFF PASS, 30 checks | +16.6 ps | +9.2 ps | 155.53 mW | 48140e84... |

Every GDS of run 035 equals that of run 033 after its third repair round,
and the lane's and lane C's equal those of runs 028, 029 and 031, so the
build repeats from an empty folder. The top's clock tree stage now mirrors
its cells in a session of its own with a fixed environment (F1, run 036,
4f6ec52), which on run 035's placed top gives the clock tree database of
runs 033 and 035 in every run, and a top built with it in another folder
gave run 035's routed database.
The sitting took 4 h 56 min (17,748 s) beside other work of ours. All 20
scan chains shift in A, B and C, flat timing is met at SS and FF in both
modes (worst hold +7.6 ps), the view tables pass, and `make handoff` of A,
B and C wrote each revision's views with checksums (runs/035).

Release 1.0.1 keeps both ECOs, the targets and the locked limits of
release 1.0 and mends these faults (`doc/release.rst`, findings F1 to F9
in `doc/design_review.rst`):

* A capture buffer read refused during an armed symbol capture could end
  OKAY with stale data when a core reset met it; `read_error` now has no
  reset (f4c1193), and the testbench sweeps a core reset over such a read
  (146 points, run 031).
* Flat timing fails on a violated endpoint, the shift SDCs time the tree
  from `scan_en` to every scan flop and clock gate (run 031), and the
  top's views agree with sign-off on every port group (run 032).
* The specification's carrier pull-in range and its minimum core reset
  (16 clk and 6 hclk cycles) are corrected, and the testbench's core reset
  pulse follows that minimum (8b919ac).
* The build repeats: the GDS has no dates, every routing stage fails on
  router violations, the top's repair runs up to three rounds, and the
  top's mirroring no longer depends on the session (F1 to F3, F6).

Release 1.0 (commit 64ed607, the RTL, constraints and flow of ddb9034)
passed sign-off in run 027 in two sittings of one folder, and a second
clean clone did not rebuild it (F1, F2). The runs in between are in
`runs/`.

Rows that name runs 031 or 035 give their figures, at commits d1e17e7 and 063b206; the others are those of release 1.0.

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
| top setup at SS, 909 ps | met | +17.1 ps (sign-off of run 035; run 033's top after its third repair round is the same GDS); run 031: +4.3 ps | runs/035, runs/031 | 063b206, d1e17e7 |
| top hold at SS and FF | met | +9.9 ps (sign-off of run 035; -0.454 ps at FF after two repair rounds in run 033); run 031: +16.5 ps at SS, +4.1 ps at FF | runs/035, runs/031 | 063b206, d1e17e7 |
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
| top setup and hold, revisions B and C | met at SS and FF | setup +16.6 ps at SS, hold +9.2 ps (sign-off of run 035, B and C); run 031: +2.0 ps, +9.6 ps | runs/035, runs/031 | 063b206, d1e17e7 |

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
* Every level and revision rebuilds to one GDS checksum: run 035 from an
  empty folder gives the GDS of run 033 after its third repair round for
  all five layouts (runs/035).
* `make handoff` of A, B and C on run 035's build (manifest commit
  063b206).
* The reset tests run at any hclk: every pulse meant to be at the
  minimum is the larger of 16 clk and 6 hclk cycles, and the sweeps keep
  their order and meaning at hclk 2.5 to 5.0 ns in A and at 2.5 and 4.0 ns
  in B and C (run 038, 5012cfa).
* The carrier integrator after a core reset: `test=carrier_loop` ends with
  one phase error of -1 at KI 0, after which `lo_freq` must read 0x0000 up
  to edge n+11 and 0xFFFF at n+12, which holds only for an integrator that
  starts at 0. A reset value of 1 in the phase-error register passed every
  run before and fails this one in A, B and C (run 039).

Open:

* The top's DRT-1231 stop of run 029 has not come back since run 031 (a
  route that ends with violations routes the nets in them again, F2); its
  cause is open.
* The sign-off's bench runs the reset tests at hclk 2.5 ns only. At hclk
  2.8 to 5.0 ns they rest on runs by hand (run 038).
* The register path's mutant proof holds `test_mode` at 0. With it free,
  `regs_refused_start` differs at the ports after a release of one clk
  cycle through the reset synchronizer's bypass (run 032), which only a
  tester drives.
* The top's mirroring depends on the process's environment inside
  `optimize_mirroring` (cause not found). The flow now mirrors in a
  session with a fixed environment (4f6ec52), which repeats on this
  machine (runs 036 and 037); that it repeats on another machine is not
  shown.
* The trunk is balanced on placement estimates: in run 031's top the east
  region's register clocks came about 39 ps early once routed (setup
  +4.3 ps). Run 035's top has +17.1 ps; its clocks were not measured so.
* Run 037 ran the testbench of 1c31566. The testbenches of 5012cfa (run
  038) and of run 039 pass design, bench, mutants and coverage of A, B and
  C, but were not run on the final netlists (gatesim).
* The ECO proof leaves endpoints that no change reaches and no new register
  feeds to sign-off's equivalence check.
* Verilator 5.046 with `--timing` loses a change of `clk` or `hclk` for
  every waiter when a bench process resumes from a delay in the same time
  slot and begins to wait on an edge of that clock (run 039, with a short
  bench that shows it). The bench has no guard against it: placed ahead of
  the threshold check, the integrator check made that check lose a `clk`
  edge and fail, so it runs last. As committed, no run of A, B or C loses a
  `clk` edge, and `test=acquire +offset=0` loses one falling `hclk` edge
  and passes (by hand, with a monitor of both clocks).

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
