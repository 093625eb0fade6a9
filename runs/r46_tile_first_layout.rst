Tile, first layout
==================

Run r46 laid the tile out by the plan as reviewed (commit bddca0c with the tile's flow in the
working tree): the page halves in four columns over the east half, the tag in the north-west corner,
and the three context macros and the link table in a column against the back of ``u_page_b0_lo``
with their pins facing west. The netlist is release 1.6.1's, ECO 2's copy synthesized by the
block's script (50,428 cells). Each change was judged at global routing, on scratch copies of the
layout's folder.

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - placement (ideal clocks)
     - after the clock tree
     - global routing
   * - first
     - the plan's floorplan and settings
     - -113.0 ps, TNS -5.40 ns
     - +8.4 ps, hold +7.9 ps
     - 4,519 tracks over in the first routes, one M3 edge left at (160.2, 107.7) um
   * - x1
     - cell density 0.58
     - n/a
     - n/a
     - 31 edges left, on the link table's column at x 106 to 111 um, y 10 to 27 um
   * - x2
     - M3 adjustment 0.20
     - n/a
     - n/a
     - one edge left at (65.0, 16.5) um

The worst placed path runs from ``u_writer.parked[0][30]`` to ``u_writer.link_count[2]``, 30 cells
with five full adders within 40 um of each other, so it is logic depth, not wire. Repair after the
clock tree closed it (+8.4 ps). The edge left in the first layout lies at the north mouth of channel
A, where an M9 pair's supply stacks stand and clock leaf nets enter the channel (capacity 5, usage 5
on M3).

The column of context macros and the link table stood across the descriptor side from 3 to 107 um,
so every bus between the descriptor side and the page buffer crossed it on M6 or in the corridor of
16 um north of it. Spreading the cells (x1) moved the congestion onto the column itself, and a
lower M3 adjustment (x2) moved the last edge elsewhere. The column was the cause, and run r47 moves
the context macros to the west edge and the link table to the north edge.
