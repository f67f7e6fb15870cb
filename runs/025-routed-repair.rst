025: revision A's top repaired on its own parasitics, flat timing met on every revision
=====================================================================================

Run 024 left revision A's flat timing with hold -8.3 ps at SS on four
``rx_data`` inputs. Flat, the mean clock arrival counts the lanes'
registers, so the inputs' reference register launches 12.5 ps earlier than
the one the top takes alone. Revisions B and C had been repaired for it by
the ECO repair stage, which holds the ``rx_*`` inputs 16 ps earlier in its
own session. Revision A's routed stages also read the SDC ahead of the
parasitics (design review R23).

The repair stage on revision A's top
------------------------------------

The ECO repair stage became ``flow/routed_repair.tcl``, which takes its
database, extraction and output from the stage that runs it. The top runs
it as a new stage, repair, between trim and final; the ECOs run it as
before. Its settings moved to a section of their own (``ROUTED REPAIR``:
``routed_hold_margin_ps`` 5, ``port_hold_ports`` and
``port_hold_extra_ps``, 16 ps on ``rx_*`` at the top, none at the lane).
Nothing before trim ran again. With 8 threads:

::

    repair: routed, worst setup 8.0 ps, worst hold 1.8 ps, 0 slew or load violations
    repair: 193 inputs held 16.0 ps earlier, worst hold -14.2 ps
    [INFO RSZ-0034] Found 11 slew violations.
    [INFO RSZ-0038] Inserted 3 buffers in 11 nets.
    [INFO RSZ-0046] Found 18 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 20 hold buffers.
    repair: 23 cells added, 0 resized, 45 nets routed again

The four worst hold endpoints in that session, before the inputs were held
early, were the inputs that flat timing had found:

::

    u_distribution.input_data[69]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  465.4  467.2    1.8 (MET)
    u_distribution.input_data[122]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  465.3  469.1    3.8 (MET)
    u_distribution.input_data[93]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  470.6  474.6    4.0 (MET)
    u_distribution.input_data[166]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  465.2  469.9    4.8 (MET)

Repair stage 2,414 s (the detailed route of 45 nets works over the whole
die), final 177 s, GDS 15 s. The final stage reports setup +7.9 ps and hold
+9.7 ps with both corners.

Reading order
-------------

The final stage now writes the database, extracts, reads the parasitics and
only then the SDC, so its reports and the written SDC take sign-off's
reference register. The lane's final stage ran again for that change (90 s)
and left ``final.odb`` equal to ``trim.odb`` to the byte; its views, written
again by the unchanged views stage, are equal to the byte to those before.
``scripts/clock_report.tcl`` and ``scripts/eco_room.tcl`` read the
parasitics first as well.

The views stage keeps the SDC first. Written with the parasitics first into
a separate folder, the lane's views differ only in the clock-to-output arcs
of its 188 outputs, later by 9.8 to 12.1 ps at SS, 6.9 to 8.0 ps at TT and
5.3 to 5.9 ps at FF; setup and hold arcs are unchanged. The top reads these
views from its floorplan on, so the change waits for a rebuild of the top.
Flat timing reads no views and meets the lane edges on every revision.

Revision A signed off again
---------------------------

