035: release run from a clean clone of 063b206
==============================================

``make signoff SIGNOFF_ARGS=--release`` ran on a clean clone of 063b206
(the flow of run 033 with the third repair round, the view fix and the
proof change) with an empty build folder, on 15 cores and 47 GB, from
01:15:10Z. Beside it ran the pull-in trials of run 034, the testbench runs
of 8b919ac, the mirroring experiments of run 036 and CI, and from 03:30Z a
second build of the top in another folder (run 036).

Wall time and the memory stop
-----------------------------

``make signoff: status 2 in 17748 s`` (4 h 56 min), one sitting from the
empty folder, ended at 06:10:58Z. Status 2 because the three top
sign-offs of the sitting did not end, and the view table of C then found
no report of ``crx_top_C``.

The kernel's out-of-memory killer ended three sign-offs of the sitting,
those with the highest score, since the sign-offs run under
``choom -n 500``::

    [11537.811014] Out of memory: Killed process 2082 (python3) ... oom_score_adj:500
    [13941.634952] Out of memory: Killed process 10676 (python3) ... oom_score_adj:500
    [14057.477314] Out of memory: Killed process 10425 (python3) ... oom_score_adj:500

These were ``crx_top`` at 04:24Z (after its slack, corners and crossings
checks had passed) and ``crx_top_C`` and ``crx_top_B`` at 05:04Z and
05:06Z. At 04:24Z the second top build was in detailed routing on
12 threads beside ECO 1, the top's views and the sign-off of ``crx_top``;
that build is the cause we can name, and it was stopped at 05:09Z. The
three sign-offs were then run again by hand in the same folder with the
same command (``signoff run signoff/CONFIG.toml --out
build/signoff/CONFIG -j 8 --release``), ``crx_top`` and ``crx_top_B``
side by side from 05:10Z and ``crx_top_C`` from 05:36Z. The sitting is
therefore not a clean one-sitting pass.

Stage times (s), slower than run 033's where the experiments ran beside:

::

    lane    synth 39  floorplan 20  pdn 39  global_place 133  place 72  cts 186
            global_route 520  route 772  repair 655  final 61  views 126  gds 6
    top     synth 40  floorplan 20  pdn 72  global_place 244  place 76  cts 301
            global_route 2,473  route 1,103  repair 3,184  final 136  gds 16  views 1,315
    ECO 1   synth 47  eco 1,595  eco_repair 1,360  final 169  gds 21
    ECO 2   synth 39  eco 1,018  eco_repair 65  final 73  gds 9  views 203

The top's repair stage took four rounds, the last finding nothing::

    repair round 1: routed, worst setup -21.9 ps, worst hold -11.9 ps, 16 slew or load violations
    repair round 2: routed, worst setup 10.0 ps, worst hold -0.5 ps, 2 slew or load violations
    repair round 3: routed, worst setup 9.8 ps, worst hold -0.5 ps, 0 slew or load violations
    repair round 4: routed, worst setup 17.1 ps, worst hold 9.9 ps, 0 slew or load violations

ECO 1: 324 cells added, 39 removed, 1 resized, 569 nets routed again,
proved in round 3. ECO 2: 84 added, 1 removed, 160 nets routed again,
proved in round 1.

Equal databases
---------------

The top's clock tree stage mirrored 14,332 cells, as in run 033, and gave
``cts.odb`` 6af42d47..., that of run 033. Every GDS equals the one of run
033 after its third repair round, so the stages after the clock tree
repeat on the top as well:

.. list-table::
   :header-rows: 1

   * - level
     - GDS sha256
     - equal to
   * - lane
     - 2fab5c31...
     - runs 028, 029, 031 and 033
   * - lane of C
     - 4fa96a2e...
     - runs 028, 029, 031 and 033
   * - top
     - 29d8e694...
     - run 033 after its third repair round
   * - top of B
     - 6d6cc6af...
     - run 033's ECO 1 on that top
   * - top of C
     - 48140e84...
     - run 033's top of C on that top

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
     - SIGNOFF PASS, 29 checks, in the sitting
     - +11.557
     - +8.380
     - 28.97
   * - ``crx_lane_B``
     - SIGNOFF PASS, 29 checks, in the sitting
     - +11.557
     - +8.380
     - 28.97
   * - ``crx_lane_C``
     - SIGNOFF PASS, 30 checks with ``frozen``, in the sitting
     - +8.847
     - +8.250
     - 29.03
   * - ``crx_top``
     - SIGNOFF PASS, 30 checks, run again by hand (3,152 s)
     - +17.135
     - +9.863
     - 155.16
   * - ``crx_top_B``
     - SIGNOFF PASS, 31 checks with ``frozen``, run again by hand (3,195 s)
     - +16.591
     - +9.226
     - 155.33
   * - ``crx_top_C``
     - SIGNOFF PASS, 30 checks, run again by hand (2,529 s)
     - +16.591
     - +9.226
     - 155.53

The top's IR drop is 0.87% (6.1 mV) and its DRC count 0. The sign-offs
ran with the testbench of 063b206; the testbench of 8b919ac was run on
the RTL only (run 034).

Own checks
----------

Every own check of the sitting passed but the view table of C, which ran
before the second run of ``crx_top_C`` had ended (``crx_top: build/signoff/crx_top_C/report.json
is missing``). ``make view-table-C`` run again afterwards passed (0 of 232
lane, 0 of 168 top groups and 0 of 56 lane edges more than 5 ps
optimistic, 122 s).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - RTL checks (mutant proofs, self-tests, four-state, reset path)
     - PASS
   * - floorplan, cell count, ECO room of both levels
     - 0 failed; every endpoint has at least 100 ps at SS
   * - scan shift
     - A: 20 chains, 9,382 flops; B and C: 20 chains, 9,388 flops; lane
       4 chains, 1,472 flops
   * - flat timing, worst setup at SS and hold at SS or FF, both modes
     - A +11.6 / +7.6 ps, B +10.3 / +7.8 ps, C +8.8 / +7.6 ps, all met;
       the self-test at an 800 ps clk failed as it must
   * - view tables
     - A, B and C PASS (C run again; 0 of 232 lane, 0 of 168 top groups and 0 of 56 lane
       edges more than 5 ps optimistic); self-test fails naming
       ``cfg_radius`` as it must

Flat timing of A started at 05:09Z and the second run of ``crx_top``,
which empties ``build/signoff/crx_top`` and writes it again, at 05:10Z.
The flat sessions read that folder's netlist and parasitics; they ended
with status 0, so they read whole files, but whether those were written by
the killed sign-off or by its second run is not known. Both come from one
database by the same command.

``make handoff REV=A``, ``REV=B`` and ``REV=C`` in the same folder wrote
20 files each with their checksums (manifest commit 063b206).
