003: shorter lane stages
========================

The four lane stages that missed in run 002 were reworked in the RTL
without adding a cycle, so the tap-update loop stays at 11 cycles:

* the filter's partial products use radix-4 Booth pairs, and the carry-save
  trees were rebalanced so that both filter stages carry about the same
  depth;
* the CMA error and the gradient products use Booth selectors and the
  project's carry-save trees in place of plain multiplications.

All twelve bench runs pass bit-exactly against the reference model after
the change.

.. list-table::
   :header-rows: 1

   * - lane, TAPS = 3
     - before
     - first rework
     - second rework
   * - WNS (ps)
     - -151.7
     - -46.0
     - +14.4
   * - TNS (ps)
     - -107,461
     - -1,721
     - 0
   * - repair buffers
     - 8,130
     - not read
     - 1,369
   * - placed cells
     - 34,540
     - 28,732
     - 22,719
   * - utilization
     - 49%
     - 46%
     - 47%

SLVT cells are 5,091 of 21,183 placed logic cells (24.0%), under the limit
of 25%.
The lane die is 70.4 x 158.8 um.
Hold shows -9.9 ps before the clock tree, which hold repair after the tree
is meant to clear; it was not run yet.

Not run: clock tree, routing, extraction and sign-off timing, so these
figures are placement estimates only.
