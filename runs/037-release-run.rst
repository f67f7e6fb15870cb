037: release run of 1c31566 in one sitting
==========================================

``make signoff SIGNOFF_ARGS=--release`` ran on a clean clone of 1c31566
(the flow of 4f6ec52 with the top's mirroring in a session of its own) with
an empty build folder, on 15 cores and 47 GB, from 07:10:41Z. Beside it ran
CI twice, the testbench work of run 038 and the B and C mutant runs, all
before 09:10Z.

::

    make signoff: status 0 in 18449 s
    make signoff	18449	0	1c31566	2026-12-28T12:18:11Z

Every configuration passed in the sitting:

.. list-table::
   :header-rows: 1

   * - configuration
     - result
     - setup at SS
     - hold
     - power
     - GDS sha256
   * - ``crx_lane``
     - SIGNOFF PASS, 29 checks
     - +11.557 ps
     - +8.380 ps
     - 28.967 mW
     - 2fab5c31...
   * - ``crx_lane_B``
     - SIGNOFF PASS, 29 checks
     - +11.557 ps
     - +8.380 ps
     - 28.967 mW
     - 2fab5c31...
   * - ``crx_lane_C``
     - SIGNOFF PASS, 30 checks
     - +8.847 ps
     - +8.250 ps
     - 29.026 mW
     - 4fa96a2e...
   * - ``crx_top``
     - SIGNOFF PASS, 30 checks
     - +17.135 ps
     - +9.863 ps
     - 155.16 mW
     - 29d8e694...
   * - ``crx_top_B``
     - SIGNOFF PASS, 31 checks
     - +16.591 ps
     - +9.226 ps
     - 155.33 mW
     - 6d6cc6af...
   * - ``crx_top_C``
     - SIGNOFF PASS, 30 checks
     - +16.591 ps
     - +9.226 ps
     - 155.53 mW
     - 48140e84...

Every GDS equals that of runs 033 and 035. The top's ``cts.odb``
(6af42d47...) and ``route.odb`` (773994a2...) equal run 035's, so the
mirroring session of 4f6ec52 repeats in a release run; ``global_route.odb``
differs again (1c4446ec..., run 035 c54e7de1...) without a different route.
The top's repair ran in rounds (round 1: 279 cells added, 56 resized;
round 2: 161 added).

The project's own checks passed: mutant proofs of both levels, four-state
run, reset path, scan shift (A 20 chains, 9,382 flops; B and C 9,388),
flat timing of A, B and C at SS and FF in both modes (A worst hold +7.6 ps
at FF in shift), and the view tables of A, B and C, whose self-test failed
on its loosened copy as it must (``FAIL crx_lane cfg_radius setup SS func:
... optimistic by 10.0 ps``).

Stage times (s): lane 2,794 to views and GDS; top global_route 3,445
(1,790 in run 033), route 1,204, repair 3,353, final 113, views 806;
ECO 1 eco 1,087. The sitting took 5 h 7 min, over the plan's budget, with
the beside load of its first two hours.

Not run in the sitting: the testbench of 5012cfa (run 038), which came
after 1c31566. Gate-level runs of that testbench were not made.
