Release 1.0.1
=============

Release 1.0.1 is commit 1c31566, signed off in run 037 (one sitting of
the release run from an empty folder, status 0 in 18,449 s). It keeps both ECOs, the
targets and the locked limits of release 1.0, and changes the flow so that
a clean checkout rebuilds the block in one sitting and the hand-off views
agree with sign-off. Its findings and their outcome are F1 to F9 in the
design review. It also mends three faults: the refusal flag of a capture
buffer read now holds across a core reset (RTL), flat timing fails on a
violated endpoint, and the shift SDCs time the ``scan_en`` tree (run 031).
The specification's carrier pull-in range and minimum core reset (16 clk
and 6 hclk cycles) are corrected (runs 032 and 034).

.. list-table::
   :header-rows: 1

   * - item
     - state
   * - clock tree stage of the top repeats on one input
     - mirroring in a session of its own with a fixed environment
       (4f6ec52): three make runs on run 035's placed top give one
       ``cts.odb``, that of runs 033 and 035 (run 036); within the stage's
       own session it had mirrored 14,332 or 14,333 cells
   * - every routing stage fails on router violations
     - shown: the self-test fails on a routed lane with a fault (run 028),
       and run 029's top repair failed there on 568 violations after a
       DRT-1231 stop; the stop itself is open
   * - GDS without dates, equal checksums of two clean builds
     - shown for the lane and the lane of revision C: runs 028, 029 and
       031, each from empty folders, give one GDS checksum each
       (2fab5c31..., 4fa96a2e...); the tops not yet compared (run 031's top
       has the mended RTL)
   * - views within 5 ps of sign-off per port group and at the lane edges
     - shown on run 028's databases with check tables over the pins'
       transitions (worst 3.5 ps optimistic, run 030); on run 031, the
       first top built against them, every group passed but the top's
       ``scan_en`` setup in shift (52.4 ps optimistic); with the top's
       views of A, B and C written again, every group and edge passes,
       worst 1.5 ps at the levels and 4.9 ps at the lane edges (run 032)
   * - ``make signoff`` in one sitting within six hours
     - run 037 (clean clone of 1c31566, empty folder): status 0 in
       18,449 s, every configuration SIGNOFF PASS and every own check
       passed, in 5 h 7 min with CI and tests beside it for its first
       two hours. Run 035 (clean clone of 063b206, empty folder): every level and
       revision built, and every configuration passed under ``--release``,
       but the out-of-memory killer ended the three top sign-offs of the
       sitting beside a second top build, and they passed when run again
       by hand on the same build. Run 033 (f48986b) ended in one sitting in
       12,022 s with ``crx_top`` 0.454 ps short of hold, which the third
       repair round mends
   * - routed repairs timed again after their route
     - in the flow (run 028); run 028's top needed a second round, traced
       to the wire of a split clock leaf, which the first round now models
       (run 030)
   * - ECO 1 estimate within 20 ps of its routed timing
     - +14.7 ps estimated after the ECO stage's repair, -4.1 ps routed on
       run 028's top (18.8 ps apart); -112.7 ps against -130.1 ps on run
       027's top, -121.0 ps with the RC tree of run 030; on run 031's top
       -21.4 ps estimated on the 87 changed endpoints and +27.7 ps routed
       (49.1 ps apart, on the safe side)
   * - RTL checks beside the flow
     - failed in runs 028 and 029 (a proof undecided at 1,200 s); with an
       hour, ``gradient_valid_high`` was proved in 1,302 s beside run 031,
       whose RTL checks failed on ``regs_refused_start``, undecided since
       ``read_error`` lost its reset; proved by property directed
       reachability with ``test_mode`` held at 0, and the RTL checks pass
       on a clean clone (run 032)
   * - flat timing at SS and FF
     - met for A, B and C in both modes (run 031, worst hold +4.1 ps), and
       the check now fails on a violated endpoint
   * - two clean release runs with equal GDS checksums
     - runs 033 (after its third repair round on the routed top) and 035
       give one checksum for every level and revision: lane 2fab5c31...,
       lane of C 4fa96a2e..., top 29d8e694..., top of B 6d6cc6af..., top
       of C 48140e84...

Release 1.0
===========

Release 1.0 of Sunflower-CRX hands over three revisions of the block, each
as a hard top ``crx_top`` with four placed copies of the lane ``crx_lane``.
Revision A is the base design, revision B is A with ECO 1 in the top, and
revision C is B with ECO 2 in the lane.
The function is given in the specification, the ports and registers in the
interface specification, and what the chip must provide in the integration
notes.

