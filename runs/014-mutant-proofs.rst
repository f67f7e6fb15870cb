014: mutant proofs
==================

The last sign-off draw left six survivors, two in the lane and four at the
top, each with a reading of "no effect" that came from the RTL and not from a
tool (record 007).
We now prove such readings with a sequential equivalence check of the module
against its mutated copy, and settle a survivor by a bench case only where
the mutant is seen at a port.
Two survivors are proved equivalent and four are still open.

Method
------

``scripts/mutant_proof.py`` copies ``rtl/`` into
``build/mutproof/NAME``, applies the sed file
``tests/cases/mutants/NAME.FILE.sed`` to ``FILE.v`` and elaborates both
copies with ``read_slang``, flattened and with memories mapped.
Yosys then builds ``miter -equiv -flatten`` over every output of the level
and merges identical logic of the two copies (``opt_merge -share_all``), so
that only the cone of the mutation stays twice.
Where that cone holds state, every register of the level is also exposed
(``expose -dff``) and compared, which the induction needs.
``sby`` proves the miter by k-induction (``smtbmc yices``, depth 24 cycles).
Clock gates left in the cone use the latch model of the testbench, with
``multiclock on`` and the clock toggled at every step.

The environment, ``tests/cases/mutants/reset_env.sv``, is the same for every
mutant:

* both copies start from one state;
* the reset is asserted for the first 16 edges, which is the specification's
  minimum reset length, and outputs are compared from then on, because
  registers merged by the miter agree only once the pipeline has been
  flushed;
* any later reset lasts at least 2 edges. The specification asks for 16, and
  by our reading of ``crx_reset_sync`` the core reset lasts 2 edges even for
  a shorter pulse on ``rst_n`` in the func mode.

``scripts/mutant_proof.py`` exits with 1 when a proof fails or is undecided.
With ``--selftest`` it checks ``crx_tap_update.v:200``, ``write_enable``
stuck at 0, which ``test=tap_loop`` catches, and passes only when that
mutant is found different.

Results
-------

.. list-table::
   :header-rows: 1

   * - mutant
     - level
     - verdict
     - time
   * - ``crx_lane_filter.v:163``, filter ``valid_1`` not reset
     - ``crx_lane``
     - equivalent, 8 registers left in the cone, induction at 5 cycles
     - 29 s
   * - ``crx_tap_update.v:232``, arm 0 clock-gate enable stuck at 1
     - ``crx_tap_update``
     - equivalent, every register compared, 63 registers and 10 gate
       latches in the miter, induction at 31 steps (about 16 cycles)
     - 4 min 9 s
   * - ``crx_tap_update.v:200``, ``write_enable`` stuck at 0 (self-test)
     - ``crx_tap_update``
     - different, base case fails at step 37, three cycles after the first
       reset
     - 7 s
   * - ``crx_regs.v:109``, ``start`` stuck at 1 in ``capture_refused``
     - ``crx_top``
     - open
     -
   * - ``crx_lane_gradient.v:50`` and ``:51``, gradient ``valid_2`` forced high
     - ``crx_top``
     - open
     -
   * - ``crx_lane.v:95``, ``request_enable_q`` reset to 1 in lane 1
     - ``crx_top``
     - open
     -

The tool's lines for the two proofs are the same:

.. code-block:: text

   summary: engine_0 (smtbmc yices) returned pass for basecase
   summary: engine_0 (smtbmc yices) returned pass for induction
   summary: successful proof by k-induction.
   DONE (PASS, rc=0)

and for the self-test:

.. code-block:: text

   summary:   failed assertion proof.u_env._witness_.check_assert_reset_env_sv_38_1124 at reset_env.sv:38.7-38.23 step 37
   DONE (FAIL, rc=2)

The filter proof holds only with the 2-edge reset.
With later resets of a single edge allowed, the same miter fails in its base
case at step 21, where a window that was valid in the reset edge comes out
as a valid symbol after it.
This agrees with the reading of record 007.

The arm gate proof needs the 2-edge core reset as well.
A core reset of one edge with ``gradient_valid`` high loads ``step`` but not
``update_enable``, and the open arm 0 gate then adds that step to the reset
accumulator.

Open survivors
--------------

The other four mutants are not equivalent at the ports of their own module,
so a proof has to be made at ``crx_top`` or at a harness that stands for it.
None of them was attempted with a tool, and their readings below are still
readings.

* ``crx_regs.v:109``. At ``crx_regs`` alone ``symcap_busy`` may rise during
  the two read wait cycles of an accepted capture read, and the mutant then
  ends that read early with an ERROR. In ``crx_top`` the busy flag rises only
  two edges after a register write, and the next request needs an
  acknowledge round trip through both synchronizers, so we expect no effect.
  The proof spans both clocks.
* ``crx_lane_gradient.v:50`` and ``:51``. The mutant raises ``grad_valid`` of
  lane 0 for windows that are not usable, and ``grad_valid`` differs at the
  lane ports. The gradient of such a window is zero in every lane, because
  ``usable_3`` clears the Booth selects, so ``crx_tap_update`` adds a zero
  step to the accumulator and broadcasts taps that the lanes already hold.
  The flag therefore serves no function that reaches the ports. What it does
  serve is power: it keeps the accumulator gate of the arm and the lanes' tap
  gates closed during gaps and splices. A proof needs the invariant that
  the lanes' tap registers equal the accumulators outside a tap store load.
* ``crx_lane.v:95``. Lane 1 reads its SRAMs during the lane reset and in the
  first cycle after it, and never writes. The top takes returned words only on
  the valid of lane 0, and lane 1 reads in step with lane 0 whenever that
  valid is set. A proof needs an SRAM model shared by both copies.

A bench case cannot kill any of the four if the readings hold, so they stay
as survivors until the proofs are written.
