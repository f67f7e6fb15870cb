021: mutant proofs above their modules
======================================

The four survivors that record 014 left open are masked by logic outside
their module, so each is now proved on a harness that holds that logic.
All four are equivalent at the harness ports, by the method of record 014
(Yosys miter, ``sby`` k-induction with ``smtbmc yices``), and none has an
effect that a bench test could show.

Harnesses
---------

Both harnesses are in ``tests/cases/mutants/`` and connect their modules
exactly as ``rtl/crx_top.v`` does.

* ``register_path.v``: the core reset pipeline, ``crx_ahb``, ``crx_regs``
  and ``crx_capture``. It carries ``crx_regs.v:109``.
* ``lane_path.v``: the core reset pipeline, ``crx_distribution``, the four
  lanes and ``crx_tap_update``. It carries ``crx_lane_gradient.v:50`` and
  ``:51`` and ``crx_lane.v:95``.

Every other top input of a harness is a free input, shared by both copies.
This admits more than the rest of ``crx_top`` can drive, and it is sound
because every harness output is compared in every cycle, so the rest of the
top sees the same values from both copies.

``scripts/mutant_proof.py`` puts a mutant into one instance only, as the
sign-off draw does: the key ``drawn`` names the instance path
(``u_lane1``, ``u_lane0.u_gradient``), and the modules on that path are
copied as ``NAME_drawn`` before the sed file is applied. Both sign-off
draws of the gradient mutant are in lane 0 (the top draw, and the lane draw,
whose bench places the lane as ``dut.u_lane0``).

The gradient lines 50 and 51 are taken as one mutant, ``valid_2`` stuck at
1 (``gradient_valid_high.crx_lane_gradient.sed``): a register output stuck
at 1 and its next state stuck at 1 differ only before the first clock edge,
which is inside the first reset.

Environment
-----------

The new proofs start from a state of all zeros, as sign-off's own mutant
proof does, and compare from the first step. With a shared start of any
value, the base case of the register path's self-test did not finish its
first compared step in 20 minutes.

* ``rst_n`` changes only with a rising clk, so that no pulse between two
  edges escapes the length rule. The first reset and every later one last
  at least 16 edges on the register path and 2 on the lane path.
* On the register path ``hclk`` holds each level for 1 to 3 half clk
  cycles (``clock_env.sv``), which covers 400 MHz at any phase, and
  ``hresetn`` is asserted during the first reset.
* On the lane path ``scan_en`` is held at 0, as sign-off holds it, and
  ``save_start`` and ``load_start`` are never high together, because
  ``crx_regs`` forms them from opposite bits of one write.
* The lane SRAMs use ``sram_port.v``: the read word is an input shared by
  both copies, and every access (enable with write, address, write data) is
  compared. The contents are then equal in both copies, and any sequence of
  read words is allowed.

Registers whose next state depends on themselves are not merged by
``opt_merge``, and everything after them stays twice in the miter. The lane
path therefore cuts such registers (``cut``): the register is compared and
its readers take a shared input. The cuts are the distribution's counters,
flags and window data, the lanes' tap registers, and for the gradient
mutant the CMA errors, for the lane 1 mutant the tap update's accumulators
and sequencer. No cut falls in the masking logic of its mutant.

Registers that a mutant may set apart in reachable states start equal but
are not compared (``differences``): ``read_error`` on the register path,
the valid flags from ``valid_2`` to the tap registers on the tap loop, and
lane 1's read enable, read word and returned word on the sample path.
Outputs are still compared.

Two checkers of the gold copy are proved with each mutant, and they are
what makes the induction close:

* ``handshake_check.sv``: outside a core reset, the chain of request,
  request synchronizer, acknowledge and acknowledge synchronizer changes
  value at most once.
* ``tap_copy_check.sv``: every lane's tap registers, with a broadcast on
  its way, equal the upper bits of the accumulators. The exception is the
  arm whose later taps a tap store load is writing. A save and a load never
  run together, and the load tap counters stay below ``TAPS``.

Results
-------

The run was ``python3 scripts/mutant_proof.py`` on 3 cores, with the
harness elaboration, the miter build and ``sby`` in the time.

.. list-table::
   :header-rows: 1

   * - mutant
     - case
     - harness
     - verdict
     - cells in the miter
     - depth (cycles)
     - time
   * - ``crx_regs.v:109``, ``start`` stuck at 1 in ``capture_refused``
     - ``regs_refused_start``
     - ``register_path``
     - equivalent
     - 358
     - 24
     - 39 s
   * - ``crx_lane_gradient.v:50`` and ``:51``, ``valid_2`` stuck at 1 in lane 0
     - ``gradient_valid_high``
     - ``lane_path``
     - equivalent
     - 7,057
     - 8
     - 859 s
   * - ``crx_lane.v:95``, ``request_enable_q`` reset to 1 in lane 1
     - ``lane_request_reset``
     - ``lane_path``
     - equivalent
     - 146
     - 8
     - 104 s

The tool's lines:

