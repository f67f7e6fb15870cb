017: lane-edge hold through the lane views
==========================================

The flat timing of run 013 found hold misses at three lane edges, and the
top's sign-off on the lane views seemed not to show them. We timed the
worst path of each of these edges twice with ``sta`` at the same corner:
once through the lane views, as the top's sign-off reads them, and once
flat, with the lane netlist linked into each lane copy. Both used the
routed top of run 013 and the routed lane of run 010 with their own
views, the sign-off SPEF of each level, and the top's functional SDC with
its 5% derates and 8 ps of hold uncertainty.

::

    views FF u_lane1 rpl_*: hold -22.91 ps, u_lane1/rpl_data[24] to u_distribution.return_data[72]$_DFF_P_
    flat FF u_lane1 rpl_*: hold -23.32 ps, u_lane1/rpl_data[24]$_DFF_P_/QN to u_distribution.return_data[72]$_DFF_P_
    views SS u_lane3 grad_*: hold -10.72 ps, u_lane3/grad_data[80] to u_tap_update.g_sum[5].lane3[0]$_DFF_P_
    flat SS u_lane3 grad_*: hold -9.92 ps, u_lane3/grad_data[80]$_DFF_P_/QN to u_tap_update.g_sum[5].lane3[0]$_DFF_P_

The views show all three misses, on the same registers, within 3.4 ps of
flat timing at both corners.

Where the misses were
---------------------

The sign-off of run 013 timed them too. Its hold endpoints at FF hold 30
misses through ``u_lane1/rpl_*`` (worst -22.9 ps) and one through
``u_lane2/eq_x[6]`` (-2.2 ps), and at SS three through ``u_lane3/grad_*``
(worst -10.7 ps) and ``eq_x[6]`` again (-2.5 ps). The summary line names
only the worst endpoint, and ``hold.rpt`` prints the five worst paths. At
FF these were top paths into scan inputs down to -29.1 ps, and the first
lane edge is the 60th endpoint. At SS it is the 9th. Run 013 quoted only
the summary, so the misses were lost in the reading and not in the views.

Path by path
------------

The worst path at ``u_lane1/rpl_*`` at FF, with early arrivals in ps:

.. list-table::
   :header-rows: 1

   * - element
     - views
     - flat
   * - top clock at ``clkbal_2727026/Y``, which drives the lane clock
     - 249.04
     - 247.99
   * - clock wire, lane tree, clock to output, output buffer
     - 181.09
     - 181.44
   * - of which the view arc (Liberty 178.55 at 1.62 fF, less 5%)
     - 169.61
     -
   * - lane output driver
     - 430.13
     - 429.43
   * - data at ``return_data[72]/D``
     - 478.88
     - 478.48
   * - capture clock at ``CLK``
     - 492.45
     - 492.45
   * - reconvergence pessimism
     - -3.42
     - -3.42
   * - uncertainty and hold time
     - 8.00 + 4.76
     - 8.00 + 4.76
   * - slack
     - -22.91
     - -23.32

The capture side is the same both ways, since the common point of the two
clock paths lies in the top's tree. The top clock arrives 1 ps later in
the views because the view gives clk a fixed pin load of 11.6 fF.

.. list-table::
   :header-rows: 1

   * - lane edge, corner
     - flat (ps)
     - views (ps)
     - views, lane output driver less flat (ps)
   * - ``u_lane1/rpl_*``, FF
     - -23.32
     - -22.91
     - +0.70
   * - ``u_lane2/eq_*``, FF
     - -1.50
     - -2.19
     - -0.40
   * - ``u_lane3/grad_*``, FF
     - +7.39
     - +8.32
     - +1.06
   * - ``u_lane1/rpl_*``, SS
     - +44.20
     - +43.20
     - -0.73
   * - ``u_lane2/eq_*``, SS
     - +0.90
     - -2.49
     - -3.05
   * - ``u_lane3/grad_*``, SS
     - -9.92
     - -10.72
     - -0.69

Why the views match
-------------------

``write_timing_model`` writes one table for each clock to output arc, with
no separate early and late arcs. We timed the lane alone as
``flow/views.tcl`` does and compared the arcs with its arrivals at the
output buffers. The tables follow the late path at nominal delay, with the
sharp clock edge that a port without a driver gets. The session's derates
do not enter them, since views written with early derates of 0.5 and late
derates of 2.0 were identical. The top then derates the whole arc by 5%,
as flat timing derates each cell and net of the lane, and the
``min_clock_tree_path`` and ``max_clock_tree_path`` values do not enter the
data arrival.

Two errors are therefore in every arc, and for hold they cancel. The late
path overstates the early arc, and the missing clock slew understates it.
The top delivers 49 to 54 ps of slew to the clock pins of lanes 1 to 3 at
FF and 75 to 82 ps at SS. Lane alone, at nominal delay, to the falling output:

.. list-table::
   :header-rows: 1

   * - arrival at the output buffer (ps)
     - ``rpl_data[24]``, FF
     - ``grad_data[80]``, SS
   * - early path, sharp clock edge
     - 175.40
     - 295.47
   * - late path, sharp clock edge
     - 181.45
     - 308.15
   * - early path, 50 ps (FF) or 78 ps (SS) clock slew
     - 182.14
     - 312.19
   * - Liberty arc at 4.73 fF, with the port wire
     - 182.39
     - 309.76

A view that keeps the late path and takes the clock slew would therefore
be optimistic for hold. We wrote such views, with ``set_input_transition``
on clk at 50 ps (FF) and 78 ps (SS), and timed the top with them:

.. list-table::
   :header-rows: 1

   * - lane edge, corner
     - flat (ps)
     - views of run 010 (ps)
     - views with a clock slew (ps)
   * - ``u_lane1/rpl_*``, FF
     - -23.32
     - -22.91
     - -16.59
   * - ``u_lane2/eq_*``, FF
     - -1.50
     - -2.19
     - +4.13
   * - ``u_lane3/grad_*``, SS
     - -9.92
     - -10.72
     - +4.95

Fix
---

The views are unchanged. ``flow/views.tcl`` now says why clk must stay
without a slew, and the views that it writes from the routed lane of run
010 are identical to those of run 010 at all three corners. The hold
misses belong to the top, where the next hold repair must include the
lane-edge endpoints.

Not checked: TT, paths into the lanes and the view's setup and hold
checks there, and any path other than the worst of each of the three
edges. Setup from the lane outputs through the views is optimistic by the
missing clock slew (about 7 ps at FF and 17 ps at SS), and the flat setup
slack at those outputs in run 013 is at least 382.7 ps. One probe session that ran
path reports before ``write_timing_model`` wrote arcs 5.4 ps later than
the flow does, and a second attempt did not reproduce it. The flow writes
the model before any report.
