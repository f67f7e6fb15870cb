002: first placed lanes
=======================

The first lane placement at TAPS = 5 ended at -469.9 ps.
Its worst paths all started at ``scan_en``, which the functional SDC gave
an input delay of 545 ps, and ran through a chain of 30 slew buffers to
the scan enables of the gradient output flops:

::

    545.4  545.4 v input external delay
     36.0  581.4 v scan_en (in)
    ...
      2.7 1302.1 v grad_data[152]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)
                -469.9   slack (VIOLATED)

The functional mode now holds ``scan_en`` at 0 by case analysis, and the
lane was placed again at TAPS = 3 (run 001).
That run ended at -151.7 ps with 8,130 repair buffers, and the worst paths
were spread over four stages of about the same depth:

* the second stage of the filter trees (carry-save register to ``symbol``);
* the first stage of the filter trees (Booth selectors to the carry-save
  register);
* the CMA error (``distance_q`` to ``error``);
* the gradient products, 30 levels from the delayed window to
  ``gradient_5``, mostly XOR2 at 40 to 55 ps each.

Since no single stage stood out, the fix was to shorten the logic of each
stage in the RTL (run 003) rather than to spend spare loop cycles.
