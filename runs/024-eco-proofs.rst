024: ECO netlist proved, the ECO repaired on its own parasitics, revisions B and C
====================================================================================

Run 023 left revision A's top with one unfinished sign-off run, and the tops
of revisions B and C failing sign-off on four checks: equivalence and the
gate-level bench on six phase-error bits, slew on three pins of new nets,
and hold -2.3 ps at SS on ``rx_data[69]``. Revision A's databases are those
of run 023; nothing before the ECO stages was run again.

Revision A signed off
---------------------

The second sign-off run of the top, after the lane's, was stopped with the
session of run 023. Run again on the same files (8 threads; mutants
ended at 1,703 s, DRC last at 2,654 s):

::

    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS crx_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The power figure of the record is now 155.5 mW (39.7 mW in run 023), since
sign-off counts each lane with the 28.96 mW of the lane's own run, which it
had not found before. The lane of revision B (the lane of revision A under
revision B's bench) was signed off again on the lane's rewritten GDS:

::

    SIGNOFF PASS crx_lane_B: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ECO netlist, proved
-----------------------

``flow/eco_netlist.py`` matched nets of the new netlist to nets of the
database by random simulation alone. It now proves what it builds. After
the changes are made, every endpoint that a change reaches or a new
register feeds, every new register's data input and every pair of equal
copies that the ECO stage may swap is written as a miter over the common
leaves of the patched database and the new netlist, and each is proved by
``sat`` in Yosys. A failed proof's counterexample becomes one more
simulation pattern (the low bits of the leaves' words) and the changes are
made again; a proof that is not decided, a log that cannot be read or a
missing prover stops the stage. Endpoints that no change reaches and no new
register feeds are not proved here; sign-off's equivalence check covers
them.

On ECO 1 the first round failed on exactly the six registers that sign-off
found in run 023, the third proved everything:

::

    eco_netlist: proof: 242 of 248 proved (180 copies), 194 leaves
    eco_netlist: proof failed: u_carrier.phase_error\[12\]$_SDFF_PP0_ D
    ...
    eco_netlist: round 1: 6 proofs failed, their counterexamples join the simulation
    eco_netlist: 60 base nets patched
    eco_netlist: proof: 243 of 248 proved (180 copies), 194 leaves
    eco_netlist: round 2: 5 proofs failed, their counterexamples join the simulation
    eco_netlist: proof: 248 of 248 proved (180 copies), 194 leaves
    eco_netlist: proved in round 3, with 11 counterexample patterns
    eco_netlist: 312 gates copied

On ECO 2 it first failed on the lane's one changed endpoint for every
round, because the proof named a renamed register (72 of the lane's are
renamed by synthesis) by its name in each netlist and so gave it two
inputs. Leaves are now known by their shared bit of support, and ECO 2 is
proved in the first round (18 of 18, 17 of them copies) with its change
list line for line that of run 023.

``make check-eco-netlist``, in CI, runs the step on a case written for it
(``tests/cases/eco_netlist``): the new netlist differs from its base only
when a new register is set and all sixteen inputs of a bus are one, one
pattern in 2^17. The first proof must fail and the second pass with the
register's data input patched; with ``YOSYS=false`` the step must stop.

Reading order of the SDC
------------------------

The SDC's port budgets name, as reference, the register nearest the mean
clock arrival at the time the SDC is read (``at_mean_arrival``). Sign-off
reads its parasitics first; every timing session of the flow read the SDC
first, and so picked its reference from unwired arrivals. On the final top
of revision A, hold into ``u_distribution.input_data[69]`` from
``rx_data[69]`` (sessions of OpenROAD on the final database and SPEF):

.. list-table::
   :header-rows: 1

   * - session
     - reference register
     - hold (ps)
   * - SS, SDC first (as the flow)
     -
     - +14.99
   * - SS, parasitics first
     - ``u_distribution.input_data[86]``
     - +4.09
   * - SS and FF, parasitics first
     - ``capture_enable``
     - +1.82
   * - sign-off, SS
     - ``u_distribution.input_data[86]``
     - +4.1

and on the final top of revision B of run 023: +3.80 ps SDC first, -2.29 ps
at SS parasitics first (reference ``u_distribution.input_data[75]``), -2.80
ps with both corners, against sign-off's -2.3 ps. Revision B's six flops
moved the mean, sign-off's reference moved from ``input_data[86]`` to
``input_data[75]``, and the path lost 6.4 ps; run 023 gave the ECO's hold
buffers as the cause, which was wrong. The ECO stage, the ECO repair stage
and the flat timing check now read the parasitics first. The stages of
revision A were left as they are (design review R23).

Flat timing of revision A
~~~~~~~~~~~~~~~~~~~~~~~~~

With its parasitics read first, flat timing of revision A's final
netlists (those of the sign-off run above, 4 sessions of 2 threads, about
1,100 s each):

::

    flat SS func: setup WNS 8.0 ps, hold WNS -8.3 ps, setup TNS 0.0 ps, hold TNS -26.1 ps, 0 setup and 4 hold violations, VIOLATED (propagated clocks)
    flat SS shift: setup WNS 4432.7 ps, hold WNS -8.7 ps, setup TNS 0.0 ps, hold TNS -27.7 ps, 0 setup and 4 hold violations, VIOLATED (propagated clocks)
    flat FF func: setup WNS 189.5 ps, hold WNS 3.0 ps, setup TNS 0.0 ps, hold TNS 0.0 ps, 0 setup and 0 hold violations, met (propagated clocks)
    flat FF shift: setup WNS 5225.1 ps, hold WNS 2.8 ps, setup TNS 0.0 ps, hold TNS 0.0 ps, 0 setup and 0 hold violations, met (propagated clocks)

The four misses are the inputs ``rx_data[69]``, ``[122]``, ``[93]`` and
``[166]`` (-8.3 to -5.4 ps). Flat, the mean counts the lanes' registers,
and the reference register launches at 403.0 ps against the top's 415.5
ps; the data path (54 ps) and the capture are those of the hierarchy. The
-0.5 ps of runs 022 and 023 came from the reading order. Revision A keeps
these misses; ``flat_timing`` stays in ``signoff/pending``.

The ECO repair stage
--------------------

The ECO stage timed its new nets by estimated wire loads and the base nets
that gained a load by the base's parasitics, which lack the new branch, so
the slew of run 023 showed only at sign-off. A new stage,
``flow/eco_repair.tcl`` (``make eco-repair``, between the ECO's route and
final), extracts the routed ECO, reads the SDC after the parasitics, and
repairs slew and load, setup where it fails, and hold to 5 ps. In its own
session it also holds the ``rx_data`` inputs 16 ps earlier (replacing the
SDC's ``-min 0`` on the same reference register), so that the repair leaves
them met in flat timing, whose reference lies 12.5 ps earlier; sign-off
reads the SDC as written. The stage has its own checkpoint, so a change to
the repair leaves the ECO's route as it is.

ECO 2 (revision C)
~~~~~~~~~~~~~~~~~~

::

    eco C: 84 cells added, 1 removed, 0 resized, 0 moved, 161 nets routed again
    eco repair: routed, worst setup 6.9 ps, worst hold 9.4 ps, 0 slew or load violations
    eco repair: nothing to repair
    SIGNOFF PASS crx_lane_C: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

ECO stage 1,809 s, with the top's ECO beside it.

ECO 1 (revision B), first pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

    eco B: 340 cells added, 46 removed, 0 resized, 0 moved, 604 nets routed again
    eco repair: routed, worst setup -139.0 ps, worst hold 6.2 ps, 3 slew or load violations
    eco repair: 193 inputs held 16.0 ps earlier, worst hold -9.8 ps
    eco repair: 35 cells added, 33 resized, 132 nets routed again

ECO stage 3,066 s, repair stage 2,750 s (both mostly the detailed route,
which works over the whole die). With bit 5 of each symbol's phase error
now its own logic, the routed path into ``u_carrier.phase_error[12]`` runs
through two patch gates in series (``eco_b_patch_561``, the threshold mask
of bit 6, and ``eco_b_patch_571``, that of bit 5) and a base gate whose
output net now reaches the new cells (``_43902_``, AOI21x1, 10.7 fF, 171 ps
of slew): -139.0 ps at SS, where revision A's stage had +114.7 ps; the ECO
stage had timed it at +19.4 ps, since the base net's parasitics lack the
new branch. The repair's setup pass brought it to +11.6 ps with 33
threshold-voltage swaps, one size-up and one buffer; slew took 5 buffers on
13 nets and hold 29 buffers on the inputs held early.

Sign-off checks of this top, run alone (``--only
equiv,rtl,gatesim,frozen,slack,electrical``):

::

    PASS  frozen       6 of 6 items passed, 130 s
    PASS  equiv        6 of 6 items passed, 143 s
    FAIL  electrical   7 of 13 items passed, 255 s
            fail slew/func/SS: 2 pins over; worst wire11384/A 0.5145 ns (at most 0.32), wire11377/A 0.3494 ns (at most 0.32)
    PASS  slack        42 of 42 items passed, 256 s
    PASS  gatesim      24 of 24 items passed, 310 s
    PASS  rtl          6 of 6 items passed, 316 s

Equivalence, the gate-level bench and hold now pass. The two slew pins are
buffers that the ECO stage's own repair put on two scan nets of the base
(from ``wire7412`` at the south edge to ``wire10272`` at the north, 216 um,
within the limit as revision A routed them): the length rule of
``repair_design`` split them, the split nets were routed again (363 ps at
``wire11384/A``), and the repair stage, buffering on nets that had no
parasitics yet, put a BUFx2 beside the driver (``wire11402``), which made it
514 ps. The ECO stage now keeps every base net that the ECO does not change
out of that repair (odb's do-not-touch flag, for the repair only).

ECO 1 (revision B), second pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run again from the ECO stage with that change (8 threads, a flat timing
run and sign-off checks beside it at times):

::

    eco: 85 changed endpoints, worst setup 19.4 ps, worst hold -18.6 ps, 0 slew or load violations
    eco: 40046 unchanged nets of the base kept out of the slew and length repair
    eco B: 329 cells added, 46 removed, 0 resized, 0 moved, 582 nets routed again
    eco repair: routed, worst setup -121.1 ps, worst hold 7.7 ps, 4 slew or load violations
    eco repair: 193 inputs held 16.0 ps earlier, worst hold -2.6 ps
    eco repair: 21 cells added, 15 resized, 79 nets routed again

ECO stage 2,812 s, repair 2,967 s, final 186 s, GDS 26 s, views 150 s.
The ECO's own repair now changed no net (it had split the two scan nets
and buffered four more in the first pass), and put 11 hold buffers on the
scan splices. On the routed ECO the phase-error path is again the worst
(-121.1 ps) and the four slew pins are on new nets (worst
``eco_b_cell_31/A1``, 367.2 ps); the repair took 7 buffers and one
resize for slew, 2 buffers and 14 threshold-voltage swaps for setup, and 12
hold buffers for the inputs held early. The final stage reports setup
+3.5 ps and hold +6.9 ps with both corners, and no pin over its slew or
load limit.

Counted from sign-off's frozen dumps of the start (revision A's final top)
and of the final top, without fillers, decaps and taps: 350 cells added,
46 removed, 11 resized, 1 moved (``_30291_``, sized up from INVx1 to INVx2
and moved 0.27 um to the next row by the legalizer), against 400 added or
moved.

Sign-off of revisions B and C
-----------------------------

Both tops were signed off side by side (6 jobs each; DRC ended last):

::

    PASS  frozen       6 of 6 items passed, 216 s
            note: clock_tree: frozen.except allows 6 changes
    PASS  equiv        6 of 6 items passed, 146 s
    PASS  gatesim      24 of 24 items passed, 1050 s
    PASS  drc          3 of 3 items passed, 3364 s
    SIGNOFF PASS crx_top_B: 30 passed; not applicable: antenna, rebuilt, faults, record

    SIGNOFF PASS crx_top_C: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The worst setup path of both is ``u_carrier.g_soft[5].pairs[42]`` at
+3.5 ps at SS; the phase-detector stage ends at +6.0 ps
(``u_carrier.phase_error[12]``) against +114.7 ps in revision A. Hold is
+17.2 ps at SS and +6.9 ps at FF. The top of revision C is the routed top
of revision B streamed with the lanes of revision C (``make top-gds-C``); the
lane of revision C was not built again after the ECO stage's change above,
whose changed code its ECO does not reach (its ECO ran no repair).

Own checks on the netlists and parasitics of these sign-off runs:

::

    SCAN SHIFT PASS crx_top: 20 chains, 9388 flops        (revision B, and again with the lanes of C)
    flat SS func: setup WNS 3.5 ps, hold WNS 8.7 ps, ... met (propagated clocks)      (B)
    flat SS shift: setup WNS 4433.1 ps, hold WNS 7.3 ps, ... met (propagated clocks)  (B)
    flat FF func: setup WNS 189.3 ps, hold WNS 6.9 ps, ... met (propagated clocks)    (B)
    flat FF shift: setup WNS 5226.7 ps, hold WNS 6.9 ps, ... met (propagated clocks)  (B)
    flat SS func: setup WNS 3.5 ps, hold WNS 8.5 ps, ... met (propagated clocks)      (C)
    flat SS shift: setup WNS 4433.8 ps, hold WNS 8.3 ps, ... met (propagated clocks)  (C)
    flat FF func: setup WNS 189.2 ps, hold WNS 6.9 ps, ... met (propagated clocks)    (C)
    flat FF shift: setup WNS 5226.6 ps, hold WNS 6.9 ps, ... met (propagated clocks)  (C)

``make handoff REV=B`` and ``REV=C`` wrote their 20 files each, with
manifests naming commit fe75fbd. The picture of the top of revision B, with
the ECO's cells in red, is ``pictures/crx_top_B_final.png``.

Open after this run
-------------------

* Flat timing of revision A (four ``rx_data`` inputs, -8.3 ps at SS).
* The routed stages of revision A read the SDC ahead of the parasitics
  (design review R23).
* The ECO repair stage buffers nets that have no parasitics until they are
  routed again; in the first pass of ECO 1 that made one slew pin worse.
  It is not run again after its route, so a miss it leaves shows only at
  the final stage and at sign-off.
* The ECO proof leaves endpoints that no change reaches and no new
  register feeds to sign-off's equivalence check.
* ``make signoff`` as one command on a clean checkout; the release and its
  tag.
