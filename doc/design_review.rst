Design review
=============

The plan was reviewed twice before design work, each time from the
requirements and the plan alone, by reviewers who worked concrete cases
through it.
Each finding that held is listed with its failing case, its severity, the fix,
and the test or run that covers it.
Bench runs are named by their plusargs in ``designs/crx_top.json``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - R1
     - A window delayed five cycles is paired with the error of the next
       window, eight samples later and disjoint at TAPS = 5, so CMA does not
       converge.
     - high
     - The gradient takes the window from the delay line four registers
       after the lane input register, where the error register holds the same
       window.
     - Bench ``test=acquire``: taps after replay, saved to the tap store and
       read over AHB, equal the reference model's, which pairs each error with
       its own window. Bench ``test=workload``: symbols equal the model's while
       both loops adapt.
   * - R2
     - Lane and top counting arms from their own resets put a lane gradient
       of arm a into the accumulator of arm a+2.
     - medium
     - One arm counter at the top. The index travels with the window, returns
       with the gradient and goes out with the broadcast.
     - Bench ``test=acquire,offset=0`` and ``test=acquire,offset=3``: the
       stream and the reset release are shifted by three edges and the saved
       taps still equal the model's.
   * - R3
     - At the replay wrap and at replay entry a window joins samples that were
       not adjacent, adding false gradients on every pass.
     - low
     - A splice flag travels with the window and zeroes its gradient.
     - Bench ``test=acquire``: three passes over the captured block, taps as
       the model.
   * - R4
     - A reset of one domain alone leaves the handshake toggles out of step,
       so the core replays the last write or performs one with held data of 0.
     - high
     - The hclk side clears its request toggle only during a core reset, and
       the clk side follows the synchronized request while in reset. An AHB
       reset never touches the toggle or the held request. A transfer
       outstanding at a core reset ends with ERROR.
     - Bench ``test=reset_core``, ``test=reset_ahb`` and ``test=reset_both``:
       each reset alone in every phase of a transfer, and an access in the
       first cycle after each reset.
   * - R5
     - With the clock-gate enable low during reset and ``scan_en`` at 0, gated
       flops get no edge and stay unknown.
     - high
     - Every clock-gate enable is ORed with the domain's reset. The minimum
       reset length covers the gate and the lane reset pipeline.
     - Four-state Icarus run (``scripts/fourstate.sh``): no control output
       unknown after reset.
   * - R6
     - A two-flop synchronizer on ``hresetn`` drops a transfer started in the
       first cycle after release.
     - medium
     - The hclk domain uses ``hresetn`` directly as its synchronous reset.
     - Bench ``test=reset_ahb``: a write and a read in the first hclk cycle
       after ``hresetn`` rises, and a tap store read taken there while the
       request cut by the pulse still waits in the core.
   * - R7
     - Replaying a block with a frequency offset kicks the frequency
       integrator at every wrap and sends repeated symbols to the FEC.
     - medium
     - During replay ``sym_valid`` is low, symbol capture pauses, and the
       symbols are not used by the phase detector, so the integrator and
       ``lo_freq`` hold.
     - Bench ``test=acquire``: ``sym_valid`` low and ``lo_freq`` constant
       through every wrap.
   * - R8
     - An AHB reset alone made the core ignore ``rx_valid`` and dropped
       symbols.
     - medium
     - Only the core reset qualifies ``rx_valid`` and ``sym_valid``.
     - Bench ``test=workload``: ``hresetn`` pulsed twice in the stream, symbols
       still equal the model's and the throughput is 4.0.
   * - R9
     - The locked cell ceiling (50,000 per lane) is twice the estimate.
     - medium
     - No change to the locked figure, which is a ceiling. The count against
       25,000 and the utilization of 48% are held by the project's own
       scripts.
     - ``scripts/count_cells`` and ``scripts/check_floorplan`` in CI, each
       seen to fail on a bad input (``make check-selftest``).
   * - R10
     - 25,000 cells with scan, tree and hold buffers put a 64 x 136 um lane
       above 55%.
     - medium
     - Lane re-estimated at about 70 x 149 um and set again from the first
       synthesis.
     - First placed lane in ``runs/``: utilization reported by
       ``scripts/check_floorplan``.
   * - R11
     - Forming the revision C full-scale flag on the window register loads the
       filter's hardest input nets.
     - low
     - The first stage of the gradient delay line holds the whole window, and
       the flag is formed there.
     - Revision C run: cells added and moved, and filter stage slack, are
       reported.

