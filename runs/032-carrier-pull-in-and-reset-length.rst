032: carrier pull-in trials, the minimum core reset, and two own checks
=======================================================================

Two statements of the specification were false as written and are mended
in the documents (commit 2681ef4): the carrier pull-in range, and the
minimum length of ``rst_n``. The design, its layout and the testbench are
unchanged. The same commits mend the two own checks that run 031 left in
``signoff/pending``: the top's view on ``scan_en`` (e1b6802) and the proof
of mutant ``regs_refused_start`` (4428ca2, then a72c3ba).

Carrier pull-in
---------------

``tools/carrier_pullin.py`` drives the reference model: after a core reset
CARRIER_GAIN = KP | 2 << 8 and CTRL = 2 (carrier loop on, adaptation off,
taps at their reset values); both polarizations carry random QPSK of
``|I| = |Q| = 16`` on the on-time sample, rotated by the offset from a random
starting phase, with Gaussian noise on each part. After 15,000 cycles
``lo_freq`` is read. A trial locks when ``lo_freq`` lies within 10% + 8
units of the offset and at least 99.9% of the symbols of the next 1,000
cycles decode (99% at 5 LSB of noise, where the noise alone costs up to
1%; a false lock decodes about 25%). Offsets alternate in sign, 40 trials
per point at 1 LSB of noise and 20 at 5 LSB. The whole run,
``python3 tools/carrier_pullin.py --jobs 6``, took about 25 minutes beside
other work; its table, trials that locked out of 40:

.. list-table::
   :header-rows: 1

   * - offset (``lo_freq`` units)
     - KP 6
     - KP 7
     - KP 8
   * - 60, 70, 80
     - 40 each
     - 40 each
     - 40 each
   * - 90
     - 40
     - 40
     - 39
   * - 100
     - 40
     - 40
     - 37
   * - 110
     - 33
     - 40
     - 35
   * - 120
     - 17
     - 40
     - 37
   * - 130
     - 7
     - 24
     - 29
   * - 140
     - 0
     - 18
     - 28
   * - 150
     - 0
     - 10
     - 25
   * - 160
     - 0
     - 2
     - 19
   * - 170
     - 0
     - 0
     - 15

Every trial locked up to 100 units at KP 6, 120 at KP 7 and 80 at KP 8,
the figures that the specification now gives. Each of the 465 trials
that did not lock settled 411 to 448 units from its offset, on the other
side of zero (+90 to -352, -160 to +273, +170 to -265). At 5 LSB of noise all 180 trials at 60, 80 and 100 units
locked at every KP, with at least 99.08% of the symbols decoded.

The earlier figures (120, 140 and 160) came from a few seeds at one
starting phase. The loop is the specified one: the RTL follows the loop
equations bit for bit, so the model's figures hold for the RTL; the trials
were not run on the RTL here.

Minimum core reset
------------------

``rst_n`` must now stay low for 16 clk and 6 hclk cycles (15 ns at
400 MHz). The derivation under Minimum reset lengths counts the whole
handshake from the core reset's assertion: 3 hclk periods for the hclk
side to see the reset and clear the request, 3 clk periods for the clk
side to follow it with its acknowledge, 1 hclk period for the hclk
synchronizer's first stage to take that acknowledge, and one more hclk edge
that must still take the core reset, since CHECK reads it through the
reset synchronizer two edges after that. With the core reset lasting at
least one clk period longer than ``rst_n``, ``rst_n`` needs
5 hclk + 2 clk periods, 14.3 ns at the rated clocks; 6 hclk cycles cover
that when hclk is at most half of clk, and 16 clk cycles when it is faster.

Mutant ``regs_refused_start``
-----------------------------

The refusal flag has no reset since run 031, so a difference in it lasts,
and k-induction starts from states that no reset reaches: undecided at 24,
32 and 40 cycles in run 031, and at 24 here with resets of 18 cycles. The
register path now runs property directed reachability (``abc pdr``) on
the same miter (the refusal without its start term), hclk levels of up to
3 proof steps (a period of up to 3 clk cycles) and free ``hresetn``:

.. list-table::
   :header-rows: 1

   * - later resets of ``rst_n``
     - ``test_mode``
     - verdict
   * - 16 clk cycles
     - free
     - different, a trace from reset of 134 steps
   * - 17 clk cycles
     - free
     - different, 107 steps
   * - 18 clk cycles
     - free
     - equivalent, 177 s
   * - 16 clk cycles, hclk period of up to 2 clk cycles
     - free
     - equivalent
   * - 16 clk cycles
     - held at 0
     - equivalent, 178 s through the script

