031: refusal flag, flat timing and the scan_en tree, laid out again
==================================================================

Three faults were mended together and every level and revision was laid
out again with them:

* A capture buffer read refused during an armed symbol capture could end
  OKAY with stale data when a core reset met it. The core reset cleared
  ``read_error`` one clk edge after asserting, while the hclk side takes the
  response a cycle after the acknowledge and sees the core reset two hclk
  edges later. ``read_error`` now has no reset (commit f4c1193).
* ``scripts/flat_timing.tcl`` wrote ``VIOLATED`` and still ended with status
  0. It now fails on any violated endpoint, and ``make flat-timing-selftest``
  must see it fail at SS with the clk period cut to 800 ps.
* The shift SDCs held ``scan_en`` at 1, so no path from it was timed in any
  mode. They now leave it free, and the tree to every scan flop and clock
  gate is timed against the test budget in shift.

The machine (15 cores, 47 GB) came up with an empty ``/var/cache``, so the
run started from empty folders. The lanes were built first in a fresh clone
of 1308627, whose lane inputs equal those of the mended commits (the RTL
change is in the top, and the layout stages read only the functional SDCs).
The clone was then moved forward in place to d1e17e7 and
``make signoff SIGNOFF_ARGS=--release`` started in the same folder at
11:13:29Z, where every lane stage reported its inputs unchanged.

Testbench
---------

``reset_core`` now sweeps the fall of ``rst_n`` (minimum length) over a
refused read of 0x2420 with ``rx_valid`` low, after SYMCAP.ARM, a STATUS of
0x10 and a read of ID, at 146 points from 5.0 ns before the edge that takes
the read to 22.6 ns after it (widest step 0.250 ns), and requires the
two-cycle ERROR at each:

.. list-table::
   :header-rows: 1

   * - RTL
     - points failing
     - what they gave
   * - before f4c1193
     - 23 of 146 (``rst_n`` 6.59 to 12.10 ns after the taking edge)
     - OKAY after 5 or 6 wait states with HRDATA 0x43525803, the ID word
   * - f4c1193, revisions A, B and C
     - none
     - two-cycle ERROR

The bench runs hclk at 2.5 ns. With the period set by ``+hclk_ns``
(commit 1442cf7), ``reset_core`` also passed at 2.6, 2.7 and 2.8 ns (152,
158 and 164 points, every one a two-cycle ERROR); those runs are not among
the bench's plusargs.

Lanes
-----

::

    synth 33  floorplan 17  pdn 32  global_place 126  place 83  cts 181
    global_route 337  route 644  repair 679  final 86  views 137  gds 9    (s; 2,364 in all, alone)

    final.gds          2fab5c31f94138a7...   (runs 028, 029 and 031)
    rev/C final.gds    4fa96a2e3242dd40...   (runs 028, 029 and 031)

The lane's routed repair added 19 cells in its first round and found
nothing in its second. ECO 2 proved in one round, with an estimate of
+137.0 ps on its changed endpoint (timed on the RC tree of its changed
nets) and +232.6 ps routed, and its repair found nothing to repair.

The sign-offs of ``crx_lane``, ``crx_lane_B`` and ``crx_lane_C`` under
``--release`` passed every check but ``record``:

::

    FAIL  record       15 of 17 items passed
            fail exceptions: 1, recorded as 2 (within 0.02)
            fail timed_endpoints: 7984, recorded as 6508 (within 130)

These are the two figures that the shift SDC changes: the case value on
``scan_en`` is gone, and 1,476 more endpoints are timed, as many as the
lane's 1,472 scan flop enables and its four clock gates. The record was renewed by a run of
each configuration with ``--record``, since the command refuses it together
with ``--release``. The lane's worst hold is now in shift at FF, on
``scan_en`` to the SE pin of ``lane_samples[4]``:

::

    0.1684   data arrival time
    0.1600   data required time      (8 ps uncertainty, 2.9 ps hold time)
    slack +8.4 ps                    (hold +9.9 ps before, in func)

RTL checks
----------

