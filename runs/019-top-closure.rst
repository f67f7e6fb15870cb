019: top rebuilt on the resized lane, with the grid halo, the phase-error register and a routed repair stage
==========================================================================================================

The top was rebuilt from synthesis on the lane of run 018 with the fixes of
the run 013 findings: the lanes' grid halo inside the row halo (IR), one
spare carrier-loop cycle for the phase-detector stage, port buffering every
160 um with a slew margin, a 100 ps margin into the phase-error registers, and
the trim stage on the routed database. Two ideas were tried and dropped on
the way, each on its measured result.

Unit fences
-----------

Every top unit was first fenced for global placement: the carrier and the
capture in the east strip beside the soft-symbol pins, the tap update over the
middle lanes, the distribution in the south strip and the registers at the
north-east end (``flow/regions.tcl`` gives each gate the unit of the first
register it drives). The fences held, but the east strip is 38 um wide and
200 um tall, so the carrier loop stretched over its length. With ideal clocks
after placement:

.. list-table::
   :header-rows: 1

   * - stage at SS after placement (ps)
     - run 013, no fences
     - all units fenced
     - distribution fenced only (this run)
   * - worst setup slack
     - -30.3
     - -130.6
     - +9.4
   * - phase detector (into ``phase_error``)
     - (merged with the sum)
     - +75.4
     - +114.4
   * - four-symbol sum
     - +8.1 (with the detector)
     - -36.6
     - +306.7
   * - frequency integrator
     - +51.9
     - -87.3
     - +52.7
   * - rotator products
     -
     - -62.8
     - +11.9

The worst fenced path ran from ``integral_gain``, held in the north-east
fence, through a fanout of 41 into the integrator at the other end of the east
strip. The tree stage then balanced 400 leaves from a spread of 290 ps and
left -360.8 ps before repair, and the run was stopped. Only the distribution
stays fenced, in the south strip under the lanes' window pins.

Trim on the routed top of run 013
---------------------------------

The trim stage was tried three times on the routed database of run 013
(sign-off there: setup -57.6 ps at SS, hold -39.7 ps at FF). Each trial
extracts, measures every clock leaf at SS and FF in sessions of their own,
then repairs and routes the changed nets again (about 40 minutes, most of it
in detailed routing). Figures are the flow's own report after extraction;
the third was also timed by sign-off, which gave the same setup and hold.

.. list-table::
   :header-rows: 1

   * - trial
     - cells added
     - nets routed again
     - setup SS (ps)
     - hold (ps)
   * - delay buffers for SS and FF together, wire buffering every 120 um
     - 1,405
     - 2,839
     - -107.3
     - -1.8
   * - the same without wire buffering
     - 1,115
     - 2,380
     - -93.9
     - +1.1
   * - delay buffers for SS alone (sign-off: 32 setup and 1 hold endpoints)
     - 1,000
     - 2,132
     - -113.3
     - -1.1

A branch of wire and a branch of buffers cannot meet at both corners, so
trimming for both left leaves 90 ps early at SS. Trimming for SS alone
brought the register spread from 151 to 79 ps at SS, and the hold repair on
the routed parasitics brought hold from 289 failing endpoints to one, but
setup fell by 56 ps:

::

      700.2  700.2   clock network delay (propagated)
       ^ sym_data[6]$_SDFF_PP1_/CLK (SDFHx1_ASAP7_75t_L)
      609.0 1518.0   clock network delay (propagated)
       ^ u_carrier.total_carry[4]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
     -113.3   slack (VIOLATED)

Without the derate the two clocks are 26 ps apart. The late derate on the
launch and the early one on the capture add 65 ps, and only the common part
of the two branches is given back, which the delay buffers below it
lengthen. The trim stage therefore measures and reports the
leaves but adds no delay buffers, and repairs slew, setup and hold on the
routed parasitics. Nets that it splits are timed without wires until they are
routed (``EST-0027``), so wire buffering stays with the placed stages.

This run
--------

With the distribution alone fenced, placement met timing with ideal clocks
and the phase-detector stage kept 114.4 ps. The tree stage's leaf balancing
needed all 8 rounds from a spread of 246 ps, and left 153 ps on its SS
estimate, since the late leaves cannot be helped by delay buffers.

