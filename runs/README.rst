Runs
====

Every run that decided something is listed here, failed ones too.
Times are in ps at SS (0.63 V, 100 C) with 5% derates and 27.3 ps of setup
uncertainty, from the flow's own report after the stage named.
Hold is before clock tree synthesis and hold repair, with ideal clocks.
Routing has not been run yet, so overflow and DRC counts are empty.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - TAPS
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cells
     - cell area um2
     - utilization
   * - :doc:`001-first-synthesis`
     - lane
     - 5
     - synthesis
     -
     -
     -
     -
     -
     - 43,112
     - 6,530
     -
   * - :doc:`001-first-synthesis`
     - lane
     - 3
     - synthesis
     -
     -
     -
     -
     -
     - 28,387
     - 4,790
     -
   * - :doc:`002-lane-placement`
     - lane
     - 5
     - detailed placement
     - -469.9
     - -600,656
     - -9.4
     -
     -
     - 55,619
     - 7,666
     - 50%
   * - :doc:`002-lane-placement`
     - lane
     - 3
     - detailed placement
     - -151.7
     - -107,461
     - -9.5
     -
     -
     - 34,540
     - 5,374
     - 49%
   * - :doc:`003-lane-stages`
     - lane
     - 3
     - detailed placement
     - -46.0
     - -1,721
     - -9.4
     -
     -
     - 28,732
     - 4,896
     - 46%
   * - :doc:`003-lane-stages`
     - lane
     - 3
     - detailed placement
     - +14.4
     - 0
     - -9.9
     -
     -
     - 22,719
     - 4,339
     - 47%
   * - :doc:`004-synthesis-mapping`
     - lane
     - 3
     - synthesis, timed without wires
     - +41.4
     -
     -
     -
     -
     - 20,860
     - 4,117
     -
   * - :doc:`005-lane-utilization`
     - lane
     - 3
     - detailed placement (CI clone of 5005f4f)
     - +6.8
     -
     - -9.5
     -
     -
     -
     - 4,605
     - 49.0%, fails the 48% check
   * - :doc:`005-lane-utilization`
     - lane
     - 3
     - detailed placement (19adc5a)
     - +6.6
     -
     - -9.5
     -
     -
     -
     - 4,613
     - 48%
   * - :doc:`006-top-placement`
     - top
     - 3
     - detailed placement failed (DPL-0036, then RSZ-0025)
     -
     -
     -
     -
     -
     -
     -
     -
   * - :doc:`006-top-placement`
     - top
     - 3
     - detailed placement
     - -133.2
     - -2,910
     - -11.9
     -
     -
     - 40,194
     - 46,903
     - 75%

Cells and area at placement include taps, repair buffers and the two SRAMs
(1,404 um2); utilization is over the core.