The four-state run, the reset path check and the self-tests passed, and
``gradient_valid_high`` was proved in 1,302 s. The proof of the surviving
mutant ``regs_refused_start`` (the refusal without its start term) is now
undecided: its base case passes at 24 cycles, and k-induction fails at 24,
32 and 40 cycles. The counterexample starts with the two copies' refusal
flags apart, which the proof allows (``read_error`` is listed among the
registers that only start equal), holds a tap store access in WAIT through
a core reset of the minimum length, and reaches CHECK in a gap of four clk
cycles before a second core reset, where ``core_reset_sync`` is 0. Before
the change a core reset set both flags to 0. Whether such a state is
reachable is not shown; the item stands in ``signoff/pending``.

Route check retry
-----------------

``route_changes`` now routes again, up to two times, the signal nets that a
violation report names, base nets too (commit 57e5e3b). On run 031's routed
lane, ``make check-route-selftest`` (no retry) still fails as it must:

::

    FLOW ERROR: detailed route fault_1: 62 violations counted, 62 listed

With ``RETRIES=1`` the retry destroyed the wires of the 17 signal nets that
the 62 violations name and routed again in one iteration, which ended with
64 violations and failed, since the overlapping cells of the fault stay
where they are:

::

    fault: route attempt 1 ended with violations, the wires of the 17 signal nets in them are destroyed and routed again
    FLOW ERROR: detailed route fault_2: 64 violations counted, 64 listed

Top
---

::

    synth 51  floorplan 22  pdn 78  global_place 279  place 86  cts 409
    global_route 3070  route 1658  repair 2299  final 130  gds 16     (s; 7,998 in all)

After global route and its repair the worst setup was -31.4 ps (TNS
-2,369.6 ps), on ``step_size[2]`` to ``u_tap_update.g_update[4].increment[13]``
through a buffer with 154.9 ps of wire, and the worst hold +7.2 ps; the
stage added 106 setup and 1,101 hold buffers.

Detailed routing began with that miss, as the scripted flow does, and ended
clean. The repair stage then ran its two rounds and a check:

::

    clock wires: routed, worst register clock slew 65.3 ps at TT, 9 of 3508 pins at or over 60.0 ps, on 2 leaves
    repair round 1: routed, worst setup -23.9 ps, worst hold -12.2 ps, 13 slew or load violations
    repair round 1: 212 inputs held 16.0 ps earlier, worst hold -28.2 ps
    repair round 1: 267 cells added, 106 resized, 782 nets routed again
    detailed route repair_1_1: no violations
    repair round 2: routed, worst setup -34.7 ps, worst hold 2.4 ps, 3 slew or load violations
    repair round 2: 59 cells added, 38 resized, 204 nets routed again
    detailed route repair_2_1: no violations
    repair round 3: routed, worst setup 4.3 ps, worst hold 4.1 ps, 0 slew or load violations
    repair round 3: nothing to repair

Both rounds routed at the first attempt, so the retry of ``route_changes``
was not needed; run 029's first round had added 1,214 cells. Round 2's miss
was on the carrier, from a rotator register in the north-west region to
``u_carrier.g_soft[1].pairs[63]`` in the east, whose clock arrived 83.6 ps
before the launch clock. Timed on round 1's extraction, the mean register
clock arrival at SS of the east region is 361.6 ps against 400.4 ps in the
north-west and 404.2 ps in the north-east; on the global route estimate it
was 413.3, 433.2 and 438.3 ps. The trunk is balanced on placement
estimates, and the east region comes out 20 ps early on the global route
estimate and 39 ps early once routed. Round 2's setup repair closed it here, but the
region balance on routed wires is a lead for the top's setup margin.

Revisions B and C
-----------------

