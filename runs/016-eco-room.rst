016: room for the two ECOs on the routed databases
==================================================

The plan keeps 100 ps of setup slack at SS on the two stages that the ECOs
touch. These are cycle 3 of the carrier loop at the top (ECO 1) and the error
to gradient stage of the lane, from the CMA error register at cycle 4 into
the gradient product registers at cycle 5 (ECO 2). ``scripts/eco_room.tcl``
measures both on a routed database with its extracted SPEF. It loads the SS
Liberty, the level's functional SDC with its derates and propagated clocks,
and at the top the lane's SS view. It reports the worst slack of the stage
and the free row area near the stage's cells. We ran it on the routed lane of
run 010 and the routed top of run 013, whose lane view was read by explicit
path::

    LEVEL=crx_lane DB=build/lane_run010/final.odb SPEF=build/lane_run010/final.spef \
      openroad -exit scripts/eco_room.tcl
    LEVEL=crx_top DB=build/top_run013/final.odb SPEF=build/top_run013/final.spef \
      BLOCK_LIBS=build/lane_run010/crx_lane_ss.lib openroad -exit scripts/eco_room.tcl

Register names follow the wires that they drive after flattening. The
lane's error register is ``error[*]``, and two bits of the carrier's
``total_sum`` and ``total_carry`` are named ``step_sum`` and ``step_carry``.
The script therefore takes its endpoints from the fanout of one anchor
register: the use enable ``u_carrier.use_flag2`` at the top, which feeds
every cycle 3 register, and the error register in the lane. At the top every
path into those 51 registers counts. In the lane only the paths from the error
register into its 186 endpoints count, which are the carry-save
``sum_row`` and ``carry_row`` registers of the gradient. Free area is the row
area within 20 um of a box, less the cells and taps placed there. Fillers and
decaps count as free.

Results
-------

::

    eco_room crx_top: carrier phase detector, cycle 3, anchor u_carrier.use_flag2$*
    endpoints: 51, timed paths: 51, under 100.0 ps: 43
    worst slack SS: -57.6 ps at u_carrier.total_carry[2]$_SDFF_PP0_/D from sym_data[6]$_SDFF_PP1_/QN
    stage cells: 1348 cells, box 83.54 4.86 324.70 192.24 um, rows 15283.0 um2, free 10428.5 um2 (68.2%) within 20 um
    endpoint registers: 51 cells, box 289.17 56.70 304.94 90.45 um, rows 2409.4 um2, free 1552.9 um2 (64.5%) within 20 um

    eco_room crx_lane: error to gradient, cycles 4 to 5, anchor error[*]$*
    endpoints: 186, timed paths: 186, under 100.0 ps: 2
    worst slack SS: 77.9 ps at u_gradient.tap_gradient[2].gradient_part[1].sum_row[6]$_DFF_P_/D from error[18]$_DFF_P_/QN
    stage cells: 3182 cells, box 30.29 107.46 64.04 149.04 um, rows 3483.0 um2, free 1962.9 um2 (56.4%) within 20 um
    endpoint registers: 186 cells, box 30.94 107.73 64.04 149.04 um, rows 3427.6 um2, free 1932.0 um2 (56.4%) within 20 um

.. list-table::
   :header-rows: 1

   * - stage
     - worst slack at SS (ps)
     - endpoints under 100 ps
     - free area, stage box + 20 um (um2)
     - free area, endpoint box + 20 um (um2)
   * - carrier cycle 3 (top)
     - -57.6
     - 43 of 51
     - 10,428 of 15,283
     - 1,553 of 2,409
   * - error to gradient (lane)
     - +77.9
     - 2 of 186
     - 1,963 of 3,483
     - 1,932 of 3,428

Neither stage keeps the planned 100 ps. The top misses it by 157.6 ps and
the lane by 22.1 ps. Room is not the limit. Each ECO adds about 100 to 120
gates and a few flops, a few tens of um2, against more than 1,500 um2 free
around the endpoint registers of either stage.

The carrier stage
-----------------

The worst path is the setup miss that the sign-off of run 013 reported,
with the same slack. Two things make it. The launch clock arrives at 699.9 ps
and the capture clock at 549.9 ps, so 150 ps of the routed clock spread of
run 013 works against the path. The launching soft-symbol register also lies
in the N strip at (112.1, 173.6) um, about 180 um west of the cycle 3
registers. The step from its last buffer through the first XOR takes 160 ps::

     2   43.4   67.1   72.6  872.7 v place6021/Y (BUFx6f_ASAP7_75t_L)
     2    2.2   29.2  160.1 1032.9 v _44310_/Y (XOR2x2_ASAP7_75t_SL)

21 of the 88 soft-symbol registers lie in the N strip, between x = 84 and
275 um, while the detector's logic and registers sit in the E strip. This is
why the stage box spans almost the whole die, and the endpoint box is the one
that tells where the ECO 1 gates can go. ECO 1 puts its threshold compare on
exactly these paths, between the soft-symbol register and the gated phase
error. Before it is applied, the stage needs its soft-symbol registers placed
next to the detector and the clock spread of run 013 closed. We did not find
out why the placer put them so far away.

The lane stage
--------------

The worst path runs from ``error[18]`` through one BUFx6f that drives 36
Booth selectors (35 fF), then a selector (AO22, AO221) and nine XOR levels of
the counter tree. The capture clock is 39 ps earlier than the launch clock.
The step from the buffer through the first selector gate takes 129 ps, so
splitting that fanout is the likely place to win the missing 22 ps.

Revision C in the specification carries the full-scale flag with the
window's usable flag into the stage 4 Booth selects, so ECO 2 adds no logic
to this stage. The window stage where the flag is formed
(``ANCHOR='u_gradient.window_1[*]$*'``) has +588.1 ps from ``window_1`` and
+440.1 ps into the same endpoints from any startpoint.

Checks
------

An anchor that matches nothing ends the run with exit status 1. We ran this
with the RTL name of the error register, which flattening removes::

    ECO ROOM ERROR: anchor u_cma.error[*]$* matches no cell

An anchor whose fanout holds no register data pin also fails
(``grad_data[*]$*``, which only drives ports and scan inputs), and so does an
empty path search. To check the area sums, we widened the window over the
whole lane. There are 7,984.0 um2 of rows, 3,325.5 um2 of cells (the
sign-off cell area) and 46.0 um2 of taps, which leaves 4,612.6 um2 free.
That is exactly the fillers' and decaps' area.

Not checked: hold at FF on these stages, and the stages as they stand after
either ECO.
