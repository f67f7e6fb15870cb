038: reset tests at a slow hclk
===============================

The reset tests ran only at hclk periods up to 2.8 ns. At 3.4 ns
``reset_core`` stopped after its first sweep with::

    %Error: .../verilated_timing.cpp:76: %Error: Encountered process that
    should've been resumed at an earlier simulation time. Missed a time slot?

Cause
-----

The sweep of ``rst_n`` just before the address phase issued the core reset
first and then waited until the posting of the transfer, one hclk period
before the edge that takes it. Once the lead (9.4 ns down to 2.75 ns) is
shorter than about one hclk period, that wait is negative, which Verilator
reports as a missed time slot. The sweep failed this way from hclk 3.03 ns.
Behind it were three more faults of the testbench at a slow hclk:

* the transfer-phase sweep used a pulse of 20 clk periods, under the
  specification's minimum of 6 hclk cycles above hclk 3.03 ns. At 5.0 ns
  reads cut by the short pulse ended OKAY with the register's reset value
  (``read cut by rst_n ended OKAY with 0x00000800, the value before was
  0x00001103``), which the specification allows for a pulse under the
  minimum;
* the 16,384-entry symbol log filled at hclk 4.0 ns, and ``reset_both``
  failed with ``no symbols after the reset`` (12 errors at 4.0 ns, 50 at
  5.0 ns);
* the watchdog fired at a fixed 40,000 ns.

Fix
---

Commit 5012cfa (testbench only). Each reset of a sweep is forked at its
own time and the transfer is posted at its own, in whichever order they
fall, and a wait for a time already past fails the run. The lead sweep
reaches 2 clk + 3 hclk periods at a slow hclk, so the core reset still
reaches the hclk side before, at and after the edge that takes the
transfer, and it prints each refused transfer's data-phase length to show
that. Every pulse meant to be at the minimum uses the minimum, and no other
pulse falls under it. The first-access sweep checks the specification's
bounds in time (ERROR before the release, OKAY once 4 clk + 3 hclk periods
have passed). Symbol counts use their own counter, and the watchdog fires
after 45,000 clk + 4,500 hclk periods without progress.

Results
-------

Revision A, clk 0.909 ns, by hand with the sign-off's build flags:

.. list-table::
   :header-rows: 1

   * - hclk (ns)
     - ``reset_core`` before
     - ``reset_both`` before
     - after (``reset_core``, ``reset_ahb``, ``reset_both``)
     - simulated ``reset_core``
   * - 2.5
     - pass
     - pass
     - BENCH PASS, all three
     - 28 us
   * - 2.8
     - pass
     - pass
     - BENCH PASS, all three
     - 33 us
   * - 3.03
     - missed time slot
     - pass
     - BENCH PASS, all three
     - 37 us
   * - 3.4
     - missed time slot
     - pass
     - BENCH PASS, all three
     - 44 us
   * - 4.0
     - missed time slot
     - 12 errors
     - BENCH PASS, all three
     - 57 us
   * - 5.0
     - 8 errors, then missed time slot
     - 50 errors
     - BENCH PASS, all three
     - 84 us

``reset_ahb`` passed before and after at every hclk. Revisions B and C pass
the three reset tests at hclk 2.5 and 4.0 ns. At 4.0 ns the lead sweep
covers 13.95 ns to 2.75 ns, every transfer ends with ERROR, and the data
phases show the three cases::

    222222222222222222222222223232333333333333333333337676767676767676 (hclk cycles in the data phase)

At the default clocks the other nine bench runs print what they printed
before. ``signoff run --only design,bench`` passes for ``crx_top_B``,
``crx_top_C`` and ``crx_lane_C`` (16, 16 and 15 runs), and CI on 5012cfa
runs A's lock, design, bench, mutants and coverage.

Not covered: the bench list of the sign-off runs the reset tests at the
default hclk of 2.5 ns only, since it holds twelve runs at most, so slow
hclk periods rest on these hand runs. The transfer held behind a request
still in the core (``reset_ahb``) waits 8 hclk cycles at 2.5 ns but 6 at
5.0 ns, where the save ends before the read reaches the clk side. Gate-level
runs of the new testbench were not made.
