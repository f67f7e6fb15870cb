Integration notes
=================

These notes are for the team that places Sunflower-CRX in the modem.
They cover what the block expects around it.
The ports and registers are in the interface specification.

Clocks and resets
-----------------

* ``clk`` is 1.1 GHz (909 ps) from the converter clocking, at a quarter of
  the symbol rate. ``hclk`` is the 400 MHz AHB fabric clock and may have any
  phase or frequency relation to ``clk`` up to 400 MHz.
* ``rst_n`` may assert at any time. It must stay low for at least 16 clk
  cycles and 10 ns, with both clocks running.
* ``hresetn`` must be released in step with ``hclk`` and stay low for at least
  2 hclk cycles. A transfer may start in the first cycle after it rises.
* In scan shift both clocks come from the tester at 100 MHz, with
  ``scan_en`` and ``test_mode`` at 1. The 20 chains are listed in the
  interface specification.

Streams
-------

* ``rx_data`` and ``rx_valid`` are sampled on every rising edge of ``clk``,
  with 365 ps of the period taken outside the block. The block applies no
  back-pressure.
* ``sym_data`` and ``sym_valid`` leave from registers with 410 ps allowed
  outside, and ``lo_freq`` with 500 ps into 10 fF, for the LO loop DAC across
  the die.
* ``sym_valid`` is low during reset, during replay and while the samples
  behind it were not valid. The FEC decoder must take symbols only when it is
  high.

Software start-up
-----------------

A typical acquisition is:

1. Write CMA_RADIUS, STEP and CARRIER_GAIN, then CTRL.CARRIER, with
   ``rx_valid`` live.
2. Write ACQ.CAPTURE and wait for STATUS.CAPTURE_DONE.
3. Write CTRL.ADAPT and ACQ.REPLAY with the number of passes, and wait for
   STATUS.REPLAY_BUSY to fall.
4. Save the converged taps with TAPSTORE.SAVE for a later reacquisition,
   which loads them with TAPSTORE.LOAD.

The test cases in ``tests/cases`` show settings that converge on a channel
with polarization rotation, ISI and a 3.5 MHz offset.

Physical views
--------------

The top is 326.16 x 203.58 um and each lane 66.96 x 154.98 um, with the
samples on the west edge, the soft symbols and the frequency word on the east
edge and AHB-Lite on the north edge.
Routing uses M1 to M7, and M7 carries the top's supply straps.
The lanes' supply pins are their M6 straps, which the top's M7 straps join.
The static drop budget of 3% per rail is shared as 1.0% inside a lane and
2.0% at the top.

Revisions
---------

Revision A is the base. Revision B adds the phase-detector threshold
(PD_THRESHOLD at 0x0028, which reads 0 and ignores writes in A) to the top,
and revision C zeroes the gradient of a window with a full-scale sample in the
lanes. Both keep every port, pin, latency and loop length, and B at reset
behaves as A. The top of revision C is the top of revision B with the lanes
of revision C. ``make eco REV=B`` and ``make eco REV=C`` build them from the
routed databases of the revision before.

Hand-off views
--------------

``make handoff`` collects each level's views of revision A in
``build/handoff/LEVEL/``:

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``final.gds``
     - layout, with the SRAM cells empty, since the SRAM macros have abstracts only
   * - ``LEVEL.lef``
     - abstract with its pins and obstructions
   * - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - timing views, each written in a session with that corner alone
   * - ``final.v``
     - routed netlist
   * - ``final.spef``
     - parasitics from OpenRCX with the platform's rules
   * - ``final.sdc``, ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - constraints as the flow wrote them, and the committed ones by mode

The timing views carry the lane's clock tree as its clock tree path, so a
level above must build its tree against that insertion delay, as the top
does. Figures that touch the SRAMs rest on typical-only views and are
estimates.
