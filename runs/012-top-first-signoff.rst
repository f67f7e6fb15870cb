012: first routed top and its sign-off
======================================

This run took the top to GDS before the leaf balancing of run 011 and the
port buffers of run 010 were in the flow. It was built from the working
copy of that hour, on the views of the first routed lane, and is not
reproducible from a commit, so it stands here for what it showed. The run
that replaced it is run 013.

Global routing repaired setup for 62 minutes and ended at -156.6 ps, and
detailed routing ended with no violations. The sign-off run failed seven
checks. DRC, LVS by tracing, routing, equivalence, the bench and gate
simulation, coverage, power, the levels check and the goals passed.

::

    FAIL  structure    fail unread_input: ... ahb_htrans[0]
    FAIL  crossings    fail unlisted/func: 332 crossings with no [[crossing]] entry: capture_read_address[1] (hclk) to symcap_arm (clk), u_regs.high_half (hclk) to ...
    FAIL  electrical   fail slew/func/SS: 58 pins over; worst _48736_/A 0.4313 ns (at most 0.32)
                       fail port_buffers: 41 ports meet logic with no buffer or pad between: ahb_haddr[0], ...
    FAIL  slack        fail setup/func/SS: -0.10091 ns, u_carrier.coefficient_sin[17]$_SDFF_PP0_/QN to u_carrier.g_soft[1].pairs[11]$_DFF_P_/D
                       fail hold/func/FF: -0.028173 ns, u_distribution.win_data[0]$_DFF_P_/QN to u_distribution.win_data[5]$_DFF_P_/SI; 70 of 7758 endpoints miss
    FAIL  clocks       fail port_skew/func/SS/clk: 0.082656 ns (at most 0.04545), lo_freq[5]$_SDFF_PP0_/CLK at 0.6308, mean 0.5481
    FAIL  ir           fail drop/VDD: 76.336 % (at most 2), 534 mV at delaybuf_17_clk (216.756, 171.99)

Diagnosis
---------

- ``ahb_htrans[0]`` is unread by design: the slave serves SEQ and NONSEQ
  alike. It is now listed under ``[[allow]]`` with that reason.
- The unlisted crossings start at held address bits that synthesis named
  after the wires they drive (``capture_read_address``, ``u_regs.high_half``).
  They belong to the qualified held data of the AHB handshake, and are now
  named in that entry.
- Port buffers and the setup and port skew misses are those that run 010
  and run 011 address.
- The slew misses sit on long nets that setup repair drove with a single
  wire buffer (``wire11141``, BUFx16f, fanout 4).
- The IR map has 4,482 rail nodes below 2%, all in the two rows just below
  and the two rows just above the lane row (y = 17.55, 18.09, 171.99 and
  172.53 um). The lanes' grid halo is 2.16 um, so the M5 and M6 straps of
  the strips stop 2.16 um from each lane, while the rows run to 1.08 um of
  it. The rails of those rows then reach a strap only in the east strip,
  up to 290 um away. Either the halo must shrink to the row halo or the
  rows must stop at the grid halo. This is not yet changed.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack func SS / TT / FF (ps)
     - -100.9 / +90.5 / +192.9
   * - hold slack func SS / TT / FF (ps)
     - -3.8 / -15.1 / -28.2
   * - clock latency / skew / port skew (ps)
     - 548 / 136 / 83
   * - static IR drop (limit 2.0%)
     - 76.3% (VDD), 61.9% (VSS)
   * - power at TT (mW)
     - 156.5, of which the SRAMs and lanes 129.0
   * - placed cells of the top / at all levels
     - 41,403 / 112,677
   * - utilization
     - 74.1%
   * - router and DRC violations
     - 0 / 0

Flat timing (``make flat-timing`` on both routed netlists and each copy's
SPEF) gave the same setup and hold misses, and no lane-edge path failed:

::

    flat SS func: setup WNS -100.9 ps, hold WNS -4.1 ps, ... 41 setup and 2 hold violations
    flat FF func: setup WNS 192.9 ps, hold WNS -28.2 ps, ... 0 setup and 84 hold violations

At FF the lane registers' mean clock arrival lay 4.7 to 58.6 ps after the
top's (lane 3 the latest), which is where the lane-edge hold margin goes.
