Tile, macros on the edges
=========================

Run r47 moved the three context macros to the west core edge under the tag, pins facing east, and
the link table to the north edge between the descriptor side and the page buffer, pins facing west,
so that no macro stands across the descriptor side below 89 um. The clock trunk's row moved to
8.1 um above the core's south edge to clear the state macro, with ``clk`` and ``rst_n`` beside it on
the west edge. Each change was judged at global routing and then by the router's report.

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - placement
     - global routing
     - detailed routing
   * - x3
     - macros on the edges, the M6 adjustment at 0.25 as first planned
     - -97.5 ps
     - 4,131 tracks over first, one edge left at (75, 18) um
     - n/a
   * - x4
     - M6 keeps every track, as in the block
     - -97.5 ps
     - no overflow, +3.8 ps
     - 84 faults at the link table's pins, +44.0 ps, hold +5.3 ps
   * - x5
     - every layer at 0.20 instead
     - -97.5 ps
     - no overflow, +1.8 ps
     - not read
   * - x7
     - x4 with the link table a row lower
     - n/a
     - no overflow
     - faults at the link table's pins
   * - x8
     - x4 with the link table a site east (x 104.274 um)
     - n/a
     - no overflow
     - no fault
   * - x9
     - x4 with the link table two sites east
     - n/a
     - no overflow
     - faults at the link table's pins

x4 and x5 both closed global routing. The tile keeps the block's adjustments, since over the page
buffer M6 is the only horizontal layer. The router's faults of x4 all lay at x 105.3 um on M4, at
the link table's pin edge (end-of-line keep-out, end-of-line spacing, spacing and shorts between
the wires to its pins and its own M4 supply shapes)::

  violation type: Lef58EolKeepOut
    srcs: net:_019913_ net:VDD
    bbox = (105.3480, 92.3040) - (105.3840, 92.3040) on Layer M4

The pins are 24 nm wide, and where an M3 track crosses them (x4, x9) the router drops its vias at
the pin's end against the supply shapes. One site east no M3 track crosses them, as at the block's
link table, and the router left no fault. The floorplan step places the link table there.

The release candidate built by ``make tile-final`` with these settings routed with no fault, met
setup by +27.2 ps and hold by +8.5 ps by the flow's extraction, and passed the floorplan check
(utilization 65.4%, descriptor side 59.6%, north band 61.4%, channels 46.7% and 49.9%, south band
57.7%) and the spare check (67 clusters, 1.73% of the logic, farthest logic cell 21.9 um and
control register 12.2 um from a cluster, second cluster within 11.8 um of every register-file
register). Its clock tree gives a mean arrival of 456.7 ps at SS by the flow's estimate, more than
the plan's 400 ps, with the tree below the taps 15 levels deep toward the north edge. The input port's
gates came 9.5 and 36.7 ps ahead of the mean against their aim of 30 ps.
