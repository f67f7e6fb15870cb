026: make signoff on a clean checkout, revision A rebuilt to the byte
====================================================================

Run 025 started ``make signoff`` on a clean clone with an empty build
folder. The lane reached GDS and views, and the top had finished its clock
tree stage when the session ended. This run took the same folder up again
with ``SIGNOFF_ARGS=--release``. The stage runner hashes the content of each
stage's inputs, and between 25d7236 and the commits used here only the
Makefile's sign-off recipe, the README and the run records changed, so every
stage that had finished was kept and the top went on from global route.

The recipe now runs what needs no other part's result side by side (ECO 2
and the lane's sign-offs beside the top's flow, the top's sign-off and own
checks beside ECO 1), with the rest under ``nice`` so that the top's flow
keeps its cores.

Sittings
--------

.. list-table::
   :header-rows: 1

   * - sitting
     - commit
     - what ran
     - how it ended
   * - 1 (run 025)
     - 25d7236
     - lane to GDS and views, top from synthesis to clock tree
     - stopped with the session
   * - 2
     - 87ed4f1
     - nothing new
     - stopped after a minute: the sign-off of ``crx_lane_B`` reads
       revision B's sources, which the recipe had not yet made (fixed in
       efa8210)
   * - 3
     - efa8210
     - top from global route to views; ECO 2 to views; sign-off of
       ``crx_lane``, ``crx_lane_B``, ``crx_lane_C``
     - the sign-off of ``crx_top`` was refused, since it was asked to write
       the record (``SIGNOFF ERROR: CI and releases compare figures with
       the record; write it in a run of your own``); stopped
   * - 4
     - efa8210
     - the sign-offs of ``crx_lane``, ``crx_lane_B``, ``crx_lane_C`` and
       ``crx_top`` side by side, ECO 1
     - ECO 1's stage killed for memory; the three lanes passed and
       ``crx_top`` failed, since it ran beside the lane's sign-off (see
       below); the command ended with status 2 after 3,082 s

Revision A's top
----------------

Stage wall times on 8 threads, from ``build/crx_top/reports/stage_times.tsv``
(synthesis to clock tree in sitting 1, the rest in sitting 3, with ECO 2
and up to two sign-offs beside it under ``nice``):

.. list-table::
   :header-rows: 1

   * - stage
     - s
   * - synth
     - 59
   * - floorplan
     - 20
   * - pdn
     - 86
   * - global_place
     - 349
   * - place
     - 62
   * - cts
     - 474
   * - global_route
     - 1,702
   * - route
     - 3,256
   * - wires
     - 2,371
   * - trim
     - 2,444
   * - repair
     - 1,973
   * - final
     - 144
   * - gds
     - 13
   * - views
     - 86

The top's stages add up to 13,040 s and the lane's (run 025) to 3,696 s.

The final top equals the one that sign-off passed in run 025: the DEF
written from both final databases is the same to the byte, as are the
netlist, the written SDC, the abstract and the three timing views. The
SPEF differs only in its date line. The final stage reports the same
figures:

::

    worst slack max 7.9
    worst slack min 9.7

The databases from the clock tree on are not equal to the byte. The clock
tree stage's ``optimize_mirroring`` flipped a different number of cells on
the same input:

::

    run 025:  [INFO DPL-0020] Mirrored 15956 instances
    this run: [INFO DPL-0020] Mirrored 15954 instances

Seven clock balance buffers came out in the other orientation, and every
other line of the two logs is the same. Run three times on one thread from
the clock tree stage's database, the command repeated itself exactly, so
the difference comes from the multi-threaded session before it. The
placement steps of the later stages put the seven buffers back in the
orientation of run 025, and global route, detailed route, the clock wire
stage, trim and repair printed the same figures as in run 025.

ECO 2 came out equal to run 025's lane of revision C to the byte (netlist,
routed, repaired and final databases, abstract and views), in 2,481 s from
synthesis to views beside the top's detailed route.

Sign-off with the release bars
------------------------------

``signoff run --release`` gave SIGNOFF PASS for ``crx_lane`` (29 checks),
``crx_lane_B`` (29) and ``crx_lane_C`` (30, with the frozen check) in
sittings 3 and 4, and the lock check compared the locked limits (2 of 2
items). The figures equal the record.

In sitting 4 ``crx_top`` failed two checks:

::

    FAIL  levels       0 of 1 items passed, 0 s
            fail crx_lane: no run of its own has judged this GDS; see 'signoff help levels'
    FAIL  record       17 of 18 items passed, 0 s
            fail power_mw: 39.684, recorded as 155.51 (within 3.11)

Both come from the lane's own sign-off, which ran beside it and had emptied
its folder: the levels check finds the run that judged the lane's GDS in
the lane's report, and the top's power counts each lane with the power of
that report (4 x 28.96 mW is the missing 115.8 mW). The recipe now runs the
tops' sign-offs after the lanes' (b97ee9f, fab278d). Every other check of
``crx_top`` passed, among them slack, IR, DRC and LVS.

Run again by the recipe's own step (``make signoff-run
SIGNOFF_CONFIGS=crx_top SIGNOFF_ARGS=--release``) once the lanes' reports
stood, ``crx_top`` gave SIGNOFF PASS (30 checks, levels and record among
them) with setup +7.9 ps, hold +9.7 ps and 155.52 mW, the figures of the
record.

ECO 1 and memory
----------------

In sitting 4 the four sign-offs of ``crx_lane``, ``crx_lane_B``,
``crx_lane_C`` and ``crx_top`` ran beside ECO 1's stage, whose detailed
route takes about 20 GB. Ten minutes into the route the kernel ended it:

::

    Out of memory: Killed process 14380 (openroad.bin) total-vm:19789248kB, anon-rss:18431664kB

The recipe now runs one sign-off at a time while a flow stage may run, and
the sign-offs of revisions B and C together once no flow stage is left.
Its niced parts also start with an OOM score of 500, so that the kernel
takes a sign-off's tool before the flow (b97ee9f). A failed sign-off is
marked and no longer keeps the ones after it from running.
ECO 1 was started again by hand, by the recipe's own step
(``make eco-level REV=B``), once the lane sign-offs had finished.

Not run, and open
-----------------

* The release: ``make signoff`` to the end in one sitting, with SIGNOFF
  PASS under ``--release`` for all six configurations and the own checks.
  Revision A's and C's levels are built and kept in the clean folder, and
  ECO 1's ECO stage finished (2,543 s, the same report as run 025: 325
  cells added, 46 removed, 574 nets routed again); its repair stage was
  still running when this record was written. The next sitting rebuilds
  from where the stages stop and runs every sign-off and own check again.
* The own checks were not run on the clean build in this run.
* The top's clock tree stage is not repeatable to the byte (above). It did
  not change the final top here.