Both traces that differ raise ``test_mode`` while ``rst_n`` is high for one
clk cycle between two resets, so the release passes the reset
synchronizer's bypass and the core reset falls for one cycle; an
acknowledge given in reset then reaches CHECK while the synchronized reset
is low, and the design answers OKAY with the old read data where the
mutant, whose refusal flag was set meanwhile, answers ERROR. With
``test_mode`` at 0 a release that short never leaves the synchronizer, so
these traces do not bear on the minimum reset length; only a tester drives
``test_mode``, and the functional mode holds it at 0. The register path
therefore holds ``test_mode`` at 0, with later resets of 16 clk cycles,
the least that the minimum allows at any hclk. The self-test mutant
``regs_refused_always`` is found different under the same environment
(75 s, step 53).

Own checks
----------

Mutant proofs, ``make rtl-checks`` on a clean clone of a72c3ba, under
``nice`` beside the release run of this session: PASS in 1,537 s.

.. list-table::
   :header-rows: 1

   * - case
     - verdict
     - time (s)
   * - ``filter_valid_reset``
     - equivalent (k-induction)
     - 38
   * - ``tap_arm_gate``
     - equivalent (k-induction)
     - 209
   * - ``regs_refused_start``
     - equivalent (PDR, ``test_mode`` held at 0)
     - 172
   * - ``gradient_valid_high``
     - equivalent (k-induction)
     - 559
   * - ``lane_request_reset``
     - equivalent (k-induction)
     - 54
   * - self-tests ``tap_write_enable``, ``regs_refused_always`` (PDR),
       ``gradient_usable_high``, ``lane0_request_reset``
     - different, as each must
     - 7, 106, 163, 128

The four-state simulation and the reset path check passed in the same run.
An earlier clean clone with the register path at 18-cycle resets and
``test_mode`` free (4428ca2) passed too, in 1,561 s.

View table, on run 031's databases and sign-off reports: the top's views of
A, B and C were written again with ``flow/views.tcl`` of e1b6802
(``make LEVEL=crx_top -o final views``, ``make eco-views REV=B``,
``make top-views-C``; 1,053 s for the three), the lane views are run 031's
(the lane's SDCs bound no clock pair, so the change does not reach them),
and ``make view-table``, ``view-table-B`` and ``view-table-C`` passed:

.. list-table::
   :header-rows: 1

   * - revision
     - lane groups
     - top groups
     - lane edges against flat timing
     - ``scan_en`` setup, shift, SS: view / sign-off (ps)
   * - A
     - 0 of 232 failed, worst optimism 1.5 ps
     - 0 of 168 failed, worst optimism 1.4 ps
     - 0 of 56 failed, worst 4.9 ps (FF func, ``eq_*`` setup)
     - 4,445.2 / 4,445.3
   * - B
     - 0 of 232, 1.5 ps
     - 0 of 168, 1.3 ps
     - 0 of 56, 4.9 ps
     - 4,450.2 / 4,450.3
   * - C
     - 0 of 232, 1.4 ps
     - 0 of 168, 1.3 ps
     - 0 of 56, 4.9 ps
     - 4,450.2 / 4,450.3

The cause of run 031's miss: ``scan_en``'s delay is given against clk, and
its paths into the hclk registers are bounded by the clk to hclk
``set_max_delay -ignore_clock_latency``. ``views.tcl`` knew such bounds
only from ports, so it took the hclk latency off those check arcs (52.4 ps
in A, 54.1 ps in B and C). It now records clock pairs too; in A's SS
view only ``scan_en``'s two hclk arcs changed (the other views were not
compared line by line). ``make view-table-selftest`` failed its
loosened lane view as it must (``cfg_radius`` setup, 10.0 ps optimistic).

Not done
--------

* The testbench's core reset pulse is still the larger of 16 clk and
  4 hclk cycles (14.5 ns at the bench's clocks), 0.5 ns below the new
  minimum, so the reset tests run slightly below it, and they pass. They
  are not run at an hclk slow enough for 4 hclk cycles to fall short of
  the handshake.
* The port-level sweep that found the reset case (a read of the tap store
  met by a core reset of 4 hclk cycles, hclk 3.4 to 10.2 ns) was not run
  here.
