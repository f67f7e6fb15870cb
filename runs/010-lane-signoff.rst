010: lane clock tree, routing and sign-off
==========================================

The lane was carried from the placement of run 008 through clock tree
synthesis, global and detailed routing, extraction, GDS and its timing
views, and then through the full sign-off at both modes and all three
corners. The second run gave SIGNOFF PASS.

Clock tree
----------

The first tree, with sink clusters of at most 20 flops and 40 um, had its
flops between 475 and 550 ps at SS, but the two SRAMs hung on the root net
at 126 ps:

::

    Clock clk
      529.9 source latency memory_write$_SDFF_PN0_/CLK ^
     -244.3 target latency u_smem0.u_macro/clk ^

The flow takes the SRAM clock pins off the net before the tree is built
and hangs each on the nearest register leaf afterwards. The leaf search
first matched no net name, so the SRAMs went back to the root, and a
second version matched any net ending in ``_clk`` and put ``u_smem0`` on a
leaf behind the arm 2 tap clock gate. The log line of each run showed it,
and the search now strips the known leaf prefixes and compares the rest
with the SRAM's own clock net. Both SRAMs are now on ``clk_regs`` leaves.

The post-tree SDC was also read after the M5 clock wire setting, which the
platform's RC script then overwrote, so the first figures carried 51
ohm/um clock wires. With that fixed we compared three trees on the same
placement (own script ``scripts/clock_report.tcl``, one corner a session,
estimated parasitics):

.. list-table::
   :header-rows: 1

   * - tree
     - free flops at SS (ps)
     - gated flops at SS (ps)
     - gated at FF vs free mean (ps)
   * - clusters of 20 and 40 um, levels balanced
     - 264 to 300
     - 244 to 252
     - -19
   * - automatic clusters, levels balanced (kept)
     - 276 to 303
     - 270 to 298
     - -10
   * - clusters of 10 and 20 um
     - 275 to 309
     - 270 to 278
     - -13

On the routed and extracted lane the flops lie between 244 and 272 ps at
SS (mean 255) and between 133 and 157 ps at FF (mean 144).

Routing
-------

Global routing used 18.8% of M2 to M6 with no overflow. Filler placement
first stopped with ``[ERROR DPL-0050] No fillers found for RVTN``, since
every gap needs a filler of its neighbours' implant, so the list now holds
fillers and decaps of all three thresholds. Detailed routing ended with
``Number of violations = 0`` after 11 minutes on 8 threads.

Sign-off
--------

The first full run failed three checks:

::

    FAIL  structure    fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
    FAIL  electrical   fail port_buffers: 5 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], scan_out[2], scan_out[3], win_splice
    ERROR record       error run: runs/signoff.csv has no row for crx_lane

The lane declares ``test_mode`` with the other test ports but has no reset
synchronizer to bypass, so signoff/crx_lane.toml lists it under
``[[allow]]`` with that reason. The flow never buffered its ports, and most
had a buffer only because repair put one there. The placement stage now
runs ``buffer_ports`` on inputs and outputs before electrical repair. The
second run was made with ``--record``, which wrote runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - second run
   * - verdict
     - FAIL
     - PASS
   * - setup slack func SS / TT / FF (ps)
     - +8.5 / +164.1 / +208.1
     - +10.9 / +147.6 / +195.1
   * - hold slack func FF / SS (ps)
     - +5.7 / +18.9
     - +6.6 / +17.5
   * - setup slack shift SS (ps)
     - +3,449
     - +3,422
   * - clock skew / port skew (ps)
     - 25.5 / 12.0
     - 25.6 / 11.7
   * - clock slew at TT (ps, limit 60)
     - 42.9
     - 42.7
   * - static IR drop (limit 1.0%)
     - 0.47%
     - 0.49%
   * - power at TT (mW)
     - 28.9
     - 29.0
   * - placed cells / cell area (um2)
     - 25,456 / 3,334
     - 25,552 / 3,325
   * - utilization (cells, taps and SRAMs over the core)
     - 49.5%
     - 49.5%
   * - wire length (um) / vias
     - 126,840 / 233,800
     - 127,267 / 234,654
   * - router and DRC violations
     - 0 / 0
     - 0 / 0

The SRAM timing and power rest on typical-only views and are estimates.
Sign-off checks LVS by tracing the GDS's metal to the cells' pins, since
the kit has no LVS deck. Utilization rose from 48.1% at placement to 49.5%
with the tree, hold buffers and port buffers.
