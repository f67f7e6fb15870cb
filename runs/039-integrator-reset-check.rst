039: the carrier integrator after a core reset
==============================================

A one-line fault in ``rtl/crx_carrier.v`` passed every bench run of CI at
commit 458e108::

    line 173   old: phase_error <= 56'd0;
               new: phase_error <= 56'd1;

Why no run saw it
-----------------

With the fault, symbol 0 of polarization x holds pe = +1 through the core
reset. In the first cycle after the release it reaches the error sums, so
D_x = 1 once. The gains are at their reset values then (KP 0, KI 0):
P_x = sat16(rnd(1, 4)) = 0 leaves theta as it is, and the integrator starts
at 1 where the specification (plan, Carrier recovery) has 0. Nothing else
changes. ``lo_freq`` is integ[23:8], so the fault shows only when the
integrator's low byte is 0xFF:

* at KI 1 or more every later step is a multiple of 2^KI, so bit 0 never
  carries into bit 8 or into the saturation decision. The threshold check
  of ``test=carrier_loop``, which follows ``lo_freq`` every cycle, runs at
  KI 8;
* the loop-latency check of ``test=carrier_loop`` runs at KI 0, but reads
  only the edge at which ``lo_freq`` first moves, which a start of 1 does
  not change;
* the cases of ``tests/cases`` that close the carrier loop run at KI 3,
  8 or 15.

The check
---------

``run_integrator_reset`` in ``tb/crx_top_tb.sv`` ends ``test=carrier_loop``.
After a core reset it sets KP 0 and KI 0, closes the carrier loop on a
stream of 45-degree symbols (pe = 0, each soft symbol checked against its
centre-tap sample) and puts one sample of Q = 15 at I = 16 on the centre
tap of symbol 1 of polarization x, which gives pe = -1 on that symbol alone.
``lo_freq`` must read 0x0000 from edge 5 to edge n+11 and 0xFFFF at n+12.
Both readings hold only for an integrator that starts at exactly 0. The
records of this run are cleared first, so an edge that they miss reads as
unknown and fails.

Results
-------

By hand with the sign-off's build flags (``build.log.cmd`` of the bench),
seed 1, clk 0.909 ns, hclk 2.5 ns:

.. list-table::
   :header-rows: 1

   * - testbench
     - RTL
     - result
   * - 458e108
     - A with the fault
     - all 12 runs BENCH PASS
   * - this commit
     - A with the fault
     - ``test=carrier_loop`` fails: ``edge 161: lo_freq 0x0000 after one
       phase error of -1 at KI 0, expected 0xFFFF``; the other 11 pass
   * - this commit
     - B and C with the same fault (line 202 of their ``crx_carrier.v``)
     - ``test=carrier_loop`` fails with the same line
   * - this commit
     - A as committed
     - all 12 runs pass (seeds 1, 2 and 3 for ``test=carrier_loop``)

``signoff run --only lock,design,bench,mutants,coverage`` with this
testbench passes for ``crx_top`` (846 s beside three other runs) and
``crx_lane`` (539 s), and ``--only design,bench,mutants,coverage`` for
``crx_top_B``, ``crx_top_C`` and ``crx_lane_C``. The mutant draw gives
what it gave before: each top 29 of 30 and 17 of 20 caught (survivors 6,
91, 102 and 106, proved equivalent in runs 021 and 032), each lane 30 of
30 and 18 of 20.

A weakness of the bench found on the way
----------------------------------------

The check first ran ahead of the threshold check of the same run, which
then failed at edge 292 (``lo_freq 0x0526 fits no use of the symbols``)
for every seed tried. The threshold check had missed edge 291: no process
sensitive to ``clk`` saw its fall at 681.750 ns. A write's end (0.2 ns
after an hclk edge) fell on that edge, and the bench process then began to
wait for a rising edge of ``clk``. Verilator 5.046 with ``--timing`` loses a
change of a clock for every waiter when a process that resumes from a delay
in the same time slot begins to wait on an edge of it. A short bench
shows it: after 2,000 waits of ``@(posedge hclk); #d; @(negedge clk); #0.1``
(d from 0.05 to 0.35 ns) a plain ``always @(posedge clk)`` counter had lost
2 or 3 of 5,500 rising edges; ``wait (clk == 1)`` in place of the edge wait
lost none.

The check now runs last, so the runs ahead of it keep their timing. With a
monitor on every change of ``clk`` and ``hclk`` (by hand, not committed),
none of the 12 runs of A, B and C loses a ``clk`` edge, and
``test=acquire +offset=0`` loses the falling ``hclk`` edge at 277.800 ns
(0.1 ns after a rising ``clk`` edge) in A, B and C, where the bench's bus
model samples ``hready``; it passes. The bench is not changed for this
here, and the item is open in the README.
