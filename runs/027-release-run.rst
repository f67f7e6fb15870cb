027: make signoff from an empty build folder, release bars
==========================================================

The build folder of runs 025 and 026 was found empty, so the release run
started again from nothing: a clone of ddb9034 in a folder
of its own, with an empty ``build/``, and one command,

::

    make signoff SIGNOFF_ARGS=--release

started at 00:16 UTC. The stage runner found no checkpoint, so every stage
of every level ran. The machine has 15 cores and 47 GB; the flow stages run
on 8 threads, the sign-offs with ``-j 8`` under ``nice``.

Revision A's lane
-----------------

Stage wall times, from ``build/crx_lane/reports/stage_times.tsv`` (ECO 2
and the lane sign-offs had not yet started; the lane ran alone):

.. list-table::
   :header-rows: 1

   * - stage
     - s
   * - synth
     - 60
   * - floorplan
     - 28
   * - pdn
     - 52
   * - global_place
     - 166
   * - place
     - 91
   * - cts
     - 232
   * - global_route
     - 506
   * - route
     - 1,671
   * - trim
     - 1,235
   * - final
     - 88
   * - views
     - 59
   * - gds
     - 7

4,195 s in all (3,696 s in run 025).

ECO 2 (revision C's lane)
-------------------------

Beside the top's flow, under ``nice``: synth 54 s, eco 1,583 s, eco_repair
69 s, final 85 s, gds 6 s, views 67 s; 1,864 s in all (2,481 s in
run 026).

Revision A's top
----------------

Stage wall times on 8 threads, from ``build/crx_top/reports/stage_times.tsv``,
with ECO 2 and up to one sign-off beside it under ``nice``:

.. list-table::
   :header-rows: 1

   * - stage
     - s
     - run 026
   * - synth
     - 56
     - 59
   * - floorplan
     - 27
     - 20
   * - pdn
     - 86
     - 86
   * - global_place
     - 318
     - 349
   * - place
     - 94
     - 62
   * - cts
     - 500
     - 474
   * - global_route
     - 1,739
     - 1,702
   * - route
     - 3,623
     - 3,256
   * - wires
     - 2,397
     - 2,371
   * - trim
     - 2,743
     - 2,444
   * - repair
     - 2,469
     - 1,973
   * - final
     - 197
     - 144
   * - gds
     - 24
     - 13
   * - views
     - 141
     - 86

14,414 s in all (13,040 s in run 026), from 01:26 to 05:26 UTC. The top's
flow ran beside ECO 2 and the three lane sign-offs until 02:11, and alone
from then on. The final stage reports the figures of runs 025 and 026:

::

    worst slack max 7.9
    worst slack min 9.7

The clock tree stage's ``optimize_mirroring`` flipped 15,956 cells this
time, as in run 025 (15,954 in run 026):

::

    [INFO DPL-0020] Mirrored 15956 instances

The repair stage printed the lines of run 025:

::

    repair: routed, worst setup 8.0 ps, worst hold 1.8 ps, 0 slew or load violations
    repair: 193 inputs held 16.0 ps earlier, worst hold -14.2 ps
    repair: 23 cells added, 0 resized, 45 nets routed again

Sign-off with the release bars
------------------------------

Each configuration ran ``signoff run --release`` in the order that the
recipe gives:

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - checks
     - setup ns
     - hold ns
     - power mW
     - wall s
   * - ``crx_lane``
     - SIGNOFF PASS
     - 29
     - 0.010153
     - 0.010005
     - 28.959
     - 717
   * - ``crx_lane_B``
     - SIGNOFF PASS
     - 29
     - 0.010153
     - 0.010005
     - 28.959
     - 761
   * - ``crx_lane_C``
     - SIGNOFF PASS
     - 30
     - 0.006943
     - 0.009421
     - 29.019
     - 831
   * - ``crx_top``
     - SIGNOFF PASS
     - 30
     - 0.007903
     - 0.009671
     - 155.52
     - 3,365

The seconds are the elapsed time of the report's last check. The sign-off
of ``crx_top`` ran from 05:26 to 06:22 UTC beside ECO 1, after the lanes'
sign-offs as the recipe orders it; its levels check found the lane's GDS
judged by the lane's own run, and its drc check took 3,365 s of the 56
minutes.

The lock check compared the locked limits (2 of 2 items for ``crx_lane``),
and the record check passed against ``runs/signoff.csv`` (17 of 17 items
for each lane, 18 of 18 for ``crx_top``). The lanes' figures equal the
record to the six digits that it keeps. The top's slack figures equal it,
but three of its figures differ a little, within the record check's
tolerance, because the record of these three was last written in run 023,
before the repair stage of run 025 added its cells (run 025 renewed only
the slacks):

.. list-table::
   :header-rows: 1

   * - ``crx_top`` figure
     - record
     - run 027
   * - ``cell_area_um2``
     - 5,041.88
     - 5,043.56
   * - ``wire_length_um``
     - 367,443
     - 367,524
   * - ``power_mw``
     - 155.508
     - 155.520

Sign-off's
frozen check on revision C's lane counted the ECO's changes as in run 025:

::

    cells_added 84, cells_removed 1, cells_resized 0, cells_moved 0, nets_rerouted 229

Own checks of revision A
------------------------

After the two sign-offs, beside ECO 1 (``make own-checks``, from the
command's log):

::

    check_floorplan crx_lane: 0 failed
    check_floorplan crx_top: 0 failed
    eco_room crx_lane: every endpoint has at least 100.0 ps at SS
    eco_room crx_top: every endpoint has at least 100.0 ps at SS
    level         cells    logic   flops  estimate  ceiling
    crx_lane      21712    20456    1472     25000    75000
    crx_top       31770    30373    3502     30900    42000
    count_cells: 0 failed
    SCAN SHIFT PASS crx_top: 20 chains, 9382 flops

The floorplan checks include SLVT at 6.3% of the lane's cells and 3.1% of
the top's, the outline at 1.60:1 and channels of 5.18 um. The mutant proofs
ended ``PASS: filter_valid_reset, tap_arm_gate, regs_refused_start,
gradient_valid_high, lane_request_reset``, and their self-test found the
four planted differences different at the ports. The clock
report of the final top gives register leaves from 417.7 to 505.5 ps at SS
(spread 87.8 ps) and from 269.2 to 339.2 ps at FF (70.0 ps). Flat timing
across the levels at SS (each session 21 minutes, beside the two tops'
sign-offs):

::

    flat SS func: setup WNS 7.9 ps, hold WNS 8.8 ps, setup TNS 0.0 ps, hold TNS 0.0 ps, 0 setup and 0 hold violations, met (propagated clocks)
    flat SS shift: setup WNS 4432.5 ps, hold WNS 9.8 ps, setup TNS 0.0 ps, hold TNS 0.0 ps, 0 setup and 0 hold violations, met (propagated clocks)

Flat timing at FF, the four-state run and the reset path check were still
running when this record was written.

ECO 1 (revision B's top) and revision C's top
---------------------------------------------

ECO 1 ran from 05:27 UTC beside the sign-off of ``crx_top`` and the own
checks of revision A. Its ECO stage gave the counts of run 025, and its
repair stage routed 43 nets again, as in run 025:

::

    eco B: 325 cells added, 46 removed, 0 resized, 0 moved, 574 nets routed again
    eco_repair: routed, worst setup -130.1 ps, worst hold 8.4 ps, 2 slew or load violations
    eco_repair: 193 inputs held 16.0 ps earlier, worst hold 6.6 ps
    eco_repair: 4 cells added, 15 resized, 43 nets routed again
    worst slack max 3.4
    worst slack min 8.5

The last two lines are the final stage's, the figures of run 025 (setup
+3.4 ps, hold +8.5 ps). Stage wall times: synth 66 s, eco 3,046 s,
eco_repair 2,799 s, final 232 s, gds 23 s, views 115 s (6,281 s in all).
Revision C's top (the routed top of B streamed with the lanes of C, and its
views written with their views) took gds 21 s and views 135 s, and was done
at 07:13 UTC.

Second sitting
--------------

The command was stopped at about 08:05 UTC, after 7.8 hours, with the
sign-offs of ``crx_top_B`` and ``crx_top_C`` on their DRC check, flat
timing at FF in the functional mode still running, and the four-state run,
the reset path check and the own checks of revisions B and C not started.
The build folder was kept, and
at 08:34 UTC the same command was started again in the same checkout:

::

    make signoff SIGNOFF_ARGS=--release

Every stage of every level, both ECOs and revision C's top printed
``inputs unchanged`` (52 stages) and did not run, since the stages compare
the content of their inputs. The sign-off targets have no checkpoint, so
all six sign-offs and every own check ran again from the start:

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - checks
     - setup ns
     - hold ns
     - power mW
     - longest check s
     - done, UTC
   * - ``crx_lane``
     - SIGNOFF PASS
     - 29
     - 0.010153
     - 0.010005
     - 28.959
     - 721
     - 08:46
   * - ``crx_lane_B``
     - SIGNOFF PASS
     - 29
     - 0.010153
     - 0.010005
     - 28.959
     - 715
     - 08:58
   * - ``crx_lane_C``
     - SIGNOFF PASS
     - 30
     - 0.006943
     - 0.009421
     - 29.019
     - 716
     - 09:10
   * - ``crx_top``
     - SIGNOFF PASS
     - 30
     - 0.007903
     - 0.009671
     - 155.52
     - 2,102
     - 09:46
   * - ``crx_top_B``
     - SIGNOFF PASS
     - 31
     - 0.003373
     - 0.008508
     - 155.71
     - 2,320
     - 10:24
   * - ``crx_top_C``
     - SIGNOFF PASS
     - 30
     - 0.003373
     - 0.008508
     - 155.91
     - 2,287
     - 10:24

The four configurations that had passed in the first sitting gave the same
figures again. ``crx_top_B`` and ``crx_top_C`` ran side by side with the
own checks of revision A, and DRC was the longest check of each. Every
report carries the release bars, and the record check passed in each (17
or 18 items), with the same small differences in the tops' area, wire
length and power as above (``crx_top_B`` 5,078.94 um2 against 5,078.84,
373,849 um against 373,850, 155.707 mW against 155.702).

Sign-off's frozen check on revision B's top, against the routed top of A:

::

    cells_added 329, cells_removed 46, cells_resized 13, cells_moved 1, nets_rerouted 781
    clock_tree: frozen.except allows 6 changes

The frozen check of ``crx_top_C`` does not apply (revision C's top is the
routed top of B, and its configuration freezes nothing), and that of
``crx_lane_C`` counted 84 added, 1 removed, 0 resized, 0 moved and 229
nets rerouted, as in the first sitting. The static IR drop is 0.86% on
VDD and 0.91% on VSS at the top of revision A, against the top's 2.0%
share, and 0.52% and 0.42% in the lane, against 1.0%.

Own checks of revision A, second sitting
----------------------------------------

From 09:46 UTC, beside the sign-offs of the tops of B and C, ``make
own-checks`` printed the lines of the first sitting again:

::

    check_floorplan crx_lane: 0 failed
    check_floorplan crx_top: 0 failed
    eco_room crx_lane: every endpoint has at least 100.0 ps at SS
    eco_room crx_top: every endpoint has at least 100.0 ps at SS
    PASS: filter_valid_reset, tap_arm_gate, regs_refused_start, gradient_valid_high, lane_request_reset
    PASS: tap_write_enable, regs_refused_always, gradient_usable_high, lane0_request_reset
    count_cells: 0 failed
    SCAN SHIFT PASS crx_lane: 4 chains, 1472 flops
    SCAN SHIFT PASS crx_top: 20 chains, 9382 flops
    flat SS func: setup WNS 7.9 ps, hold WNS 8.8 ps, setup TNS 0.0 ps, hold TNS 0.0 ps, 0 setup and 0 hold violations, met (propagated clocks)
    flat SS shift: setup WNS 4432.5 ps, hold WNS 9.8 ps, setup TNS 0.0 ps, hold TNS 0.0 ps, 0 setup and 0 hold violations, met (propagated clocks)
    flat FF func: setup WNS 188.9 ps, hold WNS 9.1 ps, setup TNS 0.0 ps, hold TNS 0.0 ps, 0 setup and 0 hold violations, met (propagated clocks)
    flat FF shift: setup WNS 5225.0 ps, hold WNS 9.1 ps, setup TNS 0.0 ps, hold TNS 0.0 ps, 0 setup and 0 hold violations, met (propagated clocks)
    FOURSTATE PASS
    reset path: PASS

The second ``PASS`` line is the mutant proofs' self-test, which plants four
differences and finds each of them. The top's chains hold 1,132, 1,132,
1,132 and 98 flops, and each lane's four chains 368. The clock report gives
the top's register leaves from 417.7 to 505.5 ps at SS (spread 87.8 ps) and
from 269.2 to 339.2 ps at FF (70.0 ps), as in the first sitting. Each flat
session took about 14 minutes.

Own checks of revisions B and C
-------------------------------

After the six sign-offs and revision A's own checks, ``make
own-checks-revs`` ran scan shift and flat timing on the netlists and
parasitics that sign-off wrote for each revision. Revision C's top is the
top of B, with the lanes of C.

::

    SCAN SHIFT PASS crx_lane: 4 chains, 1472 flops        (B, and again for C)
    SCAN SHIFT PASS crx_top: 20 chains, 9388 flops        (B, and again for C)

ECO 1's six flops went into chain 18 at five places, which shift 1,138
flops against 1,132 in revision A. Flat timing, SS and FF in both modes:

.. list-table::
   :header-rows: 1

   * - revision
     - session
     - setup WNS ps
     - hold WNS ps
     - violations
   * - B
     - SS func
     - 3.4
     - 9.1
     - 0
   * - B
     - SS shift
     - 4,429.6
     - 8.9
     - 0
   * - B
     - FF func
     - 189.4
     - 8.5
     - 0
   * - B
     - FF shift
     - 5,222.8
     - 8.5
     - 0
   * - C
     - SS func
     - 3.4
     - 10.2
     - 0
   * - C
     - SS shift
     - 4,430.7
     - 10.2
     - 0
   * - C
     - FF func
     - 189.3
     - 8.5
     - 0
   * - C
     - FF shift
     - 5,223.8
     - 8.5
     - 0

Every session ended with status 0 and reported ``met (propagated
clocks)``. The sessions of C took about 10 minutes each, those of B about
13.

Hand-off
--------

``make handoff REV=A``, ``REV=B`` and ``REV=C`` ran in the same checkout at
10:35 UTC, after the six sign-offs. Each wrote 20 files and a manifest,
with the commit ddb9034. The GDS of each level and revision has the sha256
that sign-off's report lists for the GDS it judged, and the committed SDC
of each mode the one that it lists for the constraints. The GDS lines of
the three manifests, with the checksum cut to 16 digits:

::

    A crx_lane/final.gds f9cebe313cc01b46 build/crx_lane         ddb9034
    A crx_top/final.gds  0a08aa935998fc9a build/crx_top          ddb9034
    B crx_lane/final.gds f9cebe313cc01b46 build/crx_lane         ddb9034
    B crx_top/final.gds  928ad9fc621fc554 build/rev/B/crx_top    ddb9034
    C crx_lane/final.gds ef46a0014489d14b build/rev/C/crx_lane   ddb9034
    C crx_top/final.gds  bb45d3ae26888c2b build/rev/C/crx_top    ddb9034

Wall time
---------

The command's last line, and the line that it added to
``build/signoff/wall_time.tsv``:

::

    make signoff: status 0 in 12746 s
    make signoff	12746	0	ddb9034	2026-12-26T12:07:01Z

The second sitting took 12,746 s, from 08:34 to 12:07 UTC. The first had
run from 00:16 UTC until the command was stopped at about 08:05, after
7.8 hours, and left no line in that file. On this machine the
whole command, run to the end in one sitting, would take near nine hours.
The first sitting reached the sign-offs of revision B's and C's tops after
7.0 hours. In the second sitting those two sign-offs took 38 minutes, and
the own checks of B and C, which wait for those of A (93 minutes here,
beside the sign-offs), took 48 minutes more. That is longer than a session
here, so a release run needs two sittings until the top's route stages
get faster.

What was not run
----------------

* The GDS pictures in ``runs/pictures/`` are those of run 025; none was
  drawn from run 027's databases.
* The databases of run 027 were not compared byte for byte with those of
  runs 025 and 026. The tops' slack figures equal the record, and their
  area, wire length and power differ slightly from it, as listed above.
