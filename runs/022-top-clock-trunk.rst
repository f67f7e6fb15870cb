022: top clock trunk built by construction, the top to GDS and sign-off
=======================================================================

The routed register leaves of run 019 spread 260 ps at SS and 162 ps at FF,
because one H-tree over the whole core served registers that lie only in
the strips around the lane row, and the leaf balancing afterwards could only
delay early leaves. We now build the top's tree in two parts
(``flow/cts_top.tcl``):

* the clk sinks are split into five regions, the north and south strips
  each split at the middle of the lane row and the east strip, with a root
  buffer at the centre of each region's sinks and the tree builder working
  below each root and each clock gate;
* a trunk of BUFx24 buffers is placed by the script: a hub at the clock pin
  in the south strip, a riser over the lanes to the middle of the north
  strip on M7 and a branch to the east strip, and a lane root with one buffer
  for each pair of lanes;
* the branches are then brought to the latest one by BUFx4 delay buffers
  ahead of the region roots, the gate branches and the lane pairs, with each
  lane pin counted with the insertion delay of the lane's SS view.

The SRAM clock pins come off the net before the tree is built and are hung on
the nearest register leaf afterwards, as in the lane.

Trials on the placed top of run 019
-----------------------------------

Each trial ran the tree stage alone on the placed database of run 019, with
the figures from the tree stage's SS estimates.

.. list-table::
   :header-rows: 1

   * - trial
     - register arrivals at SS (ps)
   * - lanes off the SRAM tree, no balancing
     - 387 to 632
   * - region roots with the tree builder's own trunk
     - 794 to 916, with the trunk's first buffer 273 ps from the port and
       delay chains below it
   * - region roots with the placed trunk (this run)
     - 455 to 504 (FF 245 to 295), lane pins 253 + 223 = 476

The tree builder's latency balancing does not act when the clock nets are
given to it one by one, so the branches are balanced by the script:

::

    clock balance east round 4: target 484.4 ps, 0 of 4 branches early, 470.1 to 489.0 ps
    clock balance trunk round 1: target 485.5 ps, 5 of 6 branches early, 246.4 to 485.5 ps
    clock balance trunk round 10: target 485.5 ps, 0 of 6 branches early, 473.8 to 489.0 ps
    clock balance: 36 buffers

Routed top
----------

The top was then rebuilt from synthesis on the rebuilt lane (whose figures
equal those of run 018), on 8 threads with other runs beside it. Global
routing ended with no overflow, and the trim stage measured the leaves on
the extracted routed database:

::

    routed
    worst slack max -37.0
    worst slack min -12.8
    clock leaves clk at ss: 353, 418.0 to 503.9 ps, spread 85.9 ps
    clock leaves clk at ff: 353, 269.2 to 325.1 ps, spread 55.9 ps
    trim: 132 cells added, 361 nets routed again

The router finished the trim stage with no violation and no DRT-1231 stop,
so the retry that mirrors a cell the router cannot reach was not exercised on
the top. Its first form passed the route command to ``tee`` unsubstituted and
stopped the lane's trim stage with ``STA-0574``, which the stage reported as a
failure. ``scripts/clock_report.tcl`` on the final database gives the lane
pins at 236.3 to 238.9 ps at SS, which with the lane's own insertion delay of
223.6 ps lands the lane flops among the top's registers (418.5 to 505.0 ps).

.. list-table::
   :header-rows: 1

   * - top
     - run 019
     - run 022
   * - setup / hold after the tree stage (ps)
     - -14.6 / +7.9
     - +9.0 / +8.5
   * - setup / hold after global-route repair (ps)
     - -52.2 / -14.9
     - -17.5 / +7.3
   * - setup / hold routed and extracted, before repair (ps)
     - -81.1 / -84.5
     - -37.0 / -12.8
   * - routed register spread SS / FF (ps)
     - 260 / 162
     - 86 / 56
   * - clock buffers added for balance
     - 1,441
     - 36
   * - setup SS / hold, sign-off (ps)
     - not run
     - +7.1 / +4.1
   * - phase-detector stage at SS, routed (ps)
     - not measured
     - +116.6 (``scripts/eco_room.tcl``)

Stage times: floorplan 29 s, grid 102 s, global placement 468 s, placement
104 s, clock tree 604 s, global route 1,759 s, detailed route 3,342 s, trim
2,484 s, final 157 s, GDS 14 s.

Sign-off
--------

``signoff run signoff/crx_top.toml`` on the final top:

::

    OPEN  clocks       14 of 16 items passed, 773 s
            fail slew/func/TT: 175.27 ps (at most 60), step_size[0]$_SDFFE_PP0P_/CLK; 40 of 3502 pins over
    PASS  ir           2 of 2 items passed, 835 s
    SIGNOFF FAIL crx_top (not signed off): 26 passed; failed: slack, electrical, record; open: clocks

