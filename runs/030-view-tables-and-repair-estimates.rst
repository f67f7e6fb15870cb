030: check tables in the timing views, and what the routed repair times
=======================================================================

Experiments on run 028's final and routed databases (commit 95e8d1a's
build), beside the release run of run 029, with the flow of commit 8214042
and working copies that followed it. The machine has 15 cores and 47 GB;
the load stood between 15 and 49 while these ran, so no time below is a
budget figure.

Slews at the lane pins
----------------------

Run 027's view table left the lane edges up to 40.2 ps optimistic in setup
into the lanes. A session of run 028's top on sign-off's netlist and
parasitics, with the lane views of that run, gave these transitions at the
lane pins (worst of the four lanes, rise or fall):

.. list-table::
   :header-rows: 1

   * - pins
     - SS worst (ps)
     - FF worst (ps)
   * - ``clk``
     - 25.7
     - 16.4
   * - ``win_*``
     - 302.8
     - 225.8
   * - ``tap_*``
     - 320.9
     - 244.4
   * - ``cfg_*``
     - 209.5
     - 199.8
   * - ``rst_n``
     - 166.8
     - 153.7

The lane's own sign-off drives every input with a ``BUFx2``. The lane alone
on sign-off's netlist and parasitics at SS, with a ramp on its data inputs
in place of that driver, gave these worst slacks of the ``cfg_radius`` group
(ps):

::

    driver      setup   hold
    BUFx2       159.3   41.8
    ramp 20 ps  158.1   43.3
    ramp 180 ps 119.0   78.3

so a scalar check arc, measured at the driver's transition, is 40 ps
optimistic in setup where the top brings 180 ps.

Check tables
------------

The views stage (``flow/views.tcl``) now measures each check arc with ramps
on the pins, at data transitions of 5, 20, 50, 100, 200 and 320 ps and
clock transitions of 10, 30, 60, 100 and 150 ps (through the point 20 ps /
30 ps along each axis, ten timing passes), and writes a table over both.
Clock-to-output arcs become tables over the clock pin's transition and the
load. A first form took the ramps' values as they were. It failed the view
table's lane level at SS: 54 of 232 group checks 5.2 to 6.5 ps optimistic
(input setup and output hold), since the ramps leave out what the SDC's
driving cells do at the lane's own sign-off. The tables are now anchored at
sign-off's drivers: each arc's value with the SDC's driving cells, less the
drive delay that the parent adds at the pin (as before), moved along each
axis by the ramps' change from the transitions that those drivers give the
pins.

``scripts/view_table.py`` with the lane views so written from run 028's
final lane, the top of run 028 on sign-off's netlist and parasitics, and
flat timing of run 028 (``make flat-timing``):

::

    PASS crx_lane: 0 of 232 group checks optimistic by more than 5 ps or without a path through the view, 0 of 8 worst slacks apart from sign-off's report
    PASS lane edges: 0 of 56 checks optimistic by more than 5 ps against flat timing