The lane's and the top's databases were written again, so all three lane
configurations and the top were signed off again (the lanes at 4 and 3
jobs, beside the top's repair and the ECOs; the top at 8 jobs):

::

    SIGNOFF PASS crx_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS crx_lane_B: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS crx_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's figures: setup +7.9 ps, hold +9.7 ps (run 024: +8.0 and +4.1 ps),
cell area 5,043.6 um2, DRC last at 2,580 s.

Flat timing of revision A
~~~~~~~~~~~~~~~~~~~~~~~~~

On the netlists and parasitics of the sign-off run above (4 sessions of 2
threads, two at a time, 690 to 830 s each):

::

    flat SS func: setup WNS 7.9 ps, hold WNS 8.8 ps, setup TNS 0.0 ps, hold TNS 0.0 ps, 0 setup and 0 hold violations, met (propagated clocks)
    flat SS shift: setup WNS 4432.5 ps, hold WNS 9.8 ps, setup TNS 0.0 ps, hold TNS 0.0 ps, 0 setup and 0 hold violations, met (propagated clocks)
    flat FF func: setup WNS 188.9 ps, hold WNS 9.1 ps, setup TNS 0.0 ps, hold TNS 0.0 ps, 0 setup and 0 hold violations, met (propagated clocks)
    flat FF shift: setup WNS 5225.0 ps, hold WNS 9.1 ps, setup TNS 0.0 ps, hold TNS 0.0 ps, 0 setup and 0 hold violations, met (propagated clocks)

The worst lane-edge groups at SS in func are the replay outputs
(``rpl_*``, hold +27.7 to +35.5 ps) and the gradient outputs of
``u_lane2`` (hold +52.8 ps); every group of every lane and both loops are
listed in the report.

.. list-table:: Revision A's top, before and after the repair stage
   :header-rows: 1

   * - figure
     - run 024
     - run 025
   * - sign-off setup at SS
     - +8.0 ps
     - +7.9 ps
   * - sign-off hold (worst of SS and FF)
     - +4.1 ps
     - +9.7 ps (FF; +17.5 ps at SS)
   * - flat hold at SS, func and shift
     - -8.3 ps, -8.7 ps
     - +8.8 ps, +9.8 ps
   * - flat hold at FF, func and shift
     - +3.0 ps, +2.8 ps
     - +9.1 ps, +9.1 ps
   * - phase-detector stage at SS (``scripts/eco_room.tcl``)
     - +114.7 ps
     - +114.7 ps

Own checks on the final databases: the floorplan check passes at both
levels (SLVT 3.1% of 39,963 cells at the top), the ECO room check passes at
both levels, the cell counts are 21,712 (lane) and 31,770 (top), and scan
shift passes through all 20 chains (9,382 flops).

ECO 1 on the repaired top
-------------------------

Revision B was made again from the new final top (8 threads):

::

    eco_netlist: proved in round 3, with 11 counterexample patterns
    eco: 85 changed endpoints, worst setup 19.9 ps, worst hold -18.2 ps, 0 slew or load violations
    eco B: 325 cells added, 46 removed, 0 resized, 0 moved, 574 nets routed again
    eco_repair: routed, worst setup -130.1 ps, worst hold 8.4 ps, 2 slew or load violations
    eco_repair: 193 inputs held 16.0 ps earlier, worst hold 6.6 ps
    eco_repair: 4 cells added, 15 resized, 43 nets routed again

ECO stage 2,737 s, repair 2,221 s, final 184 s, GDS 19 s, views 138 s.
Revision A's top now carries the input hold buffers, so the ECO's repair
added none for them (run 024: 12). As in run 024 the routed phase-error
path is the worst before the repair (-130.1 ps), which closed it with 15
threshold-voltage swaps and one size-up. The final stage reports setup
+3.4 ps and hold +8.5 ps.

Counted from sign-off's frozen dumps, without fillers, decaps and taps:
329 cells added, 46 removed, 13 resized and 1 moved (``_30291_`` again),
against 400 added or moved (run 024: 350 added).

ECO 2 was run again on the lane as well, since the ECO stage, the repair
stage and the final stage had changed since its last build:

::

    eco C: 84 cells added, 1 removed, 0 resized, 0 moved, 161 nets routed again
    eco_repair: routed, worst setup 6.9 ps, worst hold 9.4 ps, 0 slew or load violations
    eco_repair: nothing to repair

ECO stage 1,430 s (beside the top's repair stage). The frozen dumps give 84
added, 1 removed, 0 resized and 0 moved.

The top of revision C is the routed top of revision B, streamed with the
lanes of revision C. Its timing views are now written with the lane views
of revision C (``make top-views-C``, from a folder whose
``build/crx_lane`` is the lane of revision C); they differ from revision
B's, whose lane views are revision A's (the lane's Liberty area alone
differs by 7 um2).

Sign-off of revisions B and C
-----------------------------

Both tops side by side (6 jobs each; DRC last):

::

    PASS  frozen       6 of 6 items passed, 221 s
            note: clock_tree: frozen.except allows 6 changes
    PASS  drc          3 of 3 items passed, 3421 s
    SIGNOFF PASS crx_top_B: 31 passed; not applicable: antenna, rebuilt, faults

    SIGNOFF PASS crx_top_C: 30 passed; not applicable: frozen, antenna, rebuilt, faults

    SIGNOFF PASS crx_lane_C: 30 passed; not applicable: antenna, rebuilt, levels, faults

Setup +3.4 ps at SS, hold +17.7 ps at SS and +8.5 ps at FF on both tops.
The phase-detector stage is +4.2 ps at SS on the flow's own extraction
(``u_carrier.phase_error[12]`` from ``sym_data[23]``), since the threshold
mask of ECO 1 sits in it. Own checks on these sign-off runs:

::

    SCAN SHIFT PASS crx_top: 20 chains, 9388 flops        (revision B, and again with the lanes of C)
    flat SS func: setup WNS 3.4 ps, hold WNS 9.1 ps, ... met (propagated clocks)      (B)
    flat SS shift: setup WNS 4429.6 ps, hold WNS 8.9 ps, ... met (propagated clocks)  (B)
    flat FF func: setup WNS 189.4 ps, hold WNS 8.5 ps, ... met (propagated clocks)    (B)
    flat FF shift: setup WNS 5222.8 ps, hold WNS 8.5 ps, ... met (propagated clocks)  (B)
    flat SS func: setup WNS 3.4 ps, hold WNS 10.2 ps, ... met (propagated clocks)     (C)
    flat SS shift: setup WNS 4430.7 ps, hold WNS 10.2 ps, ... met (propagated clocks) (C)
    flat FF func: setup WNS 189.3 ps, hold WNS 8.5 ps, ... met (propagated clocks)    (C)
    flat FF shift: setup WNS 5223.8 ps, hold WNS 8.5 ps, ... met (propagated clocks)  (C)

``flat_timing`` left ``signoff/pending``, which is now empty. The slack
figures of the three tops in ``signoff.csv`` were renewed by
``signoff run ... --only slack --record``; the other figures lie within 2%
of run 024's, which the record check of each full run above confirmed. The
pictures of the final tops of revisions A and B and of the lane of revision
C were drawn again (``pictures/crx_top_final.png``,
``pictures/crx_top_B_final.png``, ``pictures/crx_lane_C_final.png``; ECO
cells in red).

``make handoff REV=A``, ``REV=B`` and ``REV=C`` wrote their 20 files each,
with manifests naming commit 0cfe4bf; revision C's top views come from
``build/rev/C/crx_top``. CI passed on a clean clone of 0cfe4bf in 1,263 s.

The lane from a clean checkout
------------------------------

``make signoff`` was started on a clean clone of 25d7236 with an empty build
folder, beside a CI run at first. The lane reached its GDS and views in
3,696 s; the run was stopped with the session in the top's early stages, so the
command did not finish. Stage wall times from the stage runner:

.. list-table::
   :header-rows: 1

   * - stage
     - s
   * - synth
     - 49
   * - floorplan
     - 22
   * - pdn
     - 44
   * - global_place
     - 203
   * - place
     - 79
   * - cts
     - 195
   * - global_route
     - 387
   * - route
     - 1,325
   * - trim
     - 1,162
   * - final
     - 99
   * - views
     - 121
   * - gds
     - 11

Every checkpoint but one equals, to the byte, the one in the build folder
that runs 018 to 025 left and that sign-off judged: the netlists, the
placed, routed, trimmed and final databases, the abstract, the three
timing views and the written SDC. ``global_route.odb`` differs in its bytes
while the routed database that follows it does not, and the SPEF differs
only in its date line.

Not run, and open
-----------------

* ``make signoff`` as one command on a clean checkout, to the end. Every
  stage and check above ran from the build folder of runs 022 to 024,
  stage by stage; the clean run reached the lane's GDS and views only.
* The views stage, trim and the clock wire stage still read the SDC first
  (see above).
* The mutant proofs, the four-state run and the reset path check were not
  run again here: the RTL did not change. CI runs the last two.
