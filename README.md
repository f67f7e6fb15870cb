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

![Final top of run 023, with the four lanes as dark blocks and the SRAMs at the east edge](runs/pictures/crx_top_final.png)

**Status: not signed off.**
The lane of revision A gives SIGNOFF PASS (run 023, the figures of run
018). The top of revision A, with a clock wire stage on the routed top that
brings the register file's gated leaves within the 60 ps slew limit at TT,
passed 28 checks in its first sign-off run of run 023, clocks among them,
with setup +8.0 ps at SS and hold +4.1 ps, and failed only `levels`, since
the lane's GDS had been written again and no lane run had judged it; the
lane was then signed off again. A second run of the top, after the lane's, had not ended when this was written.
The lane of revision C gives SIGNOFF PASS (ECO 2, 84 cells added).
ECO 1 (revision B) now adds 330 cells and moves none, within the 400
allowed, but its top fails sign-off: equivalence and the gate-level bench
find six phase-error bits wired to the next bit, which the ECO netlist's
random simulation took for equal, and slew on three new-net pins and a
2.3 ps hold miss remain. The top of revision C carries the same faults.
The open items are listed in `signoff/pending`.
`make signoff` has not been run as one command on a clean checkout: its
pieces were run one by one in runs 022 and 023.

RTL: revision A was frozen at commit 210d36f and changed once since, in
commit 03b70d2, to register the carrier's phase error per symbol (run 013 as
the reason, runs 019 and the third review in `doc/design_review.rst`).
Revisions B (ECO 1) and C (ECO 2) are patches in `eco/` to a copy of `rtl/`.

## Targets and measured results

Figures of revision A unless a revision is named. Commit is the commit whose
flow and RTL made the run.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| symbols per polarization per cycle | 4 | 4.0 (A, B and C) | bench `test=workload` | 03b70d2 |
| tap-update loop | at most 16 cycles | 11 | bench `test=tap_loop` | 03b70d2 |
| carrier loop | at most 9 cycles | 8 (7 up to run 013) | bench `test=carrier_loop` | 03b70d2 |
| taps per arm | 3 to 7, nearest 115,000 placed instances | 3: 144,650 placed cells; TAPS = 4 gives about 176,000 | runs/015 | 9b985af |
| lane setup at SS, 909 ps | met | +10.2 ps (sign-off, extracted) | runs/018 | af9c978 |
| lane hold at SS and FF | met | +22.5 ps at SS, +10.0 ps at FF | runs/018 | af9c978 |
| lane static IR drop | 1.0% of the 3% budget | 0.52% | runs/018 | af9c978 |
| lane routing | M1 to M6, no DRC | 0 router and DRC violations | runs/018 | af9c978 |
| lane utilization | 48% | 48.4% routed | runs/018 | af9c978 |
| lane die area | at most 10,450 um2 | 10,377 um2 (66.96 x 154.98 um) | runs/018 | af9c978 |
| lane ECO stage (error to gradient) | at least 100 ps at SS | +120.6 ps | runs/018 | af9c978 |
| SLVT share | at most 25% of cells | lane 6.3% | runs/018 | af9c978 |
| top setup at SS, 909 ps | met | +8.0 ps (sign-off, extracted; run 019 routed before repair: -81.1 ps) | runs/023 | 61b3619 |
| top hold at SS and FF | met | +4.1 ps (sign-off, worst of SS and FF) | runs/023 | 61b3619 |
| top clock tree | port skew at most 45.5 ps at SS, clock slew at most 60 ps at TT | sign-off `clocks` passes: register leaves 418.3 to 505.1 ps at SS (spread 87 ps, 260 ps in run 019), port skew and clock slew met (175.3 ps in run 022, before the clock wire stage) | runs/023 | 61b3619 |
| top phase-detector stage (ECO 1) | at least 100 ps at SS | +114.7 ps routed (`scripts/eco_room.tcl`) | runs/023 | 61b3619 |
| top static IR drop | 2.0% of the 3% budget | sign-off `ir` passes on the final top (83.0% in run 013, 1.40% on VDD and 1.22% on VSS in run 019) | runs/023 | 61b3619 |
| top outline | near 1.6:1, at most 66,800 um2 | 326.16 x 203.58 um, 66,400 um2, 1.60:1 (sign-off goals pass) | runs/023 | 61b3619 |
| channels between lanes | at most 10 um | 5.18 um | runs/019 | dd266e8 |
| top routing | M1 to M7, no DRC | 0 router violations; sign-off drc and lvs pass | runs/023 | 61b3619 |
| flat timing across the levels | met | setup +8.0 ps at SS, +187.6 ps at FF; hold +5.7 ps at FF, -0.5 ps at SS on one input port path (rx_data[69]), func and shift (open) | runs/023 | 61b3619 |
| scan chains | 4 per lane, 3 + 1 at the top, 20 in all | all 20 chains shift on the final netlists of revision A, 9,382 flops (lane 4 x 368) | runs/023 | 61b3619 |
| lane cells | about 25,000 (plan corrected to 20,500 logic cells) | 20,454 logic cells | runs/015 | 9b985af |
| top cells of its own | about 14,000 (plan corrected to 30,900 logic cells) | 30,373 logic cells | runs/015, `make count-cells` | dd266e8 |
| coverage | 90% of lines and branches | A: lane 100% / 100%, top 100% / 99.3%; B and C: top 100% / 99.3% | CI | 03b70d2 |
| mutants caught | sign-off bars | lane 30 of 30 and 18 of 20, top 29 of 30 and 17 of 20; the 6 survivors proved equivalent at the ports (2 on their module, 4 on harnesses above it) | CI, runs/014, runs/021 | af9c978, 4ffe257 |
| reset path, four-state run | two plain flops after the synchronizer; no control output unknown | pass | `make check-reset`, `make fourstate` | af9c978 |
| ECO 2 (revision C, lane) | at most 400 cells added or moved | 84 added, 1 removed, 0 moved, 161 nets routed again; SIGNOFF PASS crx_lane_C with the frozen check | runs/023 | 61b3619 |
| ECO 1 (revision B, top) | at most 400 cells added or moved; sign-off | 330 added, 47 removed, 0 moved, 586 nets routed again; sign-off FAIL: equiv (6 phase-error bits), gate-level bench, slew on 3 pins (369.4 ps against 320 ps), hold -2.3 ps at SS; frozen, LVS, IR, clocks pass | runs/023 | 61b3619 |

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
* Clock slew at TT at the top: the clock wire stage on the routed top
  splits the register file's long gated leaves by distance, and sign-off's
  clocks check passes (run 023; 175.3 ps on 40 pins in run 022).
