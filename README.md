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

![Placed lane partition](runs/pictures/crx_lane_place.png)

**Status: not signed off.**
The design is at trial-netlist stage: specification, RTL, testbench,
reference model, constraints and the flow through placement exist.
The lane meets the clock at placement; the top does not yet.
Clock trees, routing, GDS and the full sign-off have not been run.

## Targets and measured results

| target | specification | measured | run |
|---|---|---|---|
| symbols per polarization per cycle | 4 | 4.0 | bench `test=workload` |
| tap-update loop | at most 16 cycles | 11 | bench `test=tap_loop` |
| carrier loop | at most 9 cycles | 7 | bench `test=carrier_loop` |
| taps per arm | 3 to 7, lane nearest 25,000 cells | 3 (first synthesis: 28,387 cells at 3, 43,112 at 5) | runs/001 |
| lane setup at SS, 909 ps | WNS no worse than -45 ps at placement | +6.6 ps (placement estimate) | runs/005 |
| top setup at SS, 909 ps | WNS no worse than -45 ps at placement | -133.2 ps, not met | runs/006 |
| partition utilization | 48% | 48% | runs/005 |
| top cells of its own | about 14,000 | about 22,900 after mapping | runs/001 |
| mutants caught | sign-off bars | bars met at both levels, survivors listed | runs/007 |
| reset path, four-state run | two plain flops after the synchronizer; no control output unknown | pass | `make check-reset`, `make fourstate` |

Hold, IR drop, clock skew, DRC, LVS and power have not been measured.
Every timing figure above is from placement with ideal clocks, not from
sign-off.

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
| designs/, signoff/ | sign-off configuration of each level |
| scripts/ | the project's own checks |
| doc/ | specification, interface, design review, integration notes |
| runs/ | run table and run records |

## Tools

The project needs Yosys (with `read_slang`), OpenROAD and OpenSTA,
Verilator, Icarus Verilog, KLayout, Python 3 with numpy, GNU make, the ASAP7
platform of OpenROAD-flow-scripts under `$FLOW_HOME`, and the installed
sign-off command `signoff`, which is the project's sign-off.

## Use

| command | does |
|---|---|
| `make ci` | the test command: function checks of both levels (lock, design, bench, mutants), the four-state simulation, the lane through placement, early sign-off of both levels, and the floorplan and cell-count checks with their self-test |
| `make LEVEL=crx_lane place` | synthesis, floorplan, power grid and placement of the lane |
| `make LEVEL=crx_top place` | the same for the top, after the lane's views |
| `python3 tools/gen_cases.py` | regenerates `tests/cases/` from the reference model |

`build/` holds every generated file and is never committed.
Stages rebuild when the content of their inputs changes.