.. code-block:: text

   regs_refused_start: equivalent at the ports of register_path in 39 s (358 cells left in the miter, multiclock on, depth 24 cycles)
     engine_0.induction: ##   0:00:09  Temporal induction successful.
     DONE (PASS, rc=0)
   gradient_valid_high: equivalent at the ports of lane_path in 859 s (7057 cells left in the miter, multiclock on, depth 8 cycles)
     engine_0.induction: ##   0:12:34  Temporal induction successful.
     DONE (PASS, rc=0)
   lane_request_reset: equivalent at the ports of lane_path in 104 s (146 cells left in the miter, multiclock on, depth 8 cycles)
     engine_0.induction: ##   0:00:02  Temporal induction successful.
     DONE (PASS, rc=0)
   PASS: filter_valid_reset, tap_arm_gate, regs_refused_start, gradient_valid_high, lane_request_reset

The whole run took 22 min 45 s, and ``--selftest`` 9 min 37 s.

Each harness has a self-test mutant that must be found different, run by
``--selftest``. Each leaves its own mutated registers out of the comparison,
so that the difference has to leave the module:

.. list-table::
   :header-rows: 1

   * - self-test
     - mutant
     - first difference
     - time
   * - ``regs_refused_always``
     - ``crx_regs.v:109``, ``symcap_busy`` dropped, every capture read
       refused
     - ``acknowledge`` toggles early, base case step 47
     - 51 s
   * - ``gradient_usable_high``
     - ``usable_2`` stuck at 1 in lane 0
     - accumulator of arm 1 and the broadcast taps, base case step 31
     - 298 s
   * - ``lane0_request_reset``
     - ``crx_lane.v:95`` drawn in lane 0 instead of lane 1
     - ``win_live`` and ``win_arm`` to the lanes, base case step 19
     - 215 s

.. code-block:: text

   regs_refused_always: different at the ports of register_path in 51 s (357 cells left in the miter, multiclock on, depth 24 cycles)
     summary:   failed assertion proof.u_env._witness_.check_assert_reset_env_sv_59_956 at reset_env.sv:59.7-59.23 step 47
     DONE (FAIL, rc=2)
   gradient_usable_high: different at the ports of lane_path in 298 s (8636 cells left in the miter, multiclock on, depth 20 cycles)
     summary:   failed assertion proof.u_env._witness_.check_assert_reset_env_sv_59_61832 at reset_env.sv:59.7-59.23 step 31
     DONE (FAIL, rc=2)
   lane0_request_reset: different at the ports of lane_path in 215 s (28680 cells left in the miter, multiclock on, depth 12 cycles)
     summary:   failed assertion proof.u_env._witness_.check_assert_reset_env_sv_59_61854 at reset_env.sv:59.7-59.23 step 19
     DONE (FAIL, rc=2)

The earlier proofs of record 014 give the same verdicts with the changed
script (``filter_valid_reset`` 64 s, ``tap_arm_gate`` 298 s).

On the way
----------

These runs failed first, each with a counterexample from ``sby``:

* With a shared start of any value and comparison from the end of the
  first reset, the induction could place its first steps inside that reset,
  where nothing is compared, and a register without a reset
  (``sequence_set``) then differed. A start of zeros with comparison from
  the first step removed that.
* ``rst_n`` pulses shorter than a clk cycle, which the length rule did not
  see, cleared the reset synchronizer in the middle of traffic. The pin now
  changes only with a rising clk.
* The register path first compared ``read_error``, which the mutant sets
  before a refused read reaches the clk side. The AHB side samples it only
  after the acknowledge, so it is now a difference.
* With later resets of 2 edges the register path's induction ended in a
  replay. The core reset was over before the hclk side cleared the request
  toggle, and the clk side then served the held request again. With the
  plan's 16 edges this does not occur.
* With ``hclk`` levels of up to 4 half cycles (hclk down to 275 MHz) the
  handshake checker failed at the end of a 16-edge reset, where a transfer
  launched in the first cycles of the reset had left an acknowledge pulse
  in the hclk synchronizer. With 3 (367 MHz and up) it holds. This is slower
  than the specified hclk, and no port difference was shown.
* The tap checker failed in the base case with ``scan_en`` free, since
  every arm gate then opens and all arms take the selected arm's value. In
  the induction it failed on a load already under way at the first step, on
  a save and a load started together, on a save and a load running
  together, and on a load tap counter past the last tap. Each led to a part
  of its present form.
* The gradient proof at a depth of 6 and 7 cycles ended undecided. At 8
  its induction alone takes about 13 minutes, over the 10 minutes aimed
  at, and ``TIMEOUT`` is 1200 s per tool.

Not checked
-----------

* The proofs hold for the harness environment above, which includes
  ``hclk`` of 367 MHz or more, ``scan_en`` at 0 on the lane path and a start
  of zeros.
* Revisions B and C were not proved.
* CI (``make check-selftest``) runs the two quickest self-tests,
  ``tap_write_enable`` and ``regs_refused_always`` (1 min 26 s together on
  this machine), one case on a module and one on a harness; the other two
  self-tests run only in the own checks of ``make signoff``, beside the
  proofs.
* Sign-off's mutant check draws again on every run; these proofs cover the
  six survivors of the draw of record 014 only.
