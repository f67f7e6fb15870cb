007: mutants
============

``make ci-function`` runs the sign-off mutant check at both levels on every
landing.
Both levels meet the bars.
The first draw left seven survivors at the top and four in the lane.
Two new bench runs (``test=saturation`` and ``test=load_live``) caught two
at each level: the saturation of y and of the CMA error, and a lane taking
taps before the whole arm is loaded.

Survivors in the CI run of commit 19adc5a, with our reading of each:

.. list-table::
   :header-rows: 1

   * - level
     - mutant
     - reading
   * - top
     - ``crx_regs.v:109``, ``start`` stuck at 1 in ``capture_refused``
     - no effect at the ports: after a refused capture read, the read error
       is already set and the acknowledge already equals the request
   * - top
     - ``crx_capture.v:62``, capture memory enable stuck at 1
     - writes the symbol of the cycle in which a core reset takes effect,
       which the specification says is not written. Caught by
       ``test=regs`` since the coverage run (record 009), which ends a
       capture with a core reset and reads the next word back
   * - top and lane
     - ``crx_lane_gradient.v:50`` and ``:51``, gradient valid flags forced
       high
     - no effect at the ports: the gradient of a window that is not usable
       is exactly zero, so the extra update adds zero
   * - top
     - ``crx_tap_update.v:232``, arm clock-gate enable stuck at 1
     - no effect at the ports: the arm then rewrites its own value
   * - top
     - ``crx_lane.v:95``, sample SRAM request enable reset to 1 in lane 1
     - no effect at the ports: the top takes replayed words only on lane 0's
       valid
   * - lane
     - ``crx_lane_filter.v:163``, filter valid flag not reset
     - no effect at the ports: the lane reset always lasts two edges, and
       the flag clears on the first
   * - lane
     - ``crx_prefix_adder.v:45``, a group propagate bit inverted in the CMA
       error adder
     - changes Re ey, mostly by 4, for 8,188 of the 21.0 million reachable
       pairs of Re y and d, none of which the first three cases reach.
       Caught by ``test=saturation`` since the coverage run (record 009),
       whose second case starts every lane on such a pair

The readings of "no effect" come from reading the RTL and the bench, not
from a proof.