Not adopted: a note that ``fakeram7_128x64`` ships a model.
Its LEF and Liberty exist, but its Verilog is an empty stub, so the project
writes the simulation model.

The first review left two outcomes to the specification, which now gives
them: the owner of the tap store and capture buffer ports when two requesters
meet (interface, "Requests that meet"), and saturation of the tap
accumulators and the frequency integrator (both saturate).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - S1
     - With ``rx_valid`` low for a long time and noise on ``rx_data``, the
       lanes keep returning gradients and the carrier integrator keeps moving,
       and a capture can hold invalid samples or an unmarked join.
     - high
     - Valid travels with each window. Invalid windows give no gradient, are
       not used by the phase detector, and are not captured. The first window
       after a gap is a splice, and the capture stores that mark in bit 48 of
       the word.
     - Bench ``test=gaps``: ``lo_freq`` and the saved taps unchanged over a
       gap with noise. Bench ``test=acquire``: the capture spans a gap, and the
       taps after replay equal the model's.
   * - S2
     - ``rst_n`` asserting close to a clk edge reaches synchronous resets and
       clock-gate enables at an arbitrary phase and can corrupt a tap store
       write.
     - medium
     - The synchronizer output passes two plain clk flops before any logic or
       clock gate uses it, so the core reset also asserts on a clock edge.
       They are part of the minimum reset length.
     - ``make check-reset`` in CI (``scripts/check_reset_path.sh``): the
       synchronizer output and the first flop each feed exactly one plain
       flop, seen to fail on a copy that skips them. Later, sign-off
       ``crossings`` (the raw reset reaches only the synchronizer).
   * - S3
     - A core reset clears the acknowledge to the value of a pending request,
       and an hclk edge that sees the new acknowledge before the reset copy
       completes the transfer with OKAY.
     - medium
     - A transfer completes one hclk cycle after the acknowledge is seen, and
       only if the synchronized core reset is still inactive then. The core
       reset reaches the acknowledge flop one clk edge after its own
       synchronizer source changes.
     - Bench ``test=reset_core``: the core reset swept over each cycle of a
       transfer, and over the 2 clk + 3 hclk periods (at least 9.4 ns)
       before its address phase, gives ERROR, never OKAY with a lost write;
       by hand also at hclk 2.8 to 5.0 ns (run 038).
   * - S4
     - An ERROR response promised for a transfer that ``hresetn`` aborts
       breaks AHB-Lite during reset, or fails the master's next transfer.
     - medium
     - The ERROR rule covers the core reset only. On ``hresetn`` the transfer
       is abandoned with ``ahb_hreadyout`` high and OKAY, and the first new
       transfer is answered on its own merits.
     - Bench ``test=reset_ahb``: ``hresetn`` in every phase of a read and a
       write, the protocol assertions at the port, and a transfer in the
       first cycle after the reset.

Findings of the first full sign-off
-----------------------------------

