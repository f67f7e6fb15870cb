029: clean release run of commit 3d4600e
=========================================

``make signoff SIGNOFF_ARGS=--release`` on a fresh clone of commit 3d4600e
with an empty build folder, started 2026-12-26T22:30:01Z on a machine of 15
cores and 47 GB. It ran beside the experiments of run 030 (load up to 49,
and one of them killed for memory), so its stage times are not budget
figures. It ended after 16,651 s with status 2: the lanes of revisions A,
B and C signed off, and the top's routed repair failed its route check.

Lane of revision A
------------------

::

    synth 64  floorplan 24  pdn 53  global_place 152  place 81  cts 258
    global_route 723  route 1494  repair 1188  final 121  views 148  gds 12     (s; 4,318 in all)

``crx_lane`` SIGNOFF PASS under ``--release`` (29 checks; frozen, antenna,
rebuilt, levels and faults not applicable): setup +11.557 ps, hold
+9.935 ps, 28.967 mW, IR drop 0.52%, die 10,377.46 um2. These are run
028's figures to the last digit.

Run 028 built the lane from an empty folder too, at commit 0f10c18, whose
lane flow is the same. The two builds give equal databases after every
stage that was compared and equal GDS:

::

    cts.odb, route.odb, repair.odb, final.odb     one checksum each in runs 028 and 029
    final.gds   2fab5c31f94138a7110a3b6f406b47d3eb2a133198d341b78d69e5be27b1757f   (runs 028 and 029)

``crx_lane_B`` SIGNOFF PASS under ``--release`` (29 checks).

Lane of revision C
------------------

ECO 2 on the rebuilt lane: estimate +167.6 ps on its one changed endpoint,
the router's last count zero, and the repair stage timed the routed ECO at
+232.6 ps and found nothing to repair (setup +8.8 ps, hold +9.9 ps over the
lane). Its GDS equals run 028's:

::

    rev/C/crx_lane/final.gds   4fa96a2e3242dd40e4ae918f2a3a0e67d7fc7f34c90291673d5e822fb6d1de51   (runs 028 and 029)

The ECO stage took 4,136 s beside the top's flow and the experiments (1,979 s
in run 028). ``crx_lane_C`` SIGNOFF PASS under ``--release`` (30 checks,
the frozen check among them): setup +8.847 ps, hold +9.804 ps, 29.03 mW,
setup and hold as in run 028.

RTL checks
----------

The RTL checks, which run from the start, failed:

::

    gradient_valid_high: undecided, Command '['sby', '-f', 'proof.sby']' timed out after 1200 seconds
    FAIL: gradient_valid_high

The proof took 859 s and 921 s alone (runs 021 and 027) and did not end
within its 1,200 s beside the flow here or in run 028, whose record missed
it. The proofs now have an hour (commit 8214042, design review F9). The
other proofs, their self-tests, the four-state run and the reset path
check passed.

Top of revision A
-----------------

::

    synth 75  floorplan 35  pdn 104  global_place 396  place 108  cts 746  global_route 2641  route 3233

The clock tree stage held 502 clock cells while it mirrored 15,887 cells.
The top was placed against the lane views of this flow (commit 8c632a4),
which differ from run 028's, so its layout is its own: after global route
and its repair the worst setup was -22.4 ps on the carrier
(``u_carrier.g_soft[5].pairs[24]`` to ``sym_data[60]``; +7.4 ps in run 028)
and the worst hold +4.3 ps (-15.9 ps in run 028). Detailed routing began
without the timing nearly met, as the scripted run does; the routed repair
is the stage that closes it.

The route ended with the router's count at zero. The repair stage (the
flow of 3d4600e, with bounding-box loads on the clock copies' new nets)
split seven slow leaves in its first round, as in run 028, and timed the
routed top at setup -22.8 ps and hold -19.2 ps (-8.4 and -14.8 ps in run
028). It added 1,214 cells and resized 74, and routed 2,395 nets again.
That route stopped:

::

    [ERROR DRT-1231] Pin u_carrier.g_soft\[6\].pairs\[5\]$_DFF_P_/SI does not have access point
    repair_1: route attempt 1 stopped at u_carrier.g_soft\[6\].pairs\[5\]$_DFF_P_, mirrored to MY, its nets are routed again

This is the stop of release 1.0's failed rebuild (F2), on a register of
the base, after a repair that kept a site free beside every new and
resized cell. So that free site does not prevent it. The retry mirrored the
register and routed again:

::

    FLOW ERROR: detailed route repair_1_2: 568 violations counted, 568 listed in build/crx_top/reports/repair_1_2_drc.rpt
    make signoff: status 2 in 16651 s

The router stood at 568 violations from its first iterations to its 64th:
270 shorts, 153 metal spacing, 99 end-of-line keep-out and 46 cut and
end-of-line spacing, 412 of them on M2, most between nets of the base and
the new hold buffers' nets in the south strip (``u_distribution``, the
window buses) and the north strip. The route check stopped the stage there,
as F2 requires, instead of handing the violations on; so the top, ECO 1,
the tops' sign-offs and the own checks of A, B and C were not reached. Run
028's first round had added 1,173 cells in the same strips and routed
clean. The lane's builds above are the run's result.

The repair stage ran from about 01:44 to 03:07 (attempt 1 stopped at 40%
of the router's third iteration, attempt 2 ran all 64). The flow since
(commits 49c3ea7 and 412e3d9) times the split's nets and the ECO's on an
RC tree, and holds the scan inputs with more margin, so the next release
run will again be a new layout of the top.
