028: flow of release 1.0.1, and its first release run
====================================================

A clean clone of release 1.0 (commit 64ed607) with an empty build folder
did not rebuild the top: its clock tree stage mirrored 15,957 cells (15,956
in runs 025 and 027), the clock wire stage stopped on DRT-1231 at the D pin
of ``u_tap_update.bank[460]``, mirrored the cell, routed again and handed on
106 violations, and trim stopped with ODB-0390. This run finds the causes
on run 027's databases, changes the flow (commits 0f10c18 and 95e8d1a) and
starts a release run of the new flow. The machine has 15 cores and 47 GB.

Clock tree stage
----------------

The top's clock tree stage was run twice side by side on run 027's placed
top, with a DEF written after each step:

::

    s1_trunk.def same      s5_setup.def same
    s2_cts.def same        s6_hold.def same
    s3_sram.def same       s7_dpl.def same
    s4_balance.def same    s8_mirror.def DIFF

    [INFO DPL-0020] Mirrored 15955 instances          (both runs; 15,956 in run 027)
    <     - clkbal_237745 BUFx4_ASAP7_75t_L + SOURCE TIMING + PLACED ( 213462 12420 ) N ;
    >     - clkbal_237745 BUFx4_ASAP7_75t_L + SOURCE TIMING + PLACED ( 213462 12420 ) FN ;

The multi-threaded setup and hold repair gave equal databases. Only
``optimize_mirroring`` differed, on four balance buffers of the trunk, which
stand in stacked chains at one x (five against run 027's result). Their
mirror choices tie, and the order in which the tool breaks the ties changes
from run to run. Every cell that drives a clock net is now locked while
cells are mirrored (``mirror_cells``, 505 cells at the top). The stage was
then run three times on the same input:

.. list-table::
   :header-rows: 1

   * - run
     - beside
     - s
     - ``cts.odb`` sha256
   * - 1
     - run 2
     - 503
     - 6c78a69afdb5245f829f2403e41ed8a78786b85a291d80bd97326c2ac81dc0ed
   * - 2
     - run 1
     - 490
     - 6c78a69afdb5245f829f2403e41ed8a78786b85a291d80bd97326c2ac81dc0ed
   * - 3
     - the route check self-test and this run's release run
     - 592
     - 6c78a69afdb5245f829f2403e41ed8a78786b85a291d80bd97326c2ac81dc0ed

All three mirrored 15,748 cells. The stage keeps 8 threads and gains no
single-threaded step.

Route check
-----------

Every stage that routes now ends its detailed route with a check of the
router's last violation count and of its DRC report, and fails the stage
when either is not zero. ``make check-route-selftest`` places a cell over
its neighbour on run 027's routed lane and routes the changed nets with one
iteration:

::

    route fault: _34330_ placed over _34427_, 7 nets routed again in one iteration
    FLOW ERROR: detailed route fault_1: 63 violations counted, 63 listed in build/flowtest/route/reports/fault_1_drc.rpt
    the route check failed as it must

A first form of the case, with the router's full 64 iterations, routed
clean (62 violations after the first iteration, none at the end), so the
check passed it; the case now limits the iterations.

The failed rebuild's database is not available, so its DRT-1231 stop could
not be reproduced. The ECO placement now keeps a site free on each side of
every new or resized cell, so that no new cell abuts one whose pins the
router has already reached.

GDS dates
---------

The GDS stage clears the dates of the library and of its 158 structures
(``flow/gds_dates.py``). The lane of run 027, streamed twice a minute apart
with the stage's command, gives one checksum
(66ef107df824e9cfaae3a7b030d8e960dd1dc9dc4a8981b17478a8e936bc6440). A cut
copy of the GDS stops the script (``record header cut off at byte
100000``).

ECO estimate
------------

The ECO stage read the base's routed parasitics before its edits, so a base
net that gained a load kept a network without the new branch. The stage now
reads them after its edits without the 564 nets that it changed, which take
the wire capacitance of their pins' bounding box with the new ones. ECO 1 on
run 027's final top, up to the stage's estimate:

.. list-table::
   :header-rows: 1

   * - source
     - worst setup of the 85 changed endpoints
   * - ECO stage, release 1.0 (run 027)
     - +19.9 ps
   * - ECO stage, release 1.0.1 (this run)
     - -112.7 ps
   * - the routed ECO of run 027, before its repair
     - -130.1 ps (worst of the design)

The estimate is now 17.4 ps from the routed figure, where it was 150 ps.
With it the ECO stage repairs setup itself, and its repair stage extracts
the routed ECO and prints the slack of the same endpoints again.

View table on release 1.0
-------------------------

``make view-table`` (new) compares each level's Liberty views, alone in a
wrapper netlist against the level's SDC, with the level timed on sign-off's
netlist and parasitics, per port group at SS and FF in both modes; and the
top through the lane views with flat timing at the lane edges. The session
on sign-off's inputs gives the worst setup and hold of sign-off's report to
0.1 ps in all 16 cases. On run 027's build it fails:

.. list-table::
   :header-rows: 1

   * - views
     - checks over 5 ps optimistic
     - worst
   * - ``crx_lane``
     - 120 of 232
     - input hold 33.2 ps at SS (the ``win_*`` groups), output setup 15.2 ps at SS
   * - ``crx_top``
     - 95 of 168
     - ``rst_n`` setup 410.9 ps under its ``-ignore_clock_latency`` budget,
       ``rx_valid`` hold 50.4 ps
   * - lane edges at the top against flat timing
     - 42 of 56
     - ``cfg_*`` setup 39.7 ps, ``win_*`` hold 31.1 ps at SS

Revisions B and C give the same pattern. Run 027's views were written with
the SDC ahead of the parasitics, which explains 9.8 to 12.1 ps of the output
setup (design review R23); the rest is open (``signoff/pending``).

Release run
-----------

``make signoff SIGNOFF_ARGS=--release`` was started at 16:39 UTC on a clone
of 0f10c18 with an empty build folder, beside the clock tree and route
check runs above. The lane's repair stage stopped at once (the clock leaf
flag ``LEAVES=0`` was read as a file name); after the fix (95e8d1a) the same
command was started again in the same folder at 17:20, and the stages up to
route found their inputs unchanged. This run therefore gives stage times,
not the wall time of one sitting.