Release 1.0 is commit 64ed607.
Its RTL, patches, constraints, flow and sign-off configuration are those of
commit ddb9034, which run 027 built; the later commits change only the
documents and run records.
``make signoff`` and then ``make handoff REV=A``, ``REV=B`` and ``REV=C``
write each level's GDS, LEF abstract, Liberty at SS, TT and FF, routed
netlist, SPEF and the SDC of each mode, with a manifest of checksums.
In run 027 the GDS of every level and revision in the hand-off folders has
the checksum that sign-off's report lists for the GDS that it judged.

Sign-off
--------

We ran ``make signoff SIGNOFF_ARGS=--release`` on a clone of commit ddb9034
with an empty build folder (run 027).
Every stage of every level and both ECOs ran from the sources in the first
sitting.
The command was stopped after 7.8 hours, while the sign-offs of the tops of
revisions B and C were still on their DRC check, and the same command was
started again in the same folder.
In the second sitting every stage found its inputs unchanged by content and
did not run, and the command ran all six sign-offs and the project's own
checks again from the start.
The figures below are those of the second sitting.
Where both sittings ran a sign-off, its figures are the same in both.

.. list-table::
   :header-rows: 1

   * - configuration
     - level and revision
     - verdict
     - setup ns
     - hold ns
     - power mW
   * - ``crx_lane``
     - lane, A
     - SIGNOFF PASS
     - 0.010153
     - 0.010005
     - 28.96
   * - ``crx_lane_B``
     - lane, B (the lane of A)
     - SIGNOFF PASS
     - 0.010153
     - 0.010005
     - 28.96
   * - ``crx_lane_C``
     - lane, C
     - SIGNOFF PASS
     - 0.006943
     - 0.009421
     - 29.02
   * - ``crx_top``
     - top, A
     - SIGNOFF PASS
     - 0.007903
     - 0.009671
     - 155.52
   * - ``crx_top_B``
     - top, B
     - SIGNOFF PASS
     - 0.003373
     - 0.008508
     - 155.71
   * - ``crx_top_C``
     - top, C
     - SIGNOFF PASS
     - 0.003373
     - 0.008508
     - 155.91

Power rests on the SRAMs' typical-only views and the macro powers of the
specification, so it is an estimate.

The project's own checks ran in the same command.

.. list-table::
   :header-rows: 1

   * - check
     - revision A
     - revisions B and C
   * - floorplan (utilization, outline, channels, pins, macros, chains, layers, SLVT)
     - 0 failed at both levels
     - not run; sign-off's frozen check finds outline, pins and clock tree unchanged
   * - ECO room of the two changed stages, at least 100 ps at SS
     - met at both levels
     - not run
   * - cell count against the corrected plan
     - 0 failed
     -
   * - mutant survivors proved equivalent at the ports
     - PASS, with the self-test
     -
   * - scan shift through all 20 chains
     - PASS, 9,382 flops
     - PASS, 9,388 flops
   * - flat timing, SS and FF, functional and shift
     - met: setup +7.9 ps, hold +8.8 ps
     - met: setup +3.4 ps, hold +8.5 ps in both
   * - four-state run after reset
     - PASS
     -
   * - reset path
     - PASS
     -

ECOs
----

.. list-table::
   :header-rows: 1

   * - ECO
     - level
     - cells added
     - removed
     - resized
     - moved
     - nets routed again
   * - ECO 1 (revision B)
     - top
     - 329
     - 46
     - 13
     - 1
     - 781
   * - ECO 2 (revision C)
     - lane
     - 84
     - 1
     - 0
     - 0
     - 229

The counts are those of sign-off's frozen check, against the routed database
of the revision before.
The clock tree, the SRAMs, the pins and the outline are unchanged, apart
from the six flops of ECO 1 on an existing clock leaf, which the frozen
check allows by name.

Known limitations
-----------------

* Figures that touch the SRAMs rest on their abstracts and typical-only
  views and are estimates. The SRAM cells are empty in the GDS.
* The kit has no LVS deck. Sign-off traces the GDS's metal and vias to the
  cells' pins and extracts no device.
* One SPEF serves SS, TT and FF, because the kit's extraction rules have one
  RC corner.
* The top's clock tree stage is not repeatable to the byte (runs 026 and
  027). The final top of run 027 gives the recorded slack figures.
* The flow stages after routing read the SDC ahead of the parasitics, so the
  lane's views give clock-to-output a little earlier than sign-off's order
  would. Flat timing, which reads no views, meets every lane edge.
* The ECO's own proof checks every change that it makes, and leaves
  endpoints that no change reaches to sign-off's equivalence check.
* The repair stage on a routed database buffers nets that have no
  parasitics until they are routed again, and is not run again after its
  own route. A miss that it leaves shows first at the final stage and at
  sign-off.
* ``make signoff`` would take near nine hours in one sitting on a 15-core
  machine with 47 GB. Run 027 ran it in two sittings of the same command.
