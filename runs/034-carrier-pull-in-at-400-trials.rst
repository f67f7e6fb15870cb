034: carrier pull-in at 400 trials, and the testbench's core reset pulse
========================================================================

Run 032 gave the pull-in range from 40 trials per offset, and at KP 7 its
figure of 120 ``lo_freq`` units fails in about one trial in 25, which 40
trials show only now and then. We ran 400 trials at each limit. The
specification (Carrier recovery) and the README now give 110 at KP 7, and
keep 100 at KP 6 and 80 at KP 8. The design and the layout are unchanged.

Pull-in trials
--------------

``tools/carrier_pullin.py`` on the reference model at 063b206, with the
conditions of run 032 (CARRIER_GAIN = KP | 2 << 8, CTRL = 2, taps at reset,
random QPSK of ``|I| = |Q| = 16``, 1 LSB of noise, a random starting phase,
offsets alternating in sign, 15,000 cycles, lock when ``lo_freq`` lies within
10% + 8 units of the offset and 99.9% of the next 1,000 cycles decode). Each
line ran with ``--trials 400 --noisy-offsets --jobs 4`` under ``nice``,
beside the release run of run 035.

.. list-table::
   :header-rows: 1

   * - KP
     - offset (``lo_freq`` units)
     - seed
     - locked
     - seconds
   * - 6
     - 100
     - 100000
     - 400 of 400
     - 803
   * - 7
     - 110
     - 200000
     - 400 of 400
     - 787
   * - 8
     - 80
     - 300000
     - 400 of 400
     - 689
   * - 7
     - 120
     - 400000
     - 384 of 400
     - 635

The 16 misses at 120 all settled on a false lock on the other side of zero,
about 430 units away, for example::

    1.0   7     120     384     400  +120->-310 -120->+316 +120->-316 +120->-305 -120->+301 -120->+308

The 5 LSB figures of the specification (20 trials at each of 60, 80 and
100 units, every KP) are still those of run 032. The trials ran on the
model, not on the RTL.

Core reset pulse of the testbench
---------------------------------

The testbench's ``minimum_core_reset()`` took the larger of 16 clk and
4 hclk cycles, 14.5 ns at its clocks (clk 0.909 ns, hclk 2.5 ns), under
the specification's minimum of 16 clk and 6 hclk cycles (run 032). Commit
8b919ac makes it the larger of 16 clk and 6 hclk cycles, 15.0 ns (15.6,
16.2 and 16.8 ns at hclk 2.6, 2.7 and 2.8 ns). The four tests that take
the minimum pulse follow it: a core reset ending a capture, a reset just
before the address phase, the refused-read sweep and ``reset_both``.

.. list-table::
   :header-rows: 1

   * - check (8b919ac)
     - A
     - B
     - C
   * - ``signoff run --only design,bench``
     - 14 of 14, 16 of 16 (124 s)
     - 14 of 14, 16 of 16 (137 s)
     - 14 of 14, 16 of 16 (151 s)
   * - ``reset_core``, ``reset_ahb``, ``reset_both`` at hclk 2.6, 2.7, 2.8 ns
     - BENCH PASS
     - BENCH PASS
     - BENCH PASS

The refused-read sweep covers 146 points at hclk 2.5 ns, and 166, 158 and
164 at 2.6, 2.7 and 2.8 ns, every point a two-cycle ERROR response.

Not covered: at hclk 3.4 ns ``reset_core`` stops with Verilator's
``Missed a time slot`` right after its phase sweep, with the old pulse and
the new alike, and its cause is not found. No test therefore runs at an
hclk slow enough for the sixth hclk cycle to matter. The 20 clk pulse of
the transfer-phase sweep falls under 6 hclk cycles above hclk 3.03 ns,
which no test reaches.