::

    clock balance clk round 1: target 714.9 ps, 337 of 428 leaves early, spread 246.0 ps
    clock balance clk round 8: target 714.9 ps, 0 of 428 leaves early, spread 153.0 ps
    clock balance clk: 1441 buffers

Routed and extracted, before the trim stage's repairs:

::

    worst slack max -81.1
    worst slack min -84.5
    clock leaves clk at ss: 428, 571.4 to 831.1 ps, spread 259.7 ps
    clock leaves clk at ff: 428, 363.5 to 525.4 ps, spread 161.8 ps

The trim stage repaired setup to its margin and hold to -13.9 ps on one
endpoint (3,786 cells added, 8,064 nets to route again), but its detailed
route stopped after 34 minutes, at the third iteration with 2,081 violations
left:

::

    [ERROR DRT-1231] Pin u_carrier.g_product\[3\].u_rotator.g_product\[1\].digits\[7\]$_DFF_P_/SE does not have access point

That flop was not touched by the repair. The trim stage now destroys the
wires of every net on the cell that the router names and routes again, up to
four times. This is not yet run, so the top of this run has no final
database, GDS or sign-off, and ECO 1 was not applied to it.

.. list-table::
   :header-rows: 1

   * - top, SS
     - run 013
     - run 019
   * - setup after placement, ideal clocks (ps)
     - -30.3
     - +9.4
   * - setup / hold after the tree stage (ps)
     - -10.9 / -
     - -14.6 / +7.9
   * - setup / hold after global-route repair (ps)
     - -33.6 / +8.7
     - -52.2 / -14.9
   * - setup / hold routed and extracted, before repair (ps)
     - -57.6 / -39.7
     - -81.1 / -84.5
   * - routed register spread SS / FF (ps)
     - 151 / 114
     - 260 / 162
   * - die (um)
     - 326.16 x 199.80
     - 326.16 x 203.58 (66,400 um2)

Stage times on 8 threads with other runs beside it: floorplan 20 s, grid
60 s, global placement 255 s, placement 56 s, clock tree 795 s, global route
1,454 s, detailed route 2,195 s, trim (stopped) about 34 minutes.

Sign-off's grid, ir, clocks and slack checks were run on the routed
database before the trim stage (written by ``flow/final.tcl`` in a scratch
folder). The static drop now passes, with the worst points in the north strip
beside the lanes (``runs/pictures/crx_top_ir_vdd.png``):

::

    PASS  ir           2 of 2 items passed, 208 s
    fail port_skew/func/SS/clk: 0.13789 ns (at most 0.04545), sym_data[26]$_SDFF_PP1_/CLK at 0.7675, mean 0.6296; 52 of 308 port registers over
    fail slew/func/TT: 168.83 ps (at most 60), step_size[0]$_SDFFE_PP0P_/CLK; 42 of 3502 pins over
    fail setup/func/SS: -0.081099 ns (at least 0), u_tap_update.arm_select[3]$_SDFF_PN0_/QN to u_tap_update.bank[404]$_DFF_P_/D; 426 of 7874 endpoints miss, by 20.17 ns in all
    fail hold/func/FF: -0.084483 ns (at least 0), u_lane1/rpl_data[28] to u_distribution.return_data[76]$_DFF_P_/D; 843 of 7870 endpoints miss, by 20.86 ns in all

.. list-table::
   :header-rows: 1

   * - static drop at the top
     - run 013
     - run 019
   * - VDD
     - 83.0%
     - 1.40% (9.8 mV)
   * - VSS
     - 67.5%
     - 1.22%

The worst setup paths after global routing run from ``proportional_gain`` and
``integral_gain``, configuration registers with a fanout of 41, into the
carrier's loop filter. The clock tree is the open item: its branches to the
north and east strips are long, the leaf balancing cannot shorten the late
ones, and every balancing buffer takes the derate. The next pass builds the
register tree from a trunk along the strips, so that the leaves start equal,
rather than balancing them afterwards.
