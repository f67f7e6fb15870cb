020: ECO 2 on the routed lane (revision C), and where ECO 1 stands
===================================================================

Revisions B and C are patches in ``eco/`` to a copy of the revision A RTL
(``make rtl-rev``). ``make eco REV=C`` synthesizes the lane of revision C,
and ``flow/eco.tcl`` turns the routed lane of revision A (which revision B
keeps) into that netlist: ``flow/eco_netlist.py`` pairs the registers of the
two netlists by simulation at the register boundary, copies only the logic
whose function changed, and the script places the new gates beside their
fan-in, legalizes them alone and routes the changed nets again.

Revision C
----------

ECO 2 feeds the full-scale flag of the first delay-line stage into the
existing ``usable`` flag of the gradient, so it changes the data input of one
register and adds no flop:

::

    eco_netlist: 1472 registers paired, 72 of them renamed, 0 merged
    eco_netlist: 1808 endpoints compared, 1 changed, 0 new registers
    eco_netlist: changed u_gradient.usable_2$_SDFF_PN0_ D
    eco_netlist: 84 gates copied
    eco: 1 changed endpoints, worst setup 553.4 ps, worst hold 46.7 ps
    eco C: 84 cells added, 1 removed, 0 resized, 0 moved, 159 nets routed again

The detailed route of the patch ended with no violation. The lane of
revision C gives SIGNOFF PASS, with its [frozen] table against the routed
lane of revision A (clock tree, ports, pins and outline kept) and
equivalence against the resynthesized RTL of revision C:

::

    SIGNOFF PASS crx_lane_C: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - lane
     - revision A (run 018)
     - revision C
   * - cells added / removed / resized / moved (sign-off)
     -
     - 84 / 1 / 0 / 0
   * - nets routed again (sign-off)
     -
     - 226
   * - setup slack SS (ps)
     - +10.2
     - +10.1
   * - hold slack FF / SS (ps)
     - +10.0 / +22.5
     - +9.9 / +29.2
   * - utilization
     - 48.4%
     - 48.4%
   * - static IR drop
     - 0.52%
     - 0.52%
   * - router and DRC violations
     - 0 / 0
     - 0 / 0

Stage times on 8 threads: synthesis 33 s, ECO with its detailed route 640 s,
final 72 s, GDS 6 s, views 49 s.

The requirement estimated 4 flops for ECO 2. The specification carries the
flag through the two ``usable`` flops that already follow the window to the
error, so none is added, the clock tree and the scan chains are untouched,
and the error-to-gradient stage gets no new logic.

Revision B
----------

ECO 1 has not been applied to the top of revision A. Its netlist step was
tried on the routed top of run 013, whose carrier still summed the phase
errors in the detector's cycle: 57 endpoints changed and 1,121 gates were
copied, and the repair of that database's own misses took the change to
2,408 added cells, far over 400. With the phase-error register of commit
03b70d2 the mask gates only the detector outputs, so the copied cone is the
comparators, the gating and the six register flops, which synthesized alone
come to about 350 cells. The rebuilt top of run 019 has no final database
yet, so ``make eco REV=B`` and the sign-off of ``crx_top_B`` and
``crx_top_C`` wait for it.

The lane of revision B is that of revision A with the bench of revision B,
and gives SIGNOFF PASS (``crx_lane_B``).

Not run: flat timing, scan shift and hand-off views of revisions B and C.