Slack and electrical failed only because their pending rows named misses
that are gone, and record because the figures moved from run 013 (setup
from -57.6 to +7.1 ps, hold from -39.7 to +4.1 ps). Both rows were removed.
Port skew, which failed at 137.9 ps in run 019, passes.
A second run with ``--record`` renewed ``runs/signoff.csv`` with these
figures and ended:

::

    SIGNOFF OPEN crx_top (not signed off): 28 passed; open: clocks; not applicable: frozen, antenna, rebuilt, faults, record

The clock slew left is on the leaves of the register file's gated clock.
Its flops are placed beside their loads along the north strip, and the tree
builder gave each of its last-level nets one BUFx12 over up to 165 um
(``clknet_3_6_0_u_regs.register_clock``, 10 sinks from x = 120.7 to
286.2 um). The fix is at the tree stage: the gated branches must be split
by distance before the leaves are driven, or the leaf nets buffered by a
scripted stage on the routed database. Neither was run in this session.

Own checks on the final netlists
--------------------------------

``make scan-shift`` shifts all 20 chains, and ``make flat-timing`` links both
levels flat with each lane's parasitics:

::

    SCAN SHIFT PASS crx_top: 20 chains, 9382 flops
    flat SS func: setup WNS 7.1 ps, hold WNS -0.5 ps, setup TNS 0.0 ps, hold TNS -0.5 ps, 0 setup and 1 hold violations, VIOLATED (propagated clocks)
    flat FF func: setup WNS 187.6 ps, hold WNS 5.7 ps, setup TNS 0.0 ps, hold TNS 0.0 ps, 0 setup and 0 hold violations, met (propagated clocks)

The one hold miss is the input port ``rx_data[69]`` into its input register,
where sign-off gives +4.1 ps. It stays listed in ``signoff/pending``.
``scripts/check_floorplan.tcl`` passes on the final top (SLVT 3.1% of 39,941
cells), and ``scripts/eco_room.tcl`` finds every endpoint of the
phase-detector stage at 100 ps or more at SS.

ECO 1 on the final top
----------------------

``make eco REV=B`` applied ECO 1 to the final top of this run. The six
threshold flops went onto existing leaves of the register file's clock and
into existing chains, but the stage added more than the 400 cells allowed:

::

    eco_netlist: 4571 endpoints compared, 62 changed, 6 new registers
    eco: 68 changed endpoints, worst setup 58.5 ps, worst hold 18.2 ps
    eco B: 465 cells added, 134 removed, 0 resized, 0 moved, 809 nets routed again

Sign-off of the ECO top (``signoff run signoff/crx_top_B.toml``) passes the
frozen check, equivalence, DRC, LVS and IR, and fails around the new flops:

::

    fail setup/func/SS: -0.18573 ns (at least 0), pd_threshold[0]$_SDFFE_PP0P_/QN to u_carrier.phase_error[47]$_SDFF_PP0_/D; 184 of 7886 endpoints miss, by 6.47 ns in all
    fail hold/func/FF: -0.068349 ns (at least 0), u_carrier.error_carry[10]$_SDFF_PP0_/QN to pd_threshold[3]$_SDFFE_PP0P_/SI; 12 of 7882 endpoints miss, by 0.4031 ns in all
    fail slew/func/TT: 245.58 ps (at most 60), pd_threshold[5]$_SDFFE_PP0P_/CLK; 46 of 3508 pins over
    SIGNOFF FAIL crx_top_B (not signed off): 27 passed; failed: slack, clocks, electrical, record

The threshold flops are spliced into chains beside the carrier, in the east
strip, but their clock is the register file's gated clock, whose nearest
leaves lie in the north strip. Their clock pins therefore hang on long leaf
wires (245.6 ps of slew), launch late into the phase-error registers and
capture early from their scan neighbours. The ECO stage's own estimate
(+58.5 ps) timed the new nets before they were routed. The flops must sit
on a leaf that reaches them, which the revision's RTL decides: on the
ungated core clock with their enable, they could join a carrier leaf. The
ECO stage must also repair the new nets on routed parasitics.

The top of revision C, streamed from the top of revision B with the lanes
of revision C, fails sign-off on the same items:

::

    SIGNOFF FAIL crx_top_C (not signed off): 26 passed; failed: slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, faults

The ECO netlist maps the whole fan-in cone of every changed endpoint again,
so the phase-error registers' cones and the register read data come back
with 465 new cells where about 100 gates and 6 flops change. The cones must
be cut at the registers' unchanged logic, so that only the masking and the
threshold decode are new. The phase-detector stage keeps +58.5 ps of its
+116.6 ps.

Hand-off
--------

``make handoff REV=A``, ``REV=B`` and ``REV=C`` each wrote the 20 views of
both levels with their manifest. The manifests name the commit with
``+changes``, since the working copy then held uncommitted test cases of
the mutant proofs, which no view depends on. Revisions B and C carry the
failing top of revision B.

Not run in this session
-----------------------

* ``make signoff`` as one command on a clean checkout, and the release.
* The retry of the trim stage after a DRT-1231 stop, which did not occur.