The worst lane group is ``cfg_radius`` hold at SS, 1.5 ps optimistic. At the
lane edges the worst is ``win_*`` hold at FF, 3.5 ps optimistic, and the
most pessimistic ``grad_*`` hold at SS, 4.6 ps. With the scalar arcs of the
same stage, the edges had failed 42 of 56 checks (run 027's databases).

The top's own views, written by the same stage from run 028's final top
with the new lane views (about 900 s a corner here, beside the release run),
then pass too. The whole check:

::

    PASS crx_lane: 0 of 232 group checks optimistic by more than 5 ps or without a path through the view, 0 of 8 worst slacks apart from sign-off's report
    PASS crx_top: 0 of 168 group checks optimistic by more than 5 ps or without a path through the view, 0 of 8 worst slacks apart from sign-off's report
    PASS lane edges: 0 of 56 checks optimistic by more than 5 ps against flat timing
    view_table: PASS in 361 s

The worst group of ``crx_top`` is ``rx_data`` setup at FF, 1.0 ps
optimistic. The lane edges at SS in the functional mode, worst of four
lanes (ps):

::

    ports   direction  check  lane views  flat    optimism
    win_*   in         setup  204.6       208.5   -3.9
    win_*   in         hold   129.5       126.3    3.2
    tap_*   in         setup  180.2       182.8   -2.6
    tap_*   in         hold   213.0       211.6    1.4
    cfg_*   in         setup  203.2       206.7   -3.5
    cfg_*   in         hold   246.7       244.8    1.9
    rst_n   in         setup  262.6       265.0   -2.4
    rst_n   in         hold   189.9       187.7    2.2
    eq_*    out        setup  234.3       232.0    2.3
    eq_*    out        hold    51.5        55.7   -4.2
    grad_*  out        setup  412.5       411.5    1.0
    grad_*  out        hold    46.0        50.6   -4.6
    rpl_*   out        setup  443.6       442.2    1.4
    rpl_*   out        hold    48.2        51.1   -2.9

The view table's self-test on the table view loosens the setup tables of
one input group by 11.3 ps and must fail naming it:

::

    self-test: 16 setup arcs of cfg_radius loosened by 11.3 ps in build/view_selftest/crx_lane_ss_cfg_radius_loose.lib (the clean view is -1.3 ps against sign-off)
    FAIL crx_lane cfg_radius setup SS func: view 169.3 ps, sign-off 159.3 ps, optimistic by 10.0 ps
    view_table self-test: PASS, the loosened copy failed naming cfg_radius setup

These views are of run 028's layouts; the top of run 028 was built against
that run's scalar lane views. A top built against the new views, and the
check on its release build, are still to come.

Flat timing of run 028
----------------------

``make flat-timing`` on run 028's sign-off netlists and parasitics (run 028
had not reached it):

::

    flat SS func: setup WNS 11.6 ps, hold WNS 5.9 ps, ... met (propagated clocks)
    flat SS shift: setup WNS 4423.8 ps, hold WNS 6.4 ps, ... met (propagated clocks)
    flat FF func: setup WNS 209.0 ps, hold WNS -2.5 ps, setup TNS 0.0 ps, hold TNS -2.5 ps, 0 setup and 1 hold violations, VIOLATED (propagated clocks)
    flat FF shift: setup WNS 5254.6 ps, hold WNS -0.4 ps, setup TNS 0.0 ps, hold TNS -0.4 ps, 0 setup and 1 hold violations, VIOLATED (propagated clocks)

Both misses are ``scan_in[16]`` to ``u_distribution.input_data[98]``. The
top's own sign-off held every endpoint at +9.9 ps or more; flat timing
takes the port budgets' reference register from the lanes' registers too,
as it did for ``rx_data`` in run 024. The routed repair now holds the scan
inputs of the clk chains 16 ps earlier, as it does the sample inputs
(``port_hold_ports`` in ``flow/settings/crx_top.tcl``). Run 028's top
therefore does not meet flat timing at FF; it is not a release.

The routed repair's second round
--------------------------------

Run 028's top needed a second routed round for two scan inputs. On run
028's databases, ``store_access_data[16]/SI`` at FF read +14.7 ps on the
routed top before the repair and -10.4 ps after the first round's route.
Its capture clock came 23.6 ps later than the first round had timed it:
``clkbuf_1_1_0_u_regs.register_clock``, sized to ``BUFx24`` by the clock
wire split, drove three copies 123 to 284 um away, and once routed carried
45.7 fF and 18.5 ps of wire to ``clkbuf_3_5_0_u_regs.register_clock``,
24 um from it; the first round had timed that net on its extracted 10.1 fF
from before the split.

Three ways of timing the split's nets before the route were tried on run
028's routed top (``flow/routed_repair.tcl`` up to its repair, same leaves
and same copies as run 028):

