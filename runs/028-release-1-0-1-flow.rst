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
     - input hold 32.4 ps at SS (``win_data``), output setup 15.2 ps at SS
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
