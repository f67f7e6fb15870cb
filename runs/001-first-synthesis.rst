001: first synthesis and the choice of TAPS
===========================================

We synthesized the full lane with TAPS = 5, as planned, and again with
TAPS = 3, both with the flow's Yosys script (SS Liberty, LVT and RVT, ABC
area script, Booth multipliers).

.. list-table::
   :header-rows: 1

   * - TAPS
     - lane cells
     - cell area um2
   * - 5
     - 43,112
     - 6,530
   * - 3
     - 28,387
     - 4,790

Both counts include about 3,200 buffers that ABC leaves in the netlist.
At TAPS = 5 the lane is 72% over the 25,000-cell estimate, and 15% over at
TAPS = 3, so TAPS was set to 3, the allowed value nearest 25,000
(``rtl/crx_params.vh``), and the test cases were generated again.
The throughput is unchanged (four symbols per polarization per cycle).

The top's own logic came to 29,143 cells in a generic synthesis and about
22,900 after mapping to ASAP7, against the estimate of 14,000.
The rotators take 8,770 of them, the rest of the carrier 5,400 and the tap
update 5,090.
We did not cut function to meet the estimate; the locked ceiling (28,000,
and 1.5 times that for the synthesized netlist) holds.

Later changes to the lane's multiplier trees (run 003) brought the lane to
20,898 cells at TAPS = 3.
At that density TAPS = 4 may now lie nearer 25,000; it was not synthesized.