::

    capture clock at store_access_data[16]/CLK, FF     arrival   hold at /SI
    routed top before the split                            296.2 ps  +14.7 ps
    routed after the first round (run 028)                 321.6 ps  -10.4 ps
    split, extracted parasitics kept (as in the flow)      298.6 ps  +12.2 ps  (10.1 fF on the leaf)
    split nets dropped, bounding-box loads                 298.0 ps  +12.9 ps  (45.6 fF on the leaf)
    split nets dropped, placement estimate                 285.8 ps  +25.1 ps  (9.7 fF on the leaf)
    split nets dropped, RC tree of their pins             316.1 ps   -5.3 ps  (47.6 fF on the leaf)

The bounding-box load gives the leaf its routed capacitance but no wire
resistance, so the 18.5 ps of wire are still missing. The placement
estimate, made ahead of the SDC and then replaced by the extraction on the
kept nets, left the dropped nets with their pin capacitance alone, and
``repair_design`` did not estimate them again. The RC tree (``wire_spef``
in ``flow/route_changes.tcl``) writes each changed net as a rectilinear
spanning tree of its pins, 19.3 ohm and 0.2 fF per micron (M5's resistance
in the platform, and the ECO stage's capacitance), into a SPEF that joins
the extraction of the unchanged nets. It comes within 5.5 ps of the routed
capture clock, where the others were 23 to 36 ps short. With the first
round's hold margin of 10 ps, the register would have been repaired to
about +5 ps routed, and the second round would not have been needed for
it.

The routed repair now times the split's nets so (commit 49c3ea7). It
ran on run 028's routed top up to its repair (``ACTION=check``):

::

    spef_drop: 12 of 21 changed nets dropped, 40524 nets kept
    repair round 1: 18 nets changed by the clock wires timed on a wire model
    repair round 1: routed, worst setup -8.4 ps, worst hold -14.8 ps, 54 slew or load violations
    repair round 1: 212 inputs held 16.0 ps earlier, worst hold -20.9 ps

The three changed nets without a model kept only their driver after the
split. 212 inputs now take the extra hold margin (193 before), with the
scan inputs of the clk chains.

A whole first round with its route was not run here: one with the
placement estimate (1,157 cells added, 2,112 nets routed again) was killed
for memory in its detailed route, beside the release run of run 029. That
the second round is gone is for the next release run to show.

ECO 1's estimate
----------------

The ECO stage dropped the parasitics of the nets that it changes and gave
them the capacitance of their pins' bounding box (F7), which left its
estimate of the phase-error path 17.4 ps optimistic on run 027's top and
its repaired estimate 18.8 ps optimistic on run 028's, so the ECO's routed
repair still had to route. Estimates tried on the top of run 027 with
ECO 1, up to the ECO stage's first timing (run 027's routed ECO, without
its repair, was at -130.1 ps there):

::

    bounding-box capacitance (F7)               -112.7 ps
    placement estimate ahead of the extraction  +48.7 ps on run 028's top (the changed nets kept no wire, as above)
    RC tree, 19.3 ohm and 0.2 fF per micron     -118.6 ps
    RC tree, 32.3 ohm and 0.2 fF per micron     -121.0 ps

The ECO stage now times the nets that it changes or makes on the RC tree
with the platform's signal resistance, 32.3 ohm per micron (commit
412e3d9); nets that its repair adds keep the bounding-box capacitance. On
run 028's top, up to the route:

::

    eco: 564 changed nets timed on a wire model
    eco: estimate, 84 changed endpoints, worst setup -106.2 ps, worst hold -26.9 ps, 1 slew or load violations
    eco: estimate after repair, 84 changed endpoints, worst setup 19.3 ps, worst hold 10.8 ps, 0 slew or load violations

against -98.4 ps and +14.7 ps with the bounding-box capacitance, whose
route gave -4.1 ps (run 028). Whether the ECO's routed repair now finds
nothing to route is for the next release run to show.
