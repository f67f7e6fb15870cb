033: release run from a clean clone of f48986b
==============================================

``make signoff SIGNOFF_ARGS=--release`` ran in one sitting on a clean clone
of f48986b (the flow and RTL of run 031) with an empty build folder, on
15 cores and 47 GB, from 16:47:55Z. Beside it ran the trials, proofs and
view tables of run 032 and CI, all under ``nice``.

Wall time
---------

``make signoff: status 2 in 12022 s`` (3 h 20 min), one sitting from the
empty folder. Status 2 because ``crx_top`` failed sign-off and own checks
failed (below).

Stage times (s), in the order of the longest chain:

::

    lane    synth 25  floorplan 11  pdn 25  global_place 88  place 52  cts 117
            global_route 367  route 634  repair 490  final 51  views 111  gds 5       (1,976 in all)
    top     synth 29  floorplan 12  pdn 42  global_place 189  place 51  cts 231
            global_route 1,790  route 884  repair 1,522  final 88  gds 11              (4,849)
    ECO 1   synth 26  eco 772  eco_repair 803  final 92  gds 11                       (1,704)
    ECO 2   synth 35  eco 1,014  eco_repair 88  final 67  gds 5  views 173 (beside the top)

The top reached GDS at 18:41:42Z and ECO 1 at 19:10:06Z; the sign-offs of
B and C ended at 19:54Z.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict under ``--release``
     - setup at SS (ps)
     - hold (ps)
     - power (mW)
   * - ``crx_lane``
     - SIGNOFF PASS, 29 checks, record 17 of 17
     - +11.557
     - +8.380
     - 28.967
   * - ``crx_lane_B``
     - SIGNOFF PASS, 29 checks
     - +11.557
     - +8.380
     - 28.967
   * - ``crx_lane_C``
     - SIGNOFF PASS, 30 checks with ``frozen``
     - +8.847
     - +8.250
     - 29.026
   * - ``crx_top``
     - SIGNOFF FAIL: ``slack``, hold at FF -0.454 ps on one endpoint in func
       and shift, ``u_distribution.input_data[28]`` to
       ``u_distribution.win_data[89]/SI``
     - +9.764
     - -0.454
     - 155.16
   * - ``crx_top_B``
     - SIGNOFF PASS, 31 checks with ``frozen`` (327 cells added)
     - +17.003
     - +5.724
     - 155.33
   * - ``crx_top_C``
     - SIGNOFF PASS, 30 checks
     - +17.003
     - +5.724
     - 155.52

The lane figures equal run 031's.

GDS checksums
-------------

.. list-table::
   :header-rows: 1

   * - level
     - run 033
     - run 031
   * - lane (A and B)
     - 2fab5c31...
     - 2fab5c31...
   * - lane of C
     - 4fa96a2e...
     - 4fa96a2e...
   * - top of A
     - 04b09c4f...
     - d6acaf0a...
   * - top of B
     - dfef59be...
     - 5844b982...
   * - top of C
     - e430ba87...
     - ab2b476a...

The lane and the lane of C gave the checksums of runs 028, 029 and 031
again. The tops differ. The top's databases are equal to run 031's up to
placement (``place.odb``); its clock tree stage, from inputs with the same
checksum, mirrored 14,332 cells where run 031's mirrored 14,333, and every
other line of the two stage logs is the same up to the HPWL after
mirroring (327,563.9 against 327,563.8 um). So the clock tree stage of the
top does not repeat, as F1 held it did after run 028, and every later stage
of the top is a new layout.

The top's repair
----------------

::

    repair round 1: routed, worst setup -21.9 ps, worst hold -11.9 ps, 16 slew or load violations
    repair round 1: 279 cells added, 56 resized, 662 nets routed again
    repair round 2: routed, worst setup 10.0 ps, worst hold -0.5 ps, 2 slew or load violations
    repair round 2: 161 cells added, 1 resized, 320 nets routed again
    repair round 3: routed, worst setup 9.8 ps, worst hold -0.5 ps, 0 slew or load violations
    repair round 3: left to sign-off

The stage had two repair rounds and a check round; the check saw the
-0.5 ps and passed it on, and sign-off failed on it. ECO 1's repair, on
this top, repaired hold everywhere (two rounds, +5.7 ps), so B and C pass.

Third repair round
------------------

