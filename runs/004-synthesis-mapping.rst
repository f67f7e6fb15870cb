004: synthesis mapping of the lane
===================================

The lane's stage depths (run 003) left the choice of synthesis mapping open.
We synthesized the same lane RTL (TAPS = 3) four ways and timed each netlist
at SS with the functional SDC, ideal clocks and no wires, so the slack shows
logic depth alone.

.. list-table::
   :header-rows: 1

   * - mapping
     - cells
     - logic cells
     - SLVT
     - cell area um2
     - WNS (ps)
   * - ABC speed script, ripple carry
     - 25,566
     - 23,154
     - 0%
     - 4,498
     - +35.1
   * - ABC speed script, Kogge-Stone carry
     - 25,540
     - 23,144
     - 0%
     - 4,494
     - +38.3
   * - ABC area script, Booth, Kogge-Stone
     - 20,860
     - 19,754
     - 0%
     - 4,117
     - +41.4
   * - as above, SLVT offered to ABC
     - 20,898
     - 19,795
     - 27.5%
     - 4,126
     - +136.0

Areas include the two sample SRAMs (1,376 um2 by their Liberty).
Logic cells leave out buffers and tie cells, as the size check counts them.

The flow now uses the third row: the ABC area script, which still maps for
delay, with Booth multipliers and Kogge-Stone carry chains.
It gives the fewest cells and the best slack without SLVT.
Offering SLVT to ABC gained 95 ps but put 27.5% of the cells on SLVT, over
the limit of 25%, so SLVT is left to placement repair, which swaps only the
cells on failing paths.
Flops stay on LVT in every row.

Not run: the same comparison at the top, which uses the lane's settings.