* ECO 1 within the cell limit: the ECO netlist is cut at the changed nets
  and the threshold flops take clk with a load enable, 330 cells added and
  none moved (run 023; 465 in run 022).
* Setup, hold, slew of data nets, IR drop, DRC and LVS of the top by
  sign-off, and the top's DRT-1231 stop, which did not recur (runs 022 and
  023).
* Revisions B and C specified, patched, modelled and tested at the bench
  (A, B and C pass); ECO 2 applied on the routed lane and signed off.
* The lane-edge hold question: the views do show the misses (run 017).
* All six mutant survivors of the draw proved equivalent at the ports: two on
  their module (run 014), four on harnesses of the top that hold the logic
  masking them (run 021), each under the environment that record lists.

Open (`signoff/pending`):

* ECO 1: the ECO netlist hangs bit 5 of six symbols' phase error on the
  net of bit 6, since 4,096 random words did not tell them apart; the
  matching needs more words or a proof of each match, then ECO 1, and the
  sign-off of the tops of B and C, again (run 023).
* Flat timing: hold -0.5 ps at SS on the input port path `rx_data[69]`,
  where sign-off's hierarchical timing gives +4.1 ps (runs 022 and 023).
* `make signoff` as one command on a clean checkout, the release and its
  tag.
* The timing views of revision C's top are those of revision B, written
  with revision A's lane views, since ECO 2 leaves the lane's ports as they
  are but the views were not written again.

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
| `make ci` | the test command: function checks of both levels (lock, design, bench, mutants, coverage), the four-state simulation, the reset path check, the lane through placement with its floorplan and cell-count checks, top synthesis, early sign-off of both levels, the scan shift through the placed lane's chains, and the self-tests of the project's own checks |
| `make LEVEL=crx_lane gds` | the lane from synthesis to GDS |
| `make LEVEL=crx_top gds` | the top to GDS, after the lane's views |
| `make rtl-rev REV=B` (or `C`) | the RTL of a revision in `build/rev/REV` |
| `make eco REV=B` (or `C`) | the ECO of a revision on the routed database of the one before, to GDS and views |
| `make signoff` | both levels to GDS, ECO 1 and ECO 2, the sign-off command on each level of each revision, and the project's own checks (floorplan, clock tree, ECO room, mutant proofs, cell count, scan shift, flat timing, four-state, reset path); `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make handoff REV=A` (or `B`, `C`) | GDS, abstract, Liberty, netlist, SPEF and SDC of each level of the revision in `build/handoff/REV/`, with a manifest of each file, its checksum, the folder it came from and the commit |
| `python3 tools/gen_cases.py` | regenerates `tests/cases/` from the reference model |

The flow stages are synth, floorplan, pdn, global_place, place, cts,
global_route, route, trim, final, gds and views, each with a checkpoint in
`build/LEVEL/`.
`build/` holds every generated file and is never committed.
Stages rebuild when the content of their inputs changes.
