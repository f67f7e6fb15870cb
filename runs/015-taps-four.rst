015: TAPS = 4, and cells by unit
================================

Run 001 left one question open. After the multiplier work of run 003, TAPS = 4
might bring the design nearer the customer's estimate of about 115,000 placed
instances. We synthesized both levels once with TAPS = 4 to settle it, using
a copy of the RTL with only ``crx_params.vh`` changed. Each level ran through
``flow/synth.tcl`` exactly as the ``synth`` stage runs it, with LEVEL, BUILD,
SETTINGS, VERILOG_FILES and VERILOG_INCLUDE pointing at the copy. At the top
the lane stays a black box, as in the flow. An unchanged TAPS = 3 copy run the
same way gave 21,710 and 32,325 cells without the SRAMs and lane instances.
These are exactly the synthesized counts of the signed-off lane and of run 013.

Counts
------

The placed figures for TAPS = 4 are estimates. They scale each level's
synthesized count by its own placed to synthesized ratio at TAPS = 3, which is
1.177 for the lane (25,552 placed cells in run 010 over 21,710) and 1.313 for
the top (42,442 over 32,325 in run 013). Placed cells exclude taps, fillers,
decaps and SRAMs. All levels means four lanes and the top.

.. list-table::
   :header-rows: 1

   * - figure
     - TAPS = 3
     - TAPS = 4
   * - lane, synthesized cells
     - 21,710
     - 27,596
   * - lane, logic cells (no buffers or ties)
     - 20,454
     - 25,968
   * - lane, cell area um2 (with the two SRAMs)
     - 4,240
     - 5,021
   * - top, synthesized cells
     - 32,325
     - 35,282
   * - top, logic cells
     - 30,861
     - 33,729
   * - all levels, logic cells
     - 112,677
     - 137,601
   * - lane, placed cells
     - 25,552
     - 32,480 (estimate)
   * - top, placed cells
     - 42,442
     - 46,325 (estimate)
   * - all levels, placed cells
     - 144,650
     - 176,245 (estimate)

Going from three taps to four grows the lane by 27% and the top by 9%. The
top grows almost only in the tap update, whose gradient register, four-lane
sum and accumulators all scale with TAPS.

Note that the 112,677 given as placed cells at all levels in runs 012 and 013
is the sign-off figure ``all_levels_cells``. That figure is the sum of the
logic cells of the synthesized netlists (4 x 20,454 + 30,861). The placed
design holds 144,650 cells, 26% over 115,000 at TAPS = 3. Every larger TAPS
only adds cells, so on either count TAPS = 3 is the allowed value nearest the
estimate, and it stays.

Cells by unit
-------------

The flow flattens before mapping, so the netlist has no units. We first
synthesized each unit alone with the same script, and then each level with
one unit as a black box. Neither method gave counts that add up. The filter
alone came to 22,939 cells, more than the whole lane (21,710). The lane
without its CMA unit came to 28,328 cells. ABC maps each netlist as a whole,
so a unit's count depends on what surrounds it.

The breakdown below therefore splits the real TAPS = 3 netlists. The
synthesis was repeated with ``write_json`` after ``flow/synth.tcl``, which
keeps the source attribute of each flop. The counts were the same as above.

- Each flop belongs to the unit whose RTL file assigns it. Carry-save
  registers of ``crx_csa_tree`` have no source attribute and go by their
  instance path.
- Each logic cell belongs to the units of the flops and SRAMs that it feeds.
  A cell that feeds more than one unit is shared equally.
- Inverters that only drive ports go with the flop behind them.
- The rotators are the rotator product register and the logic that feeds it.
  The rest of the carrier includes the sine tables.

.. list-table::
   :header-rows: 1

   * - unit
     - level
     - plan, TAPS = 5
     - TAPS = 3
     - flops, TAPS = 3
     - TAPS = 4
   * - filter
     - lane
     - 13,000
     - 11,089
     - 330
     - 15,278
   * - CMA error
     - lane
     - 2,000
     - 5,038
     - 130
     - 4,979
   * - gradient
     - lane
     - 4,500
     - 4,769
     - 537
     - 6,377
   * - tap registers
     - lane
     - 2,000
     - 386
     - 307
     - 508
   * - sample capture
     - lane
     - 1,000
     - 271
     - 52
     - 272
   * - boundary registers
     - lane
     - 2,500
     - 157
     - 120
     - 182
   * - lane total
     -
     - 25,000
     - 21,710
     - 1,476
     - 27,596
   * - rotators
     - top
     - in the carrier
     - 11,093
     - 528
     - 10,970
   * - rest of the carrier
     - top
     - 5,000
     - 9,269
     - 753
     - 9,397
   * - tap update
     - top
     - 3,500
     - 8,912
     - 1,166
     - 11,811
   * - distribution
     - top
     - 2,500
     - 1,456
     - 666
     - 1,491
   * - symbol capture
     - top
     - 500
     - 386
     - 117
     - 385
   * - AHB and registers
     - top
     - 2,000
     - 1,196
     - 218
     - 1,214
   * - reset and port buffers
     - top
     -
     - 13
     - 5
     - 13
   * - top total
     -
     - 13,500
     - 32,325
     - 3,453
     - 35,282

Flop counts include the clock gates. Shared cells are rounded, and the lane's
four port buffers are counted with its boundary registers.

The lane came out below its estimate, but the CMA error took two and a half
times its share. Besides the squares, it holds an 8 x 17 bit product y d for
each of the four parts. The tap registers and the boundary registers are
mostly flops with little logic, far below their estimates. The top is 2.4
times its estimate, and the carrier is most of that. Its eight rotators are
complex multipliers of about 1,400 cells each, while the plan counted 5,000
for the whole carrier. The tap update is 2.5 times its estimate. It holds the
384-bit gradient input register, the four-lane sum and 24 accumulators of 20
bits.

Estimates
---------

The settings' ``cell_estimate`` is checked against the logic cells that
``scripts/count_cells.py`` counts, which include the SRAMs and lane
instances. At TAPS = 3 these counts are 20,456 for the lane and 30,867 for the
top. Their estimates should be about 20,500 and 30,900. The lane passes the
20% tolerance with its present 25,000, but the top fails with 14,000.

Not run: placement at TAPS = 4, so its placed counts rest on the TAPS = 3
ratios. The split by unit is our own attribution of the flat netlist and
not a synthesis result.
