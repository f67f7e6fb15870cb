027: make signoff from an empty build folder, release bars
==========================================================

The build folder of runs 025 and 026 did not survive to this session, so
the release run started again from nothing: a clone of ddb9034 in a folder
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
and the record check found every figure equal to ``runs/signoff.csv``
(17 of 17 items for each lane, 18 of 18 for ``crx_top``): the lane and the
top rebuilt from nothing give the figures that sign-off recorded, to the
last digit that it prints. Sign-off's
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

Running when this record was written
------------------------------------

The sign-offs of ``crx_top_B`` and ``crx_top_C``, side by side from
07:14 UTC (the sign-off of ``crx_top`` took 56 minutes), and after them
the own checks of revisions B and C. They had not finished when this record
was written, and the session ends before they can; their results are not
claimed here.