The routed top of run 013, its picture and its reports were read against the
plan, in the same form as the reviews above.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - R12
     - Static drop at the top was 83.0% on VDD and 67.5% on VSS, in the
       rows that come within 1.08 to 2.16 um of a lane: the lanes' grid halo
       of 2.16 um stopped every strap short of them, so they were fed only
       from the ends of the strips.
     - high
     - The lanes' grid halo is 0.81 um in y, inside the row halo of 1.08 um,
       so the strip straps reach the last row on each side of the lane row.
     - Sign-off ``ir`` of the routed top of run 019: 1.40% on VDD, 1.22% on
       VSS, and the IR map in ``runs/pictures/crx_top_ir_vdd.png``.
   * - R13
     - The routed register arrivals at the top spread 151 ps at SS and
       114 ps at FF, against 60 ps on the estimates that the leaf balancing
       used at SS alone, and set the setup, hold and port-skew misses.
     - high
     - The top's tree is built in two parts: a root at the centre of each of
       five strip regions with the tree builder below it, and a trunk of
       BUFx24 buffers placed from the clock pin to the roots and to the lane
       pairs, balanced by delay buffers ahead of the roots against the lanes'
       insertion delay from their views. Delay buffers on the routed leaves
       were tried first on the routed top of run 013 and dropped: the SS
       spread fell from 151 to 79 ps but setup fell from -57.6 to -113.3 ps,
       because every buffer below the common part of the tree takes the 5%
       derate at both ends of a path.
     - Run 022: routed register spread 86 ps at SS and 56 ps at FF
       (``scripts/clock_report.tcl`` and the trim stage), port skew met by
       sign-off. Clock slew on the register file's gated leaves is still
       open.
   * - R14
     - The phase-detector stage missed setup by 57.6 ps at SS, where the plan
       keeps 100 ps for the threshold of revision B. Unit fences put the
       carrier beside its pins, but the stage stayed within 3 ps of its
       placed slack, since 20 levels of logic filled the cycle.
     - high
     - The top's units are fenced for global placement (carrier and capture
       in the east strip, tap update over the middle lanes, distribution in
       the south strip, registers at the north-east end), and one spare
       carrier-loop cycle now registers each symbol's phase error ahead of
       the sum. The loop is 8 cycles against 9.
     - Bench ``test=carrier_loop`` (``FIGURE carrier_loop_cycles 8``), and
       the placed stage slacks of run 019 (+114.4 ps), and
       ``scripts/eco_room.tcl`` on the final top of run 022 (+116.6 ps).
   * - R15
     - Flat timing showed lane-edge hold misses (``u_lane1`` ``rpl_*``
       -23.3 ps at FF) that seemed hidden from the top.
     - medium
     - The views were not the cause: the top's sign-off reported the same
       endpoints within 1 ps of flat timing, and the top's flow had repaired
       hold on estimated wires before the routed clock moved. The trim stage
       repairs hold on the routed parasitics against the same views. The
       views keep the clock pin without slew, since a slew alone would hide
       these misses.
     - Run 017 (view against flat, element by element), and the sign-off of
       the final top of run 022 (hold +4.1 ps).
   * - R16
     - 58 pins over the 320 ps slew limit at SS at the top, on long strip
       nets that setup repair had driven with one wire buffer.
     - medium
     - Placement and global routing buffer nets every 160 um and repair slew
       with a 15% margin at the top; the trim stage repairs slew again on the
       routed parasitics.
     - Sign-off ``electrical`` of the final top passes (run 022).
   * - R17
     - The routed lane was at 49.5% utilization against 48% within a point.
     - medium
     - The lane core is sized for what the tree, hold and port buffers add
       up to detailed routing (growth 1.16, 66.96 x 154.98 um, within the
       10,450 um2 goal).
     - ``check_floorplan`` on the final lane, run 018.
   * - R18
     - The top's own logic was 30,867 cells against the estimate of 14,000,
       and TAPS = 4 was never synthesized.
     - low
     - TAPS = 4 gives 176,000 placed cells against 144,650 at TAPS = 3, so
       TAPS stays 3. The plan gives the cells by unit, and the own count
       check holds the top to 30,900.
     - Run 015, ``make count-cells``.
   * - R19
     - The ECO stages had no measured room: the top's phase-detector stage
       was at -57.6 ps and the lane's error-to-gradient stage at +77.9 ps at
       SS, against 100 ps each.
     - medium
     - The repair stages of both levels work to a 100 ps margin into those
       registers (``stage_margins``, read by the repair stages only), and
       ``scripts/eco_room.tcl`` reports slack and free area on the routed
       databases.
     - Runs 016 and 019.
   * - R20
     - Six mutants survived with only a reading of "no effect".
     - medium
     - ``scripts/mutant_proof.py`` proves two equivalent on their module by
       k-induction (run 014), and the other four on two harnesses of the top
       that hold the logic masking them, the register path and the lane path
       (run 021), under the environment that run 021 lists (a start of
       zeros, reset lengths, hclk of 367 MHz or more, scan_en at 0 on the
       lane path). Each kind of case has a self-test mutant that must be
       found different; CI runs two of them and ``make signoff`` all four.
       The gradient valid flag changes nothing at the ports because an
       unusable window already has a zero gradient; it keeps the accumulator
       and tap clock gates closed through gaps and splices. Since the
       refusal flag has no reset (run 031), the register path runs property
       directed reachability (``abc pdr``) in place of k-induction, with
       ``test_mode`` held at 0 as in the functional mode (run 032).
     - Runs 014, 021 and 032.

   * - R21
     - The final top of run 022 has 40 clock pins over the 60 ps slew limit at
       TT (175.3 ps at ``step_size[0]``). The register file's flops lie beside
       their loads along the north strip, and the tree builder drives each
       last-level net of the gated clock with one BUFx12 over up to 165 um.
     - medium
     - Closed. A clock wire stage on the routed top
       (``flow/clock_wires.tcl``) keeps the loads within 30 um of a slow
       leaf's driver and moves the rest, grouped by distance across the
       leaves of one feed net, to copies of the driver fed from the driver's
       input, whose own driver goes to BUFx24. Two earlier forms removed the
       slew but launched the carrier's gain registers late (-34.5 ps and
       -14.8 ps of setup on the final top); the stage is judged by the
       paths that the moved flops launch.
     - Sign-off ``clocks`` of run 023 passes (run 022: 175.3 ps on 40 pins).
   * - R22
     - ECO 1 on the final top of run 022 adds 465 cells and removes 134,
       against 400 added or moved. The changed cones of the 68 endpoints
       (the phase-error registers and the register read data) are mapped
       again whole.
     - medium
     - ``flow/eco_netlist.py`` now patches base nets in topological order
       against the new netlist with its new registers at zero, by an AND or
       OR with one net of the new cone where that is cheaper than a copy, and
       lists the equal copies of each net that new cells read, so that the
       ECO stage hangs each on the nearest (the core reset's root had cost
       98 ps in a trial). Revision B's flops take clk with a load enable and
       hold 64 - T modulo 64, so that they join a leaf beside the carrier
       and the subtraction leaves the loop stage. ECO 1 adds 330 cells and
       moves none. Sign-off of revision B then failed equivalence, since the
       random simulation of 4,096 words took bit 5 and bit 6 of six
       symbols' phase error for equal (run 023). ``flow/eco_netlist.py`` now
       proves by SAT in Yosys every endpoint that a change reaches or a new
       register feeds, every new register's data input and every pair of
       equal copies that the ECO stage may swap; a failed proof's
       counterexample joins the simulation words and the changes are made
       again, and a proof that is not decided stops the stage. On ECO 1 the
       first round failed on exactly the six bits of run 023 and the third
       proved all 248 pairs (run 024). Endpoints that no change reaches and
       no new register feeds are left to sign-off's equivalence check.
     - ``make check-eco-netlist`` (CI): a revision that differs from its
       base in one input pattern of 2^17 is refused in the first round and
       patched and proved in the second, and with no prover the step
       stops. The ECO stage and sign-off of revision B in runs 022 to 024.
   * - R23
     - The flow's timing sessions read the SDC ahead of the routed
       parasitics, and the SDC's port budgets take the register nearest the
       mean clock arrival when it is read, so the flow picked its reference
       register from unwired arrivals. On the final top of revision A the
       flow timed hold on ``rx_data[69]`` at +15.0 ps at SS, sign-off at
       +4.1 ps; revision B's six flops then moved sign-off's reference
       register, and the path to -2.3 ps, which no stage of the ECO saw
       (run 023 gave the ECO's hold buffers as the cause, which was wrong).
     - medium
     - The ECO stage, the repair stage on a routed database
       (``flow/routed_repair.tcl``, for each ECO and for revision A's top
       after its trim, on the database's own extraction), the final stage,
       ``scripts/clock_report.tcl``, ``scripts/eco_room.tcl`` and the flat
       timing check read the parasitics first. A session of SS alone then
       gives +4.09 ps on revision A and -2.29 ps on revision B, the figures
       of sign-off. Left as they are: trim and the top's clock wire stage,
       whose port repairs the top's repair stage now redoes in the right
       order, and the views stage. With the parasitics read first the
       clock-to-output arcs of the lane's 188 outputs come out 9.8 to
       12.1 ps later at SS (6.9 to 8.0 ps at TT, 5.3 to 5.9 ps at FF), with
       setup and hold arcs unchanged. The top takes those views as inputs
       from its floorplan on, so the change waits for a rebuild of the top.
       Flat timing, which reads no view, stays the judge of the lane edges:
       it meets setup and hold there on every revision.
     - Run 024: sessions of one and two corners on the final tops of
       revisions A and B, against sign-off's ``timing`` reports. Run 025:
       the lane's final stage in the new order left its views unchanged to
       the byte; views written in the new order into a separate folder
       differ as above.
   * - R24
     - With the parasitics read first, flat timing counts the lanes'
       registers into the mean clock arrival and takes a reference register
       12.5 ps ahead of the one the top takes alone: hold on ``rx_data[69]``
       is -8.3 ps at SS flat against +4.1 ps at the top, and four rx_data
       inputs miss (-8.3 to -5.4 ps). The -0.5 ps of runs 022 and 023 came
       from the reading order.
     - medium
     - The repair stage on a routed database holds the ``rx_*`` inputs
       16 ps earlier in its own session (``port_hold_ports`` and
       ``port_hold_extra_ps`` in the settings; sign-off reads the SDC as
       written). The ECOs ran it from run 024 on; revision A's top runs it
       after its trim from run 025 on (20 hold buffers, 3 slew buffers).
     - Flat timing of revision A: -8.3 ps at SS in run 024, met in run 025
       (and B and C in both runs, see the README).

Third review
------------

The changed carrier loop and the specification of revisions B and C were
reviewed from the requirements and the plan alone.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - T1
     - The threshold comparison as first written used the low five bits of
       64 - T alone, so T = 0 masked every symbol but I = Q = -32 and T from
       33 to 63 acted as T - 32.
     - high
     - The plan now gives the seven-bit form, pass = U[6] or (U[5] and c),
       which the RTL of revision B already used.
     - Bench ``test=carrier_loop`` in revision B: the threshold at 0, 63 and
       between, and the ``threshold`` case.
   * - T2
     - The 400-cell limit counts moved cells too, and the ECO 1 total left
       about 26 cells for them.
     - medium
     - The ECO maps the new logic alone and legalizes only the new cells,
       and reports cells added and moved.
     - The ECO runs of revisions B and C.
   * - T3
     - The write rule of PD_THRESHOLD had no end point, so a core reset
       after a write broke it.
     - medium
     - The new value holds until the next write or core reset.
     - Bench ``test=reset_core`` in revision B.
   * - T4
     - The unit estimates of the top sum to 13,500, not 14,000.
     - low
     - The table says so.
     - None needed.
   * - T5
     - The strip wire counts did not match the interface tables.
     - low
     - The sizes now count 50 replay bits per lane, 103 tap bits and the
       symbol buses, at TAPS = 5 and at TAPS = 3.
     - None needed.

Release 1.0 findings
--------------------

A clean clone of release 1.0 (commit 64ed607) with an empty build folder
did not rebuild: the lanes passed with the recorded figures, and the top
stopped at its trim stage with ODB-0390 after the clock wire stage had
handed on 106 router violations. That rebuild and a reading of the
release's flow gave eight findings.
F9 came from the release runs of 1.0.1.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - F1
     - The top's clock tree stage is not repeatable, so each rebuild is a
       new layout: 15,954, 15,956 and 15,957 cells mirrored on one placed
       database in runs 026, 027 and the failed rebuild.
     - high
     - Mended in the flow, not yet through a release run. The stage was
       run twice side by side on run 027's placed top with a snapshot
       after each step: every step up to detailed placement gave equal
       DEF files, and ``optimize_mirroring`` alone differed. Every cell
       that drives a clock net is locked while cells are mirrored
       (``mirror_cells`` in ``flow/common.tcl``). On run 035's placed top
       five runs of the stage gave one database before mirroring and two
       after it (14,332 and 14,333 cells, the buffer ``place2720``
       apart); a session that reads that database mirrors alike every
       time for a given environment, and differently with one more
       variable in it (run 036). The top's stage now mirrors in a second
       session that make starts under ``env -i`` with a fixed set of
       variables (``flow/cts_mirror.tcl``, 4f6ec52). The cause inside the
       tool is not found.
     - Run 036: three make runs of the mended stage on run 035's placed
       top, one with more variables outside make and one from another
       folder, give one ``cts.odb`` (6af42d47...), that of runs 033 and
       035. Not shown on another machine.
   * - F2
     - The clock wire stage hands on 106 router violations and trim then
       stops. The stage had ended on a DRT-1231 stop at the D pin of
       ``u_tap_update.bank[460]``, which its retry (mirroring the cell)
       cleared, and nothing checked the route that followed.
     - high
     - Every stage that routes (route, repair, eco, eco_repair) now ends
       with ``route_detailed`` (``flow/common.tcl``), which fails the stage
       when the router's last violation count or its DRC report is not
       zero. The ECO placement keeps a site free on each side of every new
       or resized cell, so that no new cell abuts a cell whose pins the
       router has already reached. The failed rebuild's database is not
       available here, so the abutment is the cause we found in reading the
       flow, not one we reproduced; the retry stays, and its route is held
       to the same check. Open: the stop came back in run 029, in the top's
       routed repair, at the SI pin of ``u_carrier.g_soft[6].pairs[5]``,
       a register of the base, after 1,214 cells were added with a free
       site beside each, so the free site is not the cure; the retry
       mirrored the register and its route ended with 568 violations
       (mostly M2 shorts between base nets and the new hold buffers' nets
       in the strips), which the route check caught: the stage failed
       there. A route of changes that ends with violations now destroys
       the wires of every signal net that the violation report names,
       base nets too, and routes again, up to two times
       (``route_changes``); the last attempt is still held to the check.
     - ``make check-route-selftest``: a routed lane with a cell placed over
       its neighbour and one router iteration must fail the check (runs
       028 and 031). With one retry the same fault destroyed and routed
       the 17 nets of its 62 violations and still failed, as it must with
       the cells overlapping (run 031). The release runs of runs 028 and
       029 for the routes of every stage. Run 031's top: both routed
       repair rounds (267 and 59 cells added, 782 and 204 nets) routed
       clean at the first attempt, so the retry was not needed there.
   * - F3
     - The GDS carries its write time, so two builds of one layout never
       give one checksum, and the hand-off manifest's checksum names a
       build, not a layout.
     - medium
     - The GDS stage clears the dates of the library and of every structure
       after streaming (``flow/gds_dates.py``), as KLayout does with its time
       stamps off.
     - Run 028: the lane of run 027 streamed twice a minute apart gives one
       checksum. Two clean builds of each level are the release test of
       1.0.1.
   * - F4
     - Hand-off views disagree with sign-off: the views, trim and clock
       wire stages read the SDC ahead of the routed parasitics (R23), and
       the views are optimistic against sign-off per port group.
     - high
     - Every stage that has parasitics now reads them ahead of the SDC.
       ``make view-table`` compares each level's views, alone in a wrapper
       against the level's SDC, with the level timed on sign-off's netlist
       and parasitics, per port group at SS and FF in both modes, and the
       top through the lane views with flat timing at the lane edges; it
       fails on a view more than 5 ps optimistic. On run 027's build it
       failed at both levels (input hold 33.2 ps at SS in the lane, the
       top's ``rst_n`` 410.9 ps). The reading order alone moved the lane's
       output setup from 15.2 to 3.9 ps and its output hold from 1.8 to
       13.2 ps (run 028). ``write_timing_model`` works with the derates
       taken out, the views were written with a sharp clock edge, a single
       clock-to-output arc served both checks, driver delays were counted
       twice, and a latency-free bound has no arc. The views stage now
       measures every check arc, drive delay and early and late output arc
       under sign-off's conditions and writes them over the model's. With
       scalar check arcs the top through the lane views was still up to
       40.2 ps optimistic in setup into the lanes, since the top drives the
       lane pins with up to 321 ps (run 030). The check arcs are now tables
       over the data and clock pins' transitions, measured with ramps and
       anchored at sign-off's drivers, and the clock-to-output arcs tables
       over the clock pin's transition and the load. A bound that ignores
       clock latency between two clocks, as from ``scan_en`` into the
       top's hclk registers, now keeps the capture latency out of the check
       arc, as a bound from a port did.
     - ``make view-table`` on run 027's final databases with the scalar
       views: both levels pass, worst +1.5 ps, lane edges fail (run 028).
       On run 028's final databases with the table views: both levels and
       the lane edges pass, worst 3.5 ps optimistic (run 030). Its
       self-test fails naming the loosened group, as it must: ``win_mem_we``
       on the scalar lane view (run 028), ``cfg_radius`` on the table view,
       10.0 ps optimistic (run 030). Run 031's top, the first built against
       the table views, failed only on ``scan_en`` setup in shift (52.4 ps
       optimistic in A, 54.1 in B and C); with its views written again,
       A, B and C pass everywhere, worst 1.5 ps at the levels and 4.9 ps at
       the lane edges (run 032).
   * - F5
     - The release run needs two sittings, near nine hours.
     - high
     - The plan budgets the longest chain (Build time). The top's clock
       wire, trim and repair stages, each with a detailed route of the whole
       die, are one repair stage with one route; routing runs on 12 threads;
       the checks on the RTL alone run from the start and those of B and C
       do not wait for A's; the top's views, ECO 1's and those of the top
       of C are written beside the longest chain, their three corners side
       by side. Open: the budget still exceeds six hours.
     - Run 028 (stage times), run 029 (in part), and the release runs of
       1.0.1.
   * - F6
     - A repair on a routed database is not timed again after its own
       route, so a miss that it leaves shows first at sign-off.
     - medium
     - ``flow/routed_repair.sh`` runs the repair in rounds: each round
       extracts and times what the last one routed, and the last prints
       what is left. Run 028's top needed a second round: a clock leaf that
       the first round split carried 18.5 ps of wire once routed, which
       neither its old extraction, a bounding-box load nor a placement
       estimate foresees. The nets that the split changes are now timed on
       an RC tree of their pins, which comes within 5.5 ps of the routed
       capture clock there (run 030).
     - Run 028; run 030 (the first round up to its repair on run 028's
       routed top); the next release run for a first round that leaves
       nothing.
   * - F7
     - ECO 1's stage timed the phase-error path at +19.9 ps and the routed
       ECO came out at -130.1 ps (run 025), so its repair spent the stage's
       room.
     - high
     - Base nets that gained or lost a pin kept their old routed
       parasitics, which lack the new branch. The ECO stage now reads the
       base's parasitics without the nets that it changed
       (``flow/spef_drop.py``), after its edits and ahead of the SDC. Those
       nets and its new ones took the wire capacitance of their pins'
       bounding box (run 028), and are now timed on an RC tree of their
       pins (run 030).
     - Run 028: on run 027's final top the estimate is -112.7 ps against
       -130.1 ps routed in run 027 (17.4 ps apart). On run 028's top the
       ECO stage repaired its estimate to +14.7 ps and the routed ECO's
       changed endpoints came out at -4.1 ps (18.8 ps apart), which the
       repair stage then took up. Run 030, with the RC tree: -121.0 ps on
       run 027's top (9.1 ps apart), and +19.3 ps after the repair on run
       028's top, not routed.
   * - F8
     - The README and the release note said that release 1.0 is tagged, and
       that the session ended, where the command was stopped after 7.8 hours
       and the build folder was later found empty.
     - low
     - Each release is named by its commit. The run 027 record, the README
       and the release note say what happened to the command and the folder.
     - None needed.
   * - F9
     - The RTL checks of ``make signoff`` failed in runs 028 and 029: the
       mutant proof ``gradient_valid_high`` did not end within its 1,200 s
       beside the flow (859 and 921 s alone, runs 021 and 027), so it was
       undecided and failed. Run 028's record did not list it.
     - medium
     - The proofs' time-out is one hour (``scripts/mutant_proof.py``); a
       proof that still does not end stays undecided and fails.
     - The RTL checks of the next release run.