The top now has three repair rounds ahead of the check round (81f397c); a
round that finds nothing to repair ends the stage. The build folder's top
and lanes were copied to a folder of their own with a clone of 81f397c,
and ``make LEVEL=crx_top gds`` ran there: every stage up to ``route``
reported its inputs unchanged (the lane views were written again by the
changed ``views.tcl`` and came out byte for byte the same), and the repair
stage ran again from run 033's routed top in 3,056 s. Its first two rounds
printed run 033's lines again, and then:

::

    repair round 3: 5 cells added, 0 resized, 12 nets routed again
    repair round 4: routed, worst setup 17.1 ps, worst hold 9.9 ps, 0 slew or load violations
    repair round 4: nothing to repair

``signoff run signoff/crx_top.toml --release`` on that top: SIGNOFF PASS,
30 checks, record 18 of 18, setup +17.135 ps, hold +9.863 ps, 155.16 mW,
1,093 s. Its GDS is 29d8e694.... The layout picture of this top is
``runs/pictures/crx_top_final.png``.

ECO 1 was then applied again by make on that top in the same folder
(``make eco-level REV=B``, 1,818 s: eco 945 s with 324 cells added, 39
removed, 1 resized and 569 nets routed again, proved in 3 rounds; its
repair resized one cell in its first round for -2.3 ps of setup and found
nothing in its second, +16.6 ps and +9.2 ps), and ``make top-gds-C``
streamed the top of C with run 033's lane of C. Under ``--release``:

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - setup (ps)
     - hold (ps)
     - power (mW)
     - GDS
   * - ``crx_top``
     - SIGNOFF PASS, 30 checks
     - +17.135
     - +9.863
     - 155.16
     - 29d8e694...
   * - ``crx_top_B``
     - SIGNOFF PASS, 31 checks, ``frozen``: 324 added, 39 removed, 1 moved
     - +16.591
     - +9.226
     - 155.33
     - 6d6cc6af...
   * - ``crx_top_C``
     - SIGNOFF PASS, 30 checks
     - +16.591
     - +9.226
     - 155.53
     - 48140e84...

The lane configurations were not judged again: their databases are run
033's, which passed. On these three tops, in the same folder (1,099 s):

.. list-table::
   :header-rows: 1

   * - check
     - A
     - B
     - C
   * - scan shift, 20 chains
     - PASS, 9,382 flops
     - PASS, 9,388 flops
     - PASS, 9,388 flops
   * - flat timing at SS, setup / hold (ps)
     - +11.6 / +18.1
     - +10.3 / +19.6
     - +8.8 / +19.9
   * - flat timing at FF, hold (ps)
     - +7.6 (shift), +9.9 (func)
     - +7.8, +9.2
     - +7.6, +9.2

Flat timing is met at SS and FF in both modes for A, B and C. The tops'
views were then written with ``views.tcl`` of e1b6802 and
``make view-table``, ``view-table-B`` and ``view-table-C`` passed (932 s
with the views): lane groups at most 1.5 ps optimistic, top groups 1.3 ps,
lane edges against flat timing 3.6 ps (A and C) and 3.5 ps (B); ``scan_en``
setup in shift at SS 4,506.5 against sign-off's 4,506.7 ps in A, 4,510.3
against 4,510.4 ps in B and C.

Own checks
----------

As ``make signoff`` of f48986b ran them:

.. list-table::
   :header-rows: 1

   * - check
     - A
     - B and C
   * - floorplan, ECO room (at least 100 ps at SS), cell count
     - 0 failed at both levels; met; 0 failed
     -
   * - scan shift
     - PASS, 20 chains, 9,382 flops
     - PASS, 20 chains, 9,388 flops
   * - flat timing
     - SS met (setup +9.8 ps, hold +19.3 ps); FF failed, hold -0.5 ps on
       one endpoint in func and shift, the miss that sign-off found
     - met at SS and FF in both modes (B: setup +9.9 ps, hold +5.7 ps;
       C: +8.8 ps, +5.7 ps)
   * - flat timing self-test (clk at 800 ps)
     - failed as it must (2,663 setup endpoints)
     -
   * - view table
     - failed on the top's ``scan_en`` setup in shift, 48.7 ps optimistic;
       every other group and the lane edges pass
     - failed on the same group, 49.9 ps optimistic
   * - view table self-test
     - failed its loosened lane view as it must
     -
   * - mutant proofs
     - failed: ``regs_refused_start`` undecided (k-induction, the script
       of f48986b); the four self-tests different as they must
     -
   * - four-state simulation, reset path
     - PASS
     -

The view table and the mutant proof failed as in run 031, since the
release run used the scripts of f48986b; both pass with the scripts of
run 032 (e1b6802, a72c3ba), which did not exist when it started.