ECO 1 on the rebuilt top proved in three rounds (13 counterexample
patterns), added 324 cells, removed 39 and resized 5, and routed 574 nets
clean. Its stage estimated -21.4 ps on the 87 changed endpoints after its
own repair; routed, they came out at +27.7 ps and the top at +2.6 ps. The
repair stage added 3 cells for the scan inputs' hold margin, routed 5
nets, and its second round found nothing to repair. Sign-off's frozen
check counts 327 added, 39 removed and 0 moved, within the 400. The ECO
room check gives every phase-detector endpoint of A at least 100 ps at SS.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--release`` ended after 15,720 s with status 2
(from 11:13:29Z; the lanes had taken 2,364 s before it, so about 5.0 hours
in all). The lanes' sign-offs failed the record check as above. The record
of every configuration was then renewed by ``signoff run --record`` on the
same databases, beside the command, each SIGNOFF PASS:

.. list-table::
   :header-rows: 1

   * - configuration
     - checks
     - setup at SS
     - hold
     - power
   * - ``crx_lane``, ``crx_lane_B``
     - 28
     - +11.557 ps
     - +8.380 ps (shift, FF)
     - 28.967 mW
   * - ``crx_lane_C``
     - 29
     - +8.847 ps
     - +8.250 ps
     - 29.026 mW
   * - ``crx_top``
     - 29
     - +4.319 ps
     - +4.128 ps (FF)
     - 155.225 mW
   * - ``crx_top_B``
     - 30
     - +1.966 ps
     - +9.574 ps
     - 155.392 mW
   * - ``crx_top_C``
     - 29
     - +1.966 ps
     - +9.573 ps
     - 155.589 mW

The command's own sign-offs of ``crx_top`` (30 checks), ``crx_top_B`` (31)
and ``crx_top_C`` (30) ended after the renewal and passed under
``--release``, the record check among them, and second ``--release`` runs
of ``crx_lane`` (29), ``crx_lane_B`` (29) and ``crx_lane_C`` (30) passed.

Own checks
----------

::

    flat SS func: setup WNS 4.3 ps, hold WNS 17.5 ps, ... met (propagated clocks)       A
    flat FF func: setup WNS 196.6 ps, hold WNS 4.1 ps, ... met
    flat SS func: setup WNS 2.0 ps, hold WNS 15.9 ps, ... met                            B
    flat FF shift: setup WNS 5244.7 ps, hold WNS 8.9 ps, ... met
    flat SS func: setup WNS 2.0 ps, hold WNS 18.0 ps, ... met                            C
    flat FF shift: setup WNS 5243.4 ps, hold WNS 7.9 ps, ... met
    flat SS func: setup WNS -104.7 ps, ... 2683 setup and 0 hold violations, VIOLATED    self-test, clk at 800 ps
    flat timing failed as it must
    SCAN SHIFT PASS crx_top: 20 chains, 9382 flops                                       A (9,388 in B and C)

The floorplan checks of both levels, the clock reports, the ECO room and
the cell count passed. The view table failed in the command's run on 3 of 8
worst slacks at the lane and 2 of 8 at the top, in shift: its own session
still released ``scan_en`` and held the scan flops' enables at 1, so it
timed no ``scan_en`` path while sign-off now does (lane setup at SS 3,395.0
ps against 2,498.0 ps). That block was removed (commit 46655c1) and the
view table run again on the same databases:

::

    PASS crx_lane: 0 of 232 group checks optimistic by more than 5 ps ..., 0 of 8 worst slacks apart from sign-off's report
    FAIL crx_top scan_en setup SS shift: view 4497.7 ps, sign-off 4445.3 ps, optimistic by 52.4 ps
    FAIL crx_top: 1 of 168 group checks optimistic by more than 5 ps ..., 0 of 8 worst slacks apart from sign-off's report
    PASS lane edges: 0 of 56 checks optimistic by more than 5 ps against flat timing

B and C give the same, with 54.1 ps. The worst ``scan_en`` path of the top
ends at the SE pin of ``ahb_hrdata[14]``, an hclk register, under the clk
to hclk bound, through a chain of 27 buffers (2.57 ns from the port at
SS). Why the top's view is optimistic there is not yet found; the item
stands in ``signoff/pending``. The lane's longest ``scan_en`` path is
1.10 ns (slack +2.50 ns at SS in shift).

Not run: a clean one-sitting release run, the hand-off (``make handoff``),
and a second build of the top to compare its checksum.
