013: top to GDS with leaf balancing, and its sign-off
=====================================================

This is the committed flow from synthesis to GDS at the top, with the port
buffers of run 010 and the leaf balancing of run 011, on the views of the
signed-off lane. Global routing repaired setup for 45 minutes and ended at
-33.6 ps with hold at +8.7 ps, and detailed routing ended with no
violations after 30 minutes on 8 threads. The sign-off run was made with
``--record``.

::

    SIGNOFF FAIL crx_top (not signed off): 25 passed; failed: ir, slack, clocks, electrical

The unread ``ahb_htrans[0]``, the unlisted crossings and the port buffers
of run 012 now pass. DRC, LVS by tracing, routing, equivalence, the bench
and gate simulation on the routed netlist, coverage, power, the levels
check and the goals passed.

::

    fail setup/func/SS: -0.057574 ns, sym_data[6]$_SDFF_PP1_/QN to u_carrier.total_carry[2]$_SDFF_PP0_/D; 55 of 7762 endpoints miss
    fail hold/func/FF: -0.039681 ns, u_distribution.return_data[113]$_DFF_P_/QN to u_distribution.win_data[133]$_DFF_P_/SI; 289 of 7758 endpoints miss
    fail port_skew/func/SS/clk: 0.073115 ns (at most 0.04545), u_distribution.win_data[78]$_DFF_P_/CLK at 0.7118, mean 0.6387; 5 of 309 port registers over
    fail drop/VDD: 82.995 % (at most 2), 581 mV at clkbuf_4_11_0_clk_regs (216.648, 171.99)
    fail slew/func/SS: 58 pins over; worst _39386_/Y 0.43 ns (at most 0.32)

Clock spread after routing
--------------------------

The leaf balancing brought the register leaves within 60 ps on estimated
parasitics, but the routed tree spreads further (``scripts/clock_report.tcl``
on the final database and its SPEF):

.. list-table::
   :header-rows: 1

   * - top registers
     - SS (ps)
     - FF (ps)
   * - after balancing, estimated
     - 730 to 794
     - 450 to 530
   * - routed and extracted
     - 605 to 756 (mean 679)
     - 379 to 493 (mean 422)

The balance was made at SS on clock wires estimated at M5, and the router
took other layers and detours, so the delay buffers no longer match their
branches. The setup and hold misses and the port skew come from this
spread. The next pass balances on the routed parasitics, and at both
corners, in an ECO stage on the routed database.

Flat timing
-----------

``make flat-timing`` on both routed netlists, each lane copy with its own
SPEF:

::

    flat SS func: setup WNS -57.6 ps, hold WNS -23.2 ps, setup TNS -1083.1 ps, hold TNS -222.2 ps, 58 setup and 24 hold violations
    flat FF func: setup WNS 158.2 ps, hold WNS -39.7 ps, setup TNS 0.0 ps, hold TNS -5803.3 ps, 0 setup and 391 hold violations

The lanes' flops sit within 1.2 ps of the top's mean arrival at SS for
lanes 0 to 2 and 33.6 ps early for lane 3, and 3 to 13 ps late at FF.
Setup met at every lane edge, at least +154.7 ps (``tap_*`` into lane 0 at
SS). Hold missed at three lane edges: ``rpl_*`` of lane 1 by 23.3 ps at FF,
``grad_*`` of lane 3 by 9.9 ps at SS and ``eq_*`` of lane 2 by 1.5 ps at FF.
The worst setup slack of each loop stage at SS:

.. list-table::
   :header-rows: 1

   * - stage
     - setup slack at SS (ps)
   * - tap-update loop, gradient return
     - +382.7
   * - tap-update loop, sum and accumulate
     - -2.0
   * - tap-update loop, broadcast
     - +154.7
   * - tap-update loop, tap load
     - +581.9
   * - carrier loop
     - -40.1

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 012
     - run 013
   * - setup slack func SS / TT / FF (ps)
     - -100.9 / +90.5 / +192.9
     - -57.6 / +127.3 / +187.1
   * - hold slack func SS / TT / FF (ps)
     - -3.8 / -15.1 / -28.2
     - -23.2 / -25.1 / -39.7
   * - clock latency / skew / port skew (ps)
     - 548 / 136 / 83
     - 639 / 147 / 73
   * - clock slew at TT (ps, limit 60)
     - 45.6
     - 56.2
   * - static IR drop VDD (limit 2.0%)
     - 76.3%
     - 83.0%
   * - power at TT (mW)
     - 156.5
     - 159.6
   * - placed cells of the top / at all levels
     - 41,403 / 112,677
     - 42,442 / 112,677
   * - utilization
     - 74.1%
     - 74.3%
   * - router and DRC violations
     - 0 / 0
     - 0 / 0

The scan shift check passed on the routed netlists with the lanes linked
in: 20 chains and 9,326 flops, chains 0 to 15 of 368 flops through the
lanes, 16 and 17 of 1,113, 18 of 1,114 and the hclk chain 19 of 98. The
floorplan check passed at the top once its chain trace followed up to 64
buffers, since hold fixing had put more than eight on some scan paths.

Not run: an ECO stage on the routed database. The IR fix of run 012 is not
in the flow yet.
