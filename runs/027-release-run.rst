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

Running when this record was written
------------------------------------

ECO 1 (revision B's top, from 05:27 UTC; its ECO stage printed run 025's
line, ``eco B: 325 cells added, 46 removed, 0 resized, 0 moved, 574 nets
routed again``, at 06:27), and after it the top of revision C, the sign-offs of ``crx_top_B`` and
``crx_top_C`` and the own checks.
