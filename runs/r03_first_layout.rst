First layout of the full block
==============================

Runs r03 and r04 took the RTL of commit e309cea through the flow of commit 9c7c622: synthesis, floorplan, power grid, scan swap, global placement, scan stitching, detailed placement, clock trees, routing and one ECO round. The whole flow took 98 s on eight threads.

The floorplan script sized the core from the synthesized area (cells and macros) at 52%, which gave 88.34 by 353.43 um. The page columns lie flush with the west and east core edges, the tag macro and the three context macros in the north band and the link register file in the south band, as the plan places them. The placed utilization was 57.3%, with 40.7% density in the north band and 39.1% in the south band. Sixteen chains were stitched by location, fifteen of 1,071 or 1,072 flops on ``clk`` and one of 76 on ``reg_clk``.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - note
   * - detailed placement (ideal clocks)
     - -6.0
     - -6.0
     - -1.3
     - within the 59 ps allowed before the clock tree
   * - clock tree
     - +35.7
     - 0
     - +4.0
     - timing repaired with the built tree
   * - global route
     - +32.0
     - 0
     - +4.6
     - overflow 0 after the repair iterations
   * - detailed route
     - +49.3
     - 0
     - +3.9
     - 0 router markers after the 5th iteration
   * - ECO round
     - +49.3
     - 0
     - +3.9
     - nothing to change

Global routing started with an overflow of 53,748 tracks on 6,937 gcell edges and ended at zero after four extra iterations, at 21% use of the M2 to M7 resources. Detailed routing started with 5,468 markers and ended with none.

The clock tree report gave 229 ps between the earliest flop (189 ps) and a page-buffer macro clock pin (418 ps), and the worst setup skew of 222 ps lay between the input port's skid gate and its descriptor register. Both were absorbed by the repair, and the sign-off run r05 measured the port registers within its bound.

No SLVT cell was needed beyond 6.2% of the cells. The failed-via report of the power grid lists 609 stacks that the M8 ties cannot land, under the ties' own rails, as the plan's power section expects.