Revision A's lane, stage times at 12 routing threads:

.. list-table::
   :header-rows: 1

   * - stage
     - run 027 (s)
     - run 028 (s)
   * - synth to place
     - 397
     - 478
   * - cts
     - 232
     - 287
   * - global_route
     - 506
     - 570
   * - route
     - 1,671
     - 1,040
   * - trim (run 027) or repair (run 028)
     - 1,235
     - 932
   * - final, views, gds
     - 154
     - 147
   * - lane in all
     - 4,195
     - 3,454

The stages up to global route ran beside the three clock tree runs and the
route check self-test, so they took longer than in run 027. The repair
stage's rounds:

::

    repair round 1: routed, worst setup 4.0 ps, worst hold 7.1 ps, 0 slew or load violations
    repair round 1: 19 cells added, 3 resized, 46 nets routed again
    detailed route repair_1_1: no violations
    repair round 2: routed, worst setup 11.6 ps, worst hold 10.0 ps, 0 slew or load violations
    repair round 2: nothing to repair

``crx_lane`` and ``crx_lane_B``: SIGNOFF PASS under ``--release`` (29
checks each; record 17 of 17). Setup +11.557 ps at SS, hold +9.935 ps at
FF, 28.97 mW, IR drop 0.52%, utilization 48.3% (run 027: +10.153 ps,
+10.005 ps, 28.96 mW).

