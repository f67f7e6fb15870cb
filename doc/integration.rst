Integration notes
=================

Sunflower-CRX is handed over as one hard block, ``crx_top``, which contains
four placed copies of the hardened lane ``crx_lane`` (``u_lane0`` to
``u_lane3``).
The chip places ``crx_top`` alone.
The lane's views are handed over as well, for flat timing and for checks
across the hierarchy.
The function is given in the specification, and the ports and registers in
the interface specification.
These notes give what the chip must provide around the block.

Outline and pins
----------------

The top is 326.16 x 203.58 um (run 019) and routes on M1 to M7.
Its abstract obstructs each of these layers over the whole outline, so chip
wiring may cross the block only above M7.
Signal pins are on M4 on the west and east edges and on M5 on the north and
south edges.
The samples enter the west edge between 1.08 and 19.08 um from the
south-west corner, beside the registers that take them, and ``clk`` enters
at the centre of the south edge.

.. list-table::
   :header-rows: 1

   * - pins
     - dir
     - edge
     - clock
     - budget outside the block
     - load
   * - ``rx_data[191:0]``, ``rx_valid``
     - in
     - west
     - clk
     - 365 ps input delay
     -
   * - ``sym_data[95:0]``, ``sym_valid``
     - out
     - east
     - clk
     - 410 ps output delay
     - 4 fF
   * - ``lo_freq[15:0]``
     - out
     - east
     - clk
     - 500 ps output delay
     - 10 fF
   * - ``hclk``
     - in
     - north
     -
     - clock
     -
   * - ``hresetn``, ``ahb_hsel``, ``ahb_haddr[15:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     - north
     - hclk
     - 1.25 ns input delay
     -
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - out
     - north
     - hclk
     - 1.25 ns output delay
     - 4 fF
   * - ``clk``
     - in
     - south, centre
     -
     - clock
     -
   * - ``rst_n``
     - in
     - south
     - asynchronous
     - see Resets
     -
   * - ``scan_en``, ``test_mode``, ``scan_in[18:0]``
     - in
     - south
     - clk
     - 25% of the clk period
     -
   * - ``scan_out[18:0]``
     - out
     - south
     - clk
     - 25% of the clk period
     - 4 fF
   * - ``scan_in[19]``, ``scan_out[19]``
     - in, out
     - south
     - hclk
     - 25% of the clk period
     - 4 fF

Every input is driven by a ``BUFx2_ASAP7_75t_R`` in the constraints.
The budgets are counted from the mean clock arrival at the block's port
registers at each corner, so the chip times its side of a port against the
clock as it arrives inside the block, insertion delay included.
The minimum delay of every budget is 0 ps.
The test budget is 227 ps in the functional mode and 2.5 ns in shift.

Both streams run without back-pressure.
``rx_data`` is sampled on every rising edge of ``clk``, and the FEC decoder
must take ``sym_data`` only in cycles with ``sym_valid`` high.
The latencies from the samples to the ports are given in the specification,
section Port latencies.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - func period
     - shift period
     - setup uncertainty, func / shift
   * - ``clk``
     - 909 ps (1.1 GHz)
     - 10 ns
     - 27.3 ps / 300 ps
   * - ``hclk``
     - 2.5 ns (400 MHz)
     - 10 ns
     - 75 ps / 300 ps

Hold uncertainty is 8 ps on both clocks in both modes.
Cells and nets carry 5% derates, and the SRAMs 10% because their views are
typical only.
``clk`` and ``hclk`` are asynchronous, and the chip needs no phase or
frequency relation between them.
Every path between the two clocks ends in a synchronizer or in a register
that reads held data after a synchronized toggle, and the constraints bound
it to one clk period with no hold check.

In the functional mode ``scan_en`` and ``test_mode`` must be held at 0.
In shift both are 1 and both clocks run at 100 MHz from the tester.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - clock
     - minimum length
     - assertion and release
   * - ``rst_n``
     - clk
     - 16 clk cycles and 6 hclk cycles (15 ns at 400 MHz)
     - asynchronous assertion, release synchronized inside the block
   * - ``hresetn``
     - hclk
     - 2 hclk cycles
     - released in step with ``hclk``

``rst_n`` may assert at any time, with both clocks running.
It passes a two-flop synchronizer and two more clk flops, so the core reset
asserts and releases on a clock edge.
The constraints bound the paths from the pin to one clk period, with no
hold check.
In shift ``test_mode`` bypasses the synchronizer.
``hresetn`` is used directly as the synchronous reset of the hclk flops, so
it carries the AHB input budget.

A core reset alone (``rst_n`` low, ``hresetn`` high) does the following:

* The data path, loops, registers and sequencers return to their reset
  state. The SRAM contents are kept, but STATUS.CAPTURE_DONE is cleared.
* ``rx_valid`` is ignored, ``sym_valid`` is 0 and ``lo_freq`` is 0.
* The AHB port stays live. A transfer outstanding when the core reset
  reaches the hclk side, and any transfer that starts while that side sees
  the core in reset, ends with an ERROR response.

An AHB reset alone (``hresetn`` low, ``rst_n`` high) does the following:

* Only the AHB port is reset. The data path keeps running and ``rx_valid``
  is still taken.
* ``ahb_hreadyout`` is 1 and ``ahb_hresp`` is OKAY during the reset.
* A transfer outstanding at the assertion is abandoned. A request already
  sent to the clk side completes in the core, and its response is
  discarded.
* A transfer may start in the first hclk cycle after ``hresetn`` rises.

The specification, section Resets, gives the reasoning behind the lengths
and the exact outcome of a transfer that meets a reset.

Lane abstract
-------------

.. list-table::
   :header-rows: 1

   * - item
     - lane
   * - outline
     - 66.96 x 154.98 um (run 018)
   * - routing layers
     - M1 to M6, all obstructed over the whole outline
   * - south edge, M5
     - ``clk`` at the centre, ``rst_n``, ``win_*``, ``rpl_*``, ``scan_en``,
       ``test_mode``, ``scan_in[3:0]``, ``scan_out[3:0]``
   * - north edge, M5
     - ``eq_*``, ``grad_*``, ``tap_*``, ``cfg_radius``
   * - supply pins
     - ``VDD`` and ``VSS`` on the M6 straps, 0.288 um wide at a 5.4 um pitch
   * - port budget
     - 60% of the period outside the lane on every data port (545.4 ps in
       the functional mode)
   * - timing views
     - ``crx_lane_ss.lib``, ``crx_lane_tt.lib``, ``crx_lane_ff.lib``,
       functional mode

The lane ports and their meaning are listed in the interface specification,
section Lane ports.
Every lane port is registered on both sides of the edge.
The two sample SRAMs stand at the south end of the lane.

The top reads the lane's LEF and one timing view per corner.
Each view is written from the routed lane and its SPEF in a session with
that corner alone, because a second corner's clock arrivals leak into the
first one's arcs.
``clk`` has no driver and no input slew in the view.
Each arc follows the late path at nominal delay, and the top derates the
whole arc by 5%.
At the lane edges these two approximations cancel for hold, and run 017 found
the top's hold through the views within 3.4 ps of flat timing.
The views are written with the SDC read ahead of the parasitics.
Read the other way round, as sign-off reads them, the clock-to-output arcs
come out 9.8 to 12.1 ps later at SS and 5.3 to 5.9 ps later at FF, with
setup and hold arcs unchanged (run 025).
Flat timing meets every lane edge of every revision with margin for that.

The view gives the lane's clock insertion delay as its clock tree path.
The top's tree takes the four lane clock pins off the clock net, hangs them
in pairs on two trunk buffers of equal wire, and balances that branch to the
arrival of the top's registers less the insertion delay of the SS view.
Lane flops and top flops are therefore clocked together.
The views of ``crx_top`` carry the top's insertion delay in the same way,
and the chip's tree must balance the block's ``clk`` pin against it.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``.
The top's supply pins are its M7 straps, which run north-south, 0.544 um
wide at a 10.8 um pitch.
Below them the top has M1 and M2 rails and M5 and M6 straps.
Over each lane the M7 straps reach the lane's M6 straps through V6 arrays,
with a grid halo of 2.16 x 0.81 um around the lane.
The M4 rails of the SRAMs take vias from the M5 straps that cross them.

The static drop budget of 3% per rail is shared between the levels, because
their drops add.

.. list-table::
   :header-rows: 1

   * - level
     - share of the 3%
     - measured
     - run
   * - lane
     - 1.0%
     - VDD 0.52% (3.6 mV), VSS 0.42%
     - 027
   * - top
     - 2.0%
     - VDD 0.86% (6.0 mV), VSS 0.91% (6.3 mV)
     - 027

These are sign-off's static figures for revision A. Those of revisions B
and C differ by less than 0.01 of a point.

Scan
----

There are 20 chains.
Each chain runs on one clock, and both of its ends are at the south edge.
Synchronizer flops are left out of the chains.

.. list-table::
   :header-rows: 1

   * - chains
     - level
     - clock
     - flops per chain
   * - 0 to 15
     - lane k holds chains 4k to 4k+3
     - clk
     - 368
   * - 16, 17, 18
     - top
     - clk
     - 1,132 each (1,138 in chain 18 of revisions B and C)
   * - 19
     - top
     - hclk
     - 98

The figures are those of the scan shift run on the routed netlists of
run 027.
For a shift, ``scan_en`` and ``test_mode`` are held at 1 and both clocks are
pulsed at 100 MHz.
The clock gates take their test enable from ``scan_en``.
The shift mode times the tree from ``scan_en`` to every scan flop and clock
gate at both levels, with 25% of the 10 ns period outside the block, so
``scan_en`` can be turned between shift and capture in one shift period.

Revisions
---------

Revision A is the base design.
Revision B is A with ECO 1 in the top, and revision C is B with ECO 2 in the
lane.
Every port, pin, latency and loop length is the same in all three.
The register map differs in one register, given in the interface
specification, sections Address map and Revisions.

.. list-table::
   :header-rows: 1

   * - address
     - register
     - revision A
     - revisions B and C
   * - 0x0028
     - PD_THRESHOLD
     - reserved, reads 0, writes ignored
     - RW, [5:0] T, reset 0

The ID register is the same in every revision.
Software can tell A from B or C by writing PD_THRESHOLD and reading it back.
B and C cannot be told apart from the registers.

Each ECO is a script on a routed database.
The clock tree, the SRAM macros, the ports, the pins and the outline are
frozen, and each ECO adds or moves at most 400 cells per level.
The ECO stage (``flow/eco.tcl``) maps the revision's netlist onto the routed
database of the revision before, with every change proved against the
revision's netlist before it is made (``flow/eco_netlist.py``), places and
routes the changed nets only, and the ECO repair stage
(``flow/routed_repair.tcl``, which also serves revision A's top after its
trim) then repairs slew, setup and hold on the routed ECO's own
parasitics.

.. list-table::
   :header-rows: 1

   * - revision
     - lane database
     - top database
   * - A
     - routed lane (run 018)
     - routed top (run 023), with the repair stage of run 025
   * - B
     - that of A
     - A with ECO 1: 329 cells added, 46 removed, 13 resized, 1 moved (run
       025). The six flops of PD_THRESHOLD join the leaf
       ``clknet_leaf_13_clkroot_east_net_regs`` and are spliced into
       chain 18 at five places, so that chain grows from 1,132 to 1,138
       flops (9,388 in all, run 027).
   * - C
     - A with ECO 2: 84 cells added and 1 removed, no flop (runs 024 and
       025).
     - that of B, streamed out with the lanes of C, with timing views
       written with the lane views of C

Hand-off views
--------------

``make handoff REV=A``, ``REV=B`` or ``REV=C`` empties
``build/handoff/REV/`` and copies the views of each level into
``build/handoff/REV/LEVEL/``.
For revision A it first writes the top's timing views.
Revisions B and C must have been built by ``make eco REV=B`` and then
``make eco REV=C``.
The target stops at the first file that is missing or empty.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``final.gds``
     - layout. The SRAM cells are empty, because the SRAMs have abstracts only.
   * - ``LEVEL.lef``
     - abstract with pins and obstructions
   * - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - timing views in the functional mode, one corner per session
   * - ``final.v``
     - routed netlist
   * - ``final.spef``
     - parasitics from OpenRCX. One file serves SS, TT and FF, because the
       kit's extraction rules have one RC corner.
   * - ``final.sdc``
     - functional constraints as the flow wrote them after routing
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - the committed constraints of each mode

``build/handoff/REV/manifest.tsv`` lists every file with its sha256, the
folder it was copied from and the commit.
The commit carries ``+changes`` when the checkout differs from it outside
``runs/``, ``doc/`` and ``README.md``.

.. list-table::
   :header-rows: 1

   * - revision
     - ``crx_lane`` from
     - ``crx_top`` from
   * - A
     - ``build/crx_lane``
     - ``build/crx_top``
   * - B
     - ``build/crx_lane``
     - ``build/rev/B/crx_top``
   * - C
     - ``build/rev/C/crx_lane``
     - ``build/rev/C/crx_top``

The top of revision C has the netlist, parasitics, SDC and abstract of
revision B. Its GDS holds the lanes of revision C, and its timing views are
written with the lane views of revision C.
Figures that touch the SRAMs rest on typical-only views and are estimates.
