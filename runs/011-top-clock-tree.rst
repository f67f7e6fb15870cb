011: top clock tree and leaf balancing
======================================

The top was first carried through the clock tree with the routed lane's
timing views. Setup at SS went from -20.5 ps after placement to -106.7 ps
after the tree, and global-route repair left -148.6 ps:

::

    final | ... | -148.598 | -3819.4 | -1434.3 | 75 | u_carrier.g_soft\[1\].pairs\[11\]

Every failing path ran inside the carrier recovery, from the rotator
coefficient registers to the rotator product registers. The data paths had
not changed, but the two ends were now clocked 190 ps apart:

::

      78.0  668.3 ^ clkbuf_5_21__f_clk_regs/Y (BUFx12_ASAP7_75t_L)
      71.0  762.6 ^ clkbuf_leaf_254_clk_regs/Y (BUFx8_ASAP7_75t_L)
       0.5  763.1 ^ u_carrier.coefficient_sin[17]$_SDFF_PP0_/CLK
    ...
      29.4 1451.4 ^ clkbuf_5_18__f_clk_regs/Y (BUFx12_ASAP7_75t_L)
      30.7 1482.1 ^ clkbuf_leaf_270_clk_regs/Y (BUFx8_ASAP7_75t_L)
       0.4 1482.5 ^ u_carrier.g_soft[1].pairs[12]$_DFF_P_/CLK

Diagnosis
---------

The tree builder first delays the whole register tree by seven buffers
(about 290 ps at SS) to meet the lanes, whose flops lie 216 ps behind
their clock pin in the view. Below that, the H-tree spans the die, while
the top's own flops lie only in the three strips around the lane row.
Branches that reach into the long, narrow east strip carry long single
segments of 70 to 85 ps, and their neighbours 30 ps. The register leaves
spread from 590 to 767 ps at SS (``scripts/clock_report.tcl`` on the tree
with estimated parasitics), and the gated branches lay within that range.
Spacing the tree's buffers every 60 um cut the spread to 110 ps, and
smaller clusters of 30 um gave 113 ps, so the tree builder's settings alone
do not close it.

Fix
---

``flow/clock_balance.tcl`` runs after the tree in the top's clock tree
stage. It measures the mean arrival of the sinks of every register leaf,
and of each lane with the insertion delay of its view (216.5 ps at SS), sets
a target at the 90th percentile of the leaves in the first round, and puts
a BUFx4 ahead of every leaf driver that is more than 15 ps early, round by
round. In the flow's run (build of run 013) it converged in seven rounds:

::

    clock balance clk round 1: target 749.6 ps, 364 of 427 leaves early, spread 200.2 ps
    clock balance clk round 4: target 749.6 ps, 289 of 427 leaves early, spread 126.1 ps
    clock balance clk round 7: target 749.6 ps, 0 of 427 leaves early, spread 59.7 ps
    clock balance clk: 1615 buffers

.. list-table::
   :header-rows: 1

   * - top, SS, estimated parasitics
     - run 012
     - run 013
   * - register arrival (ps)
     - 590 to 767
     - 730 to 794
   * - lane clock pins (ps)
     - 446 to 491
     - 525 to 542
   * - setup WNS after the tree and its repair (ps)
     - -106.7
     - -10.9
   * - setup WNS after global-route repair (ps)
     - -148.6
     - -33.6
   * - hold WNS after global-route repair (ps)
     - +7.8
     - +8.7

The balance is made on the SS arrivals alone. At FF the same tree spreads
from 450 to 530 ps (mean 472), so the late leaves lie 58 ps after the mean
there, which the port skew limit of 45 ps does not allow. Balancing at
both corners, and on routed parasitics, is the next step.