ECO 2 on this lane (beside the top's flow, under ``nice``): 84 cells added,
1 removed, 0 resized, 0 moved, 160 nets routed again; eco 1,979 s,
eco_repair 104 s. Its one changed endpoint:

::

    eco: estimate, 1 changed endpoints, worst setup 167.6 ps, worst hold 117.3 ps, 0 slew or load violations
    eco_repair round 1: the ECO's 1 changed endpoints, worst setup 232.6 ps, worst hold 114.7 ps
    eco_repair round 1: nothing to repair

The estimate of this endpoint is 65 ps pessimistic in setup, where the
bounding-box wire load overstates a short net's capacitance; hold is within
2.6 ps.

The view table's lane part on this lane, whose views now read the
parasitics ahead of the SDC (worst optimism in ps over the port groups,
func and shift alike; 136 of 232 checks over 5 ps):

.. list-table::
   :header-rows: 1

   * - corner
     - input setup
     - input hold
     - output setup
     - output hold
   * - SS, run 027's views
     - 2.1
     - 33.2
     - 15.2
     - 1.8
   * - FF, run 027's views
     - 7.4
     - 12.5
     - 2.1
     - 6.0
   * - SS, run 028's views
     - 1.8
     - 33.8
     - 3.9
     - 13.2
   * - FF, run 028's views
     - 6.9
     - 12.2
     - -4.2
     - 11.7

The later clock-to-output of the new order closes the output setup gap
and opens one in output hold by about the same amount, since one delay arc
of the view serves both checks. The input hold arcs are about 34 ps
optimistic at SS.

Views measured under sign-off's conditions
------------------------------------------

Reading the parasitics first did not make the lane's views agree with
sign-off (table above). On run 027's lane, ``write_timing_model``'s own
trace of the hold path into ``win_data[40]`` gives 3.99 ps at the port and
191.07 ps of capture clock, where the same session's ``report_checks``
gives 3.79 ps and 200.6 ps: the model works with the SDC's derates taken
out, and the parent derates no check arc. The clock port had no driver in
that session, so the clock root buffer took 34.0 ps from a sharp edge
against 41.8 ps behind sign-off's BUFx2 (91 ps of slew). The only
clock-to-output arc is the late one, so the parent's early derate of it
cannot reach the early path (``eq_y[5]``: 507.4 ps late, 440.1 ps early
at sign-off). A second timing group of equal kind is dropped by OpenSTA
unless it carries a ``when`` condition. The top's ``rst_n`` is bounded by
``set_max_delay -ignore_clock_latency`` and reaches no captured pin on its
worst path, so the model gave it no arc.

The views stage (commit 8c632a4) now writes the model as before, then
restores the SDC's derates and clock drivers and measures, for each pin and
edge, the setup and hold check from its worst path, the drive delay that
the parent adds at the pin, and the late and early clock-to-output delay at
the port's own load. These are written over the model's values; the early
output arc is a copy of the late table under ``when : "VDD"``. Inputs
bounded without clock latency get a data arc. The test controls are left
free, so the arcs cover the shift paths too.

``make view-table`` on views written this way from run 027's final
databases (worst optimism, ps):

.. list-table::
   :header-rows: 1

   * - level
     - corner
     - release 1.0 views
     - new views
   * - ``crx_lane``
     - SS
     - 33.2 (input hold)
     - 1.0 (``scan_out`` hold)
   * - ``crx_lane``
     - FF
     - 12.5 (input hold)
     - 0.6
   * - ``crx_top``
     - SS
     - 464.4 (``rst_n`` setup, shift)
     - 1.5 (``ahb_hreadyout`` hold)
   * - ``crx_top``
     - FF
     - 290.2 (``rst_n`` setup, shift)
     - 0.8

The session on sign-off's inputs still gives sign-off's worst slack in all
16 cases. The self-test on the new lane view fails as it must:

::

    FAIL crx_lane win_mem_we setup SS func: view 181.8 ps, sign-off 171.8 ps, optimistic by 10.0 ps
    view_table self-test: PASS, the loosened copy failed naming win_mem_we setup

Timing run 027's top on sign-off's inputs with the new lane views against
flat timing leaves the lane edges as follows: hold within 4.4 ps at SS and
FF, output setup within 5.1 ps (``rpl_*`` at FF), input setup 15.9 ps
(``win_*``) to 40.2 ps (``cfg_*``) optimistic at SS and 5.9 to 28.0 ps at
FF. At ``u_lane0/cfg_radius[10]`` the top's slew is 181.6 ps, against about
14 ps from the BUFx2 of the lane's own SDC, and the views' check arcs are
scalar, so they cannot follow the slew. That stays open. The release run of
this record was started before the change, so its top is built against
lane views written only in the new reading order.

Revision A's top in the release run
-----------------------------------

The top was built against the lane views of this run (parasitics first,
before the views change above). Stage times, beside ECO 2 and the lanes'
sign-offs under ``nice``:

.. list-table::
   :header-rows: 1

   * - stage
     - run 027 (s)
     - run 028 (s)
   * - synth to place
     - 581
     - 580
   * - cts
     - 500
     - 617
   * - global_route
     - 1,739
     - 1,879
   * - route
     - 3,623
     - 2,290
   * - wires, trim and repair (run 027) or repair (run 028)
     - 7,609
     - see below

The clock tree stage mirrored 15,682 cells with 506 clock cells held, and
left setup +10.7 ps and hold +9.3 ps on the placement estimate. Global
route ended at setup +7.4 ps and hold -15.9 ps at FF
(``u_lane0/grad_data[72]`` into ``u_tap_update.g_sum[4].lane0[8]``), where
the hold repair stopped with RSZ-0064 after 83 buffers.

The repair stage's rounds:

::

    clock wires: routed, worst register clock slew 154.2 ps at TT, 43 of 3508 pins at or over 60.0 ps, on 7 leaves
    repair round 1: routed, worst setup -8.4 ps, worst hold -14.8 ps, 54 slew or load violations
    repair round 1: 193 inputs held 16.0 ps earlier, worst hold -21.1 ps
    repair round 1: 1173 cells added, 30 resized, 2130 nets routed again
    detailed route repair_1_1: no violations
    repair round 2: routed, worst setup 8.5 ps, worst hold -10.4 ps, 0 slew or load violations
    repair round 2: 22 cells added, 3 resized, 49 nets routed again

Two of the seven slow leaves were the lanes' clock feeds
(``clktrunk_lanes_west_net`` and ``clktrunk_lanes_east_net``), whose lane
clock pins the views give as register clock pins. Each lane then hangs on
a copy of its own. In run 027 those pins were under the limit.
The round 1 repair took 1,139 hold buffers, against 94 in run 027's trim,
for 631 endpoints. After its route the scan inputs of
``store_access_data[16]`` and ``[18]`` missed hold by 10.4 and 5.4 ps, and
round 2 repaired them. The first round had timed the clock wire copies'
new nets without any wire. From commit b0e72b6 they take the bounding-box
load of the ECO stage before the repair: in the first round's session on
this top the worst hold then reads -40.1 ps against -21.1 ps, so the
repair sees what the copies move. That change was not in this run.

The third round found nothing left:

::

    repair round 3: routed, worst setup 12.6 ps, worst hold 9.9 ps, 0 slew or load violations
    repair round 3: 193 inputs held 16.0 ps earlier, worst hold 9.3 ps
    repair round 3: nothing to repair

Repair stage 5,076 s (two routed rounds and a timing round; the second
route ran beside CI), final 197 s, gds 24 s, views 106 s: 10,769 s for the
top's stages against 14,414 s in run 027. The final stage reports setup
+12.6 ps and hold +9.9 ps. ``crx_lane_C`` passed sign-off under
``--release`` (30 checks; setup +8.847 ps, hold +9.804 ps). The layout
pictures of this run's final lane and top are
``runs/pictures/crx_lane_final.png`` and ``runs/pictures/crx_top_final.png``.

ECO 1 on this top
-----------------

Beside the top's sign-off, the ECO stage took 2,287 s (3,046 s in run
027):

