009: coverage
=============

``make ci-function`` now runs the sign-off coverage check at both levels,
beside the mutant check.
Both levels already met the bars of 90% of lines and of branches on commit
fe4a8c4, so the work went into the few points that the top had not reached
and into the two survivors that run 007 left open.
Each level was first run on its own:

::

    signoff run signoff/crx_lane.toml --only coverage --out build/verif/cov_lane -j 4
    signoff run signoff/crx_top.toml --only coverage --out build/verif/cov_top -j 4

The lane reached every line and branch.
The top listed these points in ``coverage/uncovered.txt``:

::

    rtl/crx_ahb.v:88        crx_ahb         elsif      if (core_reset_sync) begin
    rtl/crx_ahb.v:90        crx_ahb         else       end else if (settled) begin
    rtl/crx_carrier.v:204   crx_carrier     cond_then  wire [15:0] clamped = overflow ? ...
    rtl/crx_carrier.v:221   crx_carrier     cond_then  wire [23:0] integrator_next = integrator_overflow ? ...
    rtl/crx_regs.v:170      crx_regs        else       end else if (register_write) begin
    rtl/crx_reset_sync.v:23 crx_reset_sync  cond_then  assign rst_sync_n = test_mode ? rst_n : stable;

Tests added
-----------

Every new stimulus is checked against the reference model or against an
outcome that the specification states.

* ``test=reset_core``: ``rst_n`` falls 9.4 ns to 2.75 ns before the edge
  that takes a register transfer, in 0.35 ns steps, with a read and a write
  at each step. The core reset then reaches the hclk side before, at or
  after that edge, and so also in the cycle in which the slave holds a
  transfer before sending its request. All 40 transfers must end with
  ERROR and leave CMA_RADIUS at 2048.
* ``test=reset_ahb``: a tap store save is cut by ``hresetn`` after its
  request has gone, and a store read sent right after the pulse is cut by
  a second pulse while it waits behind the save on clk.
  The read taken after the second pulse must be taken in its first cycle,
  wait for that request and return the saved tap (0x00040000, where
  0x33334444 had been written), which also shows that the abandoned save
  took effect. It spent 8 hclk cycles in its data phase, and the coverage
  check now reaches the wait at ``crx_ahb.v:92``.
* ``test=saturation``: a second case, ``limits``, after a reset of both
  domains. It is a constant stream with adaptation on and both carrier
  gains at 15, compared with the model in every cycle and in the saved
  taps. The proportional path and the frequency integrator saturate
  (``lo_freq`` sits at +32767 in 9 and at -32768 in 23 of the 200 cycles).
* ``test=regs``: a core reset ends a symbol capture (see Mutants below).

``tools/gen_cases.py`` writes the new case, and the three existing cases
came out byte for byte as before.

Results
-------

Figures from ``report.json`` of the check, before on commit fe4a8c4 and
after on the changed bench:

.. list-table::
   :header-rows: 1

   * - level
     - lines before
     - lines after
     - branches before
     - branches after
   * - lane
     - 100% (142 of 142)
     - 100% (142 of 142)
     - 100% (34 of 34)
     - 100% (34 of 34)
   * - top
     - 99.36% (621 of 625)
     - 100% (625 of 625)
     - 97.89% (278 of 284)
     - 99.30% (282 of 284)

No ``[[coverage.exclude]]`` entry was added.
Two branches of the top stay unreached, and both can be reached from the
test ports, so they are not excluded:

* ``crx_regs.v:170``, the implicit else. The register clock gate opens only
  on a core reset, a register write or a staging write, which are the three
  branches above it, unless ``scan_en`` is 1.
* ``crx_reset_sync.v:23``, the bypass taken when ``test_mode`` is 1.

The functional bench holds ``scan_en`` and ``test_mode`` at 0, and the
specification gives no port behaviour for the RTL in shift mode, so we left
both as they are.

Mutants
-------

.. list-table::
   :header-rows: 1

   * - level
     - all, before
     - all, after
     - control, before
     - control, after
   * - lane
     - 29 of 30
     - 30 of 30
     - 18 of 20
     - 18 of 20
   * - top
     - 28 of 30
     - 29 of 30
     - 17 of 20
     - 17 of 20

The figures come from ``--only mutants`` runs with ``--out
build/verif/mut_lane`` and ``build/verif/mut_top`` before the change, and
from the CI-style run below after it.
The draw did not move.

``crx_capture.v:62``, the capture memory enable stuck at 1.
The specification says that a core reset ends a capture at once and that
the symbol shown in the cycle at whose end the reset takes effect is not
written.
With ``rx_valid`` held high, that symbol is the last one before
``sym_valid`` falls.
``test=regs`` now arms a capture after the full capture it already checks,
sends 120 cycles of samples and applies a core reset of the minimum length.
It reads one 32-bit part of each of the 112 captured words against
``sym_data``, and all of words 112 and 113, which must still hold the
earlier capture.
A copy of the RTL with the enable forced to 1 failed this check at word 112:

::

    BENCH FAIL at 18926.750 ns (regs): capture buffer after a core reset ended the capture,
    step 113: read 0x65b83644 from 0x2700, expected 0x4aa7a94a

and the sign-off draw now has the mutant caught by ``test=regs``.

``crx_prefix_adder.v:45``, in ``u_cma.symbol_error[1].error_part[0]``, the
adder of Re ey.
The mutated netlist inverts ``group_propagate[33]`` (bits 6 and 7 at level
1) at one load only, the level 2 propagate of bits 4 to 7, and its other
loads keep the true value.
That changes the carries into bit 12 and higher bits of the 26-bit sum when
bits 4 to 11 of the carry-save pair fall in one pattern.
We compared ``crx_lane_cma`` with a copy carrying the mutation in Verilator,
over every reachable pair of Re y (8 bits) and d (17 bits, from R and the
squares).
Of 20,971,520 pairs, 8,188 give another error, 7,689 of them by 4 either
way (bit 12 of the sum is bit 2 of the error).
The mutant does change the lane's ports, since ey feeds the gradients of
arms yx and yy on ``grad_data``.
Replaying the three existing cases through the reference model with the
mutant's errors reached none of those pairs, which is why it survived.
The ``limits`` case starts every lane at yy = (26, -18) with R = 1448, so
that d = 448, one of the pairs.
In the model the mutant reaches 41 windows of that case and changes 159 of
its 200 output lines and six of the twelve saved tap words.
Sign-off now has it caught by ``test=saturation``.

The other survivors are those of run 007, with the readings given there.

CI time
-------

The function checks of both levels, as ``make ci-function`` runs them but
with ``-j 4`` and our own ``--out`` folders, on a machine that the flow
runs kept at a load of about 12:

.. list-table::
   :header-rows: 1

   * - checks
     - lane
     - top
     - total
   * - lock, design, bench, mutants, coverage
     - 93 s
     - 262 s
     - 5.9 min
   * - lock, design, bench, mutants
     - 74 s
     - 297 s
     - 6.2 min

The coverage check runs beside the mutant check, so it adds little to the
total, and the difference between the two rows is within the spread that
the load gives.
The twelve bench runs together took 0.9 s to 1.6 s of simulation in these
runs, against the 40 s allowed.
CI itself runs with ``-j 8``, which we did not time.

Not checked
-----------

* The sign-off gate-level runs of the changed bench were made at the lane
  only, on the lane netlists of the build in progress, and passed (24 of
  24 items). The top has no final netlist yet, so its gate-level runs were
  not made.
* The two branches above stay unreached until a bench run drives the test
  ports.
