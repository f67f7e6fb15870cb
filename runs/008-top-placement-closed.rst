008: top placement within the period
====================================

Three faults stood between the top of run 006 and a placement inside the
period. The state of the middle column below was built twice from
synthesis with one make command, and both levels repeated their figures to
the tenth of a picosecond.

Lane view clock
---------------

The run that read -1,048.9 ps had every path into a lane fail by the same
amount:

::

    881.7 ^ u_lane0/clk (crx_lane)
  -1535.6 -653.9   macro clock tree delay

The lane SDC had gained a driving cell on ``clk`` for the sign-off port
check, and the lane's timing view was written from it. The BUFx2 then drove
the unbuffered clock net of 1,472 flops, and the model put that delay into
every arc. The views are now written with the clock driver dropped, and the
lane's clock tree arc came down to 190 ps, the delay of the net itself
before the tree is built.

Carrier spread over the lane row
--------------------------------

At -133.2 ps the worst paths ran from the carrier's coefficient registers to
its rotator products, with single wires of 105 to 145 ps. The carrier's
flops lay from x = 72 to 303 um, many in the 5 um channels between the
lanes, since the 30 um east strip could not hold its placed area at the
placement density. We widened the east strip to 36 um and stopped the rows
2.7 um short of each lane, so the channels carry wires only. The worst path
is now inside the rotator of polarization 1.

Scan enable left unbuffered
---------------------------

With ``scan_en`` held at 0 by case analysis in the functional SDC,
repair_design left its net alone:

::

    scan_en                 320.00 95861.17 -95541.17 (VIOLATED)

The flow now lifts the case value of the test controls for repair_design
and sets it again before setup repair, so the net is buffered for slew and
capacitance and still not timed at the core period.

Results
-------

.. list-table::
   :header-rows: 1

   * - top
     - run 006
     - view fixed, channels cleared
     - test controls repaired
   * - setup WNS at SS (ps)
     - -133.2
     - -9.4
     - +4.9
   * - setup TNS (ps)
     - -2,910
     - -9.4
     - 0
   * - hold WNS before the tree (ps)
     - not read
     - -11.4
     - -11.4
   * - slew violations
     - not read
     - 3,449
     - 0
   * - outline (um)
     - 320.1 x 199.8
     - 326.2 x 199.8
     - 326.2 x 199.8

The lane in the same build placed at +4.1 ps with 48.1% utilization and
2.0% SLVT. The shift mode, timed on the same databases, has +3,419 ps
(lane) and +6,731 ps (top) of setup slack.

A third build from an empty build folder, with the same sources, gave
the same figures (lane +4.1 ps, top +4.9 ps, hold -9.5 and -11.4 ps).

The top's own logic maps to 30,867 cells (32,331 with taps and ties) against
the estimate of 14,000, so ``make count-cells`` fails at the top. The
synthesis is flat, so the count was not split by unit. We record the miss
and do not cut function to meet the estimate.

Not run: clock tree, hold repair, routing and extraction. The lane views are
those of the placed lane with ideal clocks, so every top figure that crosses
a lane edge is an estimate.