::

    eco: estimate, 84 changed endpoints, worst setup -98.4 ps, worst hold -27.8 ps, 0 slew or load violations
    eco: estimate after repair, 84 changed endpoints, worst setup 14.7 ps, worst hold 12.1 ps, 0 slew or load violations
    eco B: 322 cells added, 46 removed, 13 resized, 0 moved, 585 nets routed again
    detailed route eco: no violations
    eco_repair round 1: routed, worst setup -4.1 ps, worst hold 7.3 ps, 1 slew or load violations

The ECO stage now sees the phase-error path fail and repairs it itself
(16 threshold-voltage swaps, one resize, four hold buffers). On the routed
ECO the changed endpoints' worst setup is -4.1 ps against +14.7 ps
estimated, 18.8 ps apart, and hold +15.1 ps against +12.1 ps. The repair
stage printed 20 of the 84 endpoints at first, since a list of names lost
the escapes of the bus brackets; looked up one by one (commit 65dd0ca) on
the same database it times 83 of them (one is gone after a later change)
and gives the same worst figures. Its first round then took 4 cells, 3
resizes and 14 nets to route again; the session ended before that route
finished, so the ECO's final figures, its sign-off and revision C's top are
not part of this run.

``crx_top`` passed sign-off under ``--release`` on this top (30 checks;
levels, goals and record pass): setup +12.599 ps, hold +9.928 ps,
155.87 mW, IR drop 0.87% (run 027: +7.903 ps, +9.671 ps, 155.52 mW). Its
DRC took 4,552 s beside ECO 1.
