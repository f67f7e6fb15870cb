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

![Routed top, with the four lanes as dark blocks and the SRAMs at the east edge](runs/pictures/crx_top_final.png)

**Status: not signed off.**
The lane partition is routed and gives SIGNOFF PASS (run 010).
The top is routed to GDS with no DRC violation, but its sign-off fails on
setup (-57.6 ps at SS), hold (-39.7 ps at FF), port skew, slew and static IR
drop (run 013).
The open items are listed in `signoff/pending`.
The figures below come from the flow's stages, the sign-off command and
the project's own checks, each run on its own; `make signoff`, which runs
them all from a clean checkout, has not yet been run as one command.

RTL freeze: the RTL is frozen at commit 210d36f, the last commit that
changed `rtl/`. Later RTL changes need a reason from a report, a review
finding or a failing test, recorded in `runs/`.

## Targets and measured results

| target | specification | measured | run |
|---|---|---|---|
| symbols per polarization per cycle | 4 | 4.0 | bench `test=workload` |
| tap-update loop | at most 16 cycles | 11 | bench `test=tap_loop` |
| carrier loop | at most 9 cycles | 7 | bench `test=carrier_loop` |
| taps per arm | 3 to 7, lane nearest 25,000 cells | 3 (first synthesis: 28,387 cells at 3, 43,112 at 5) | runs/001 |
| lane setup at SS, 909 ps | met | +10.9 ps (sign-off, extracted) | runs/010 |
| lane hold at SS and FF | met | +6.6 ps at FF, +17.5 ps at SS | runs/010 |
| lane static IR drop | 1.0% of the 3% budget | 0.49% | runs/010 |
| lane routing | M1 to M6, no DRC | 0 router and DRC violations | runs/010 |
| partition utilization | 48% | lane 48.1% placed, 49.5% routed, a miss of 1.5 points | runs/008, runs/010 |
| SLVT share | at most 25% of cells | lane 6.7% of cells | runs/010 |
| top setup at SS, 909 ps | met | -57.6 ps, a miss | runs/013 |
| top hold at SS and FF | met | -23.2 ps at SS, -39.7 ps at FF, a miss | runs/013 |
| top static IR drop | 2.0% of the 3% budget | 83.0%, a miss: rows beside the lanes have no strap | runs/012, runs/013 |
| top outline | near 1.6:1 | 326.2 x 199.8 um, 1.63:1 | runs/013 |
| channels between lanes | at most 10 um | 5.18 um | runs/013 |
| top routing | M1 to M7, no DRC | 0 router and DRC violations | runs/013 |
| top SLVT share | at most 25% of cells | 4.6% | runs/013 |
| flat timing across the levels | met | setup -57.6 ps at SS, hold -39.7 ps at FF; lane-edge setup met, three lane-edge hold misses up to -23.3 ps | runs/013 |
| scan chains | 4 per lane, 3 + 1 at the top, 20 in all | 20 chains shifted on the routed netlists, 9,326 flops | runs/013 |
| lane cells | about 25,000 | 20,454 logic cells | runs/010 |
| top cells of its own | about 14,000 | 30,867 logic cells, a miss | runs/008 |
| coverage | 90% of lines and branches | lane 100% / 100%, top 100% / 99.3% | runs/009 |
| mutants caught | sign-off bars | lane 30 of 30 and 18 of 20, top 29 of 30 and 17 of 20 | runs/009 |
| reset path, four-state run | two plain flops after the synchronizer; no control output unknown | pass | `make check-reset`, `make fourstate` |

Figures that touch the SRAMs rest on their typical-only views and are
estimates.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | Verilog, one module per file; `crx_params.vh` holds TAPS |
| rtl/models/ | simulation models of the SRAM macros |
| tb/ | top-level testbench (Verilator) and four-state testbench (Icarus) |
| model/ | bit-exact reference model |
| tools/ | generators of the sine table and of the test cases |
| tests/cases/ | generated test cases |
| constraints/ | SDC by level and mode (`func`, `shift`) |
| flow/ | Yosys and OpenROAD scripts by stage, settings by level |
| designs/, signoff/ | sign-off configuration of each level, and the pending list |
| scripts/ | the project's own checks |
| doc/ | specification, interface, design review, integration notes |
| runs/ | run table, run records, layout pictures and the sign-off record |

## Tools

The project needs Yosys (with `read_slang`), OpenROAD and OpenSTA,
Verilator, Icarus Verilog, KLayout, Python 3 with numpy, GNU make, the ASAP7
platform of OpenROAD-flow-scripts under `$FLOW_HOME`, and the installed
sign-off command `signoff`, which is the project's sign-off.

## Use

| command | does |
|---|---|
| `make ci` | the test command: function checks of both levels (lock, design, bench, mutants, coverage), the four-state simulation, the reset path check, the lane through placement with its floorplan and cell-count checks, top synthesis, early sign-off of both levels, the scan shift through the placed lane's chains, and the self-tests of the project's own checks |
| `make LEVEL=crx_lane gds` | the lane from synthesis to GDS |
| `make LEVEL=crx_top gds` | the top to GDS, after the lane's views |
| `make signoff` | both levels to GDS, the sign-off command on each, and the project's own checks (floorplan, clock tree, cell count, scan shift, flat timing, four-state, reset path) |
| `make handoff` | GDS, abstract, Liberty, netlist, SPEF and SDC of each level in `build/handoff/` |
| `python3 tools/gen_cases.py` | regenerates `tests/cases/` from the reference model |

The flow stages are synth, floorplan, pdn, global_place, place, cts,
global_route, route, final, gds and views, each with a checkpoint in
`build/LEVEL/`.
`build/` holds every generated file and is never committed.
Stages rebuild when the content of their inputs changes.
