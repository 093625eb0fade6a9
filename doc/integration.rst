Integration
===========

The block is delivered as a routed hard macro named ``fre``, one for each 200G port group of the chip. ``make handoff`` writes the views of each release from its final layout, release 1.3's into ``build/flow/views``, release 1.4's into ``build/eco1/flow/views``, release 1.5's into ``build/spares/flow/views``, release 1.6's into ``build/eco2/flow/views``, the 1 GHz grade's into ``build/grade/flow/views``, the tile's into ``build/tile/flow/views`` and the memory derivative's into ``build/tile_sp/flow/views``, checks them, and reads them back against flat timing of the layout. ``make views`` writes those of one layout. Each timing view and its parasitics are written in a session that has only that corner's libraries loaded. The supply feed that the chip must provide is given under Power.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - content
   * - layout
     - ``fre.gds``
     - the merged GDS, with the SRAM macros as empty cells that the chip's GDS merge fills from the SRAM release
   * - abstract
     - ``fre.lef``
     - outline, signal pins with their layers, VDD and VSS pins on M9, obstructions over the whole outline on M1 to M8 and on the threshold-voltage implant layers
   * - netlist
     - ``fre.v``
     - the routed netlist with scan, without tap and filler cells
   * - timing
     - ``fre_slow.lib``, ``fre_typical.lib``, ``fre_fast.lib``
     - one Liberty cell for each corner, with the port checks, clock-to-output arcs, clock tree delays and pin loads
   * - parasitics
     - ``fre_slow.spef``, ``fre_typical.spef``, ``fre_fast.spef``
     - extracted for flat timing of the chip
   * - constraints
     - ``fre_func.sdc``, ``fre_shift.sdc``
     - the constraints of each mode as the layout was signed off, with the budgets' reference pins resolved
   * - scan order
     - ``fre_scan_chains.tsv``
     - every chain flop with its chain, position from ``scan_in``, cell and polarity

``make handoff`` fails when the netlist or the GDS holds ``fakeram7_256x256``, more than ten SRAM macros, or any macro that is not in the kit memory list that the kit set-up script writes, and when the abstract breaks the form above. The M8 shapes of the abstract are the supply ties between the M9 straps, so M8 is obstructed as well. ASAP7 has one set of extraction rules, so the three SPEF files carry the same parasitics.

Tile derivative
---------------

The tile derivative (release 1.8) is release 1.6's function, with its ports, registers and timing
budgets, laid out in a 2:1 tile for a chip that places its slices in a row between the parser row
above and the policy engine row below. Its outline, pins and power grid are new, so every view is
its own, the abstract included. Sign-off's frozen check holds only its ports to release 1.6's.

.. list-table::
   :header-rows: 1

   * - item
     - tile
   * - die
     - 252.18 by 126.09 um (31,797 um2), core 250.02 by 125.01 um with margins of 1.08 um east and
       west and 0.54 um north and south
   * - north edge
     - the fragment input ``in_*`` on M5, in four ordered groups (descriptor, stream control, low and
       high data)
   * - south edge
     - the reassembled output ``out_*`` on M5, in three ordered groups (low data, control, high data)
   * - west edge
     - ``clk`` and ``rst_n`` at y 8.656 and 10.640 um, then the scan ports and the register port on M6
   * - east edge
     - no pin
   * - clock insertion of ``clk`` at SS
     - 389.3 ps mean over 19,330 registers, sigma 10.7 ps (324.2 to 479.3 ps)

The plan's pin table (Plan, Tile derivative, Pin plan) gives each group's order and span, and the
abstract ``fre.lef`` gives every pin's shape. The parser abuts the north edge, so its ``in_`` pins
must stand on M5 at the same x, in the same order, and its outputs must meet the fragment input's
budget of 470 ps and its 3 fF load. The policy engine sits across a channel from the south edge,
and each ``out_`` wire may be about 40 um long, since sign-off loads each output with 10 fF.
The register, scan, clock and reset wires enter from the west, so slices that stand side by side
must leave a channel of at least 10 um west of each tile.

The tile's grid needs its bumps over its M9 strap pairs: twelve columns of 16 um pads, one midway
between pairs 0 and 1, 2 and 3 and so on (die x 9.159 um and every 21.114 um), in seven rows spread
from the south to the north edge, nets alternating along a row and from row to row. The sign-off
configuration gives these points. With the block's rule of columns spread from edge to edge of the
die, one VDD strap over ``u_page_b0_hi`` lay between two pads and the drop reached 5.24% (run r48),
so a chip bump plan at another offset must be checked with sign-off's drop check before it is used.
The tile's own drop is 0.85% on VDD and 0.78% on VSS, which leaves the chip's grid about 2% of the
3% limit.

``make tile-handoff`` writes the views in one session a corner, reads them back against flat timing
within 5 ps, and compares them with release 1.6's by port group. The fragment input's setup arcs
moved by -93.7 to +91.4 ps at SS, ``in_ready`` leaves 193.9 ps later, and the output's arcs by -15.8
to +164.9 ps, because the port registers and their pins moved, so the chip must time the tile's
ports again with its own views.

Memory derivative
-----------------

The memory derivative (releases 1.9 and 1.9.1) takes release 1.8's slot in the slice row for a
memory release that withdraws the two-port register files. Release 1.9.1 replaces release 1.9's
layout, and this section gives its views. Its outline, pins, pin order and ports are release 1.8's,
and sign-off's frozen check holds them to release 1.8's final DEF, so the abstract's pins and the
chip's floorplan and wiring to the tile stand. Everything inside the outline is new, so every other
view must be taken again.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.8
     - release 1.9.1
   * - memories
     - nine: four ``fakeram_256x128``, ``fakeram7_64x256``, three ``fakeram7_128x64``, ``fakeregfile_128x64``
     - ten: four ``fakeram_256x128``, ``fakeram7_64x256``, three ``fakeram7_128x64``, two ``fakeram7_256x32``
   * - memory list
     - the kit's, without ``fakeram7_256x256``
     - the kit's, without ``fakeram7_256x256`` and every ``fakeregfile_`` shape (``build/tile_sp/kit/memories.tsv``)
   * - ``ID``
     - 0x46524502
     - 0x46524503
   * - clock insertion of ``clk`` at SS
     - 389.3 ps mean over 19,330 registers, sigma 10.7 ps
     - 387.9 ps mean over 21,391 registers, sigma 7.9 ps (344.3 to 435.4 ps)
   * - hold buffers at the port inputs
     - 2,278
     - 1,481

The chip sees the same ports and registers. Release 1.9.1 mends five faults that releases 1.3 to
1.9 share (Release notes, Release 1.9.1), so a chip that worked round them, for instance by keeping
a reclaim enabled or fragments under 513 words, need not. Where the derivative's link table is busy, a
datagram's words can leave in other cycles than release 1.6's or 1.8's, and a run of one-word pages
of one parity read while fragments arrive moves fewer than one word in and one out each cycle
(Interface, Memory derivative). The static drop analysis of the chip must take the two link macros at
1.5 mW each in place of the register file's 1.5 mW. The bump plan is release 1.8's, over the same
M9 strap pairs.

``make tile-sp-handoff`` writes the views from release 1.9.1's final database in one session a
corner, reads them back against flat timing within 0.8 ps in every port group, and compares them
with release 1.8's by port group (run r52). At SS the fragment input's setup arcs moved by -118.3 to
-2.4 ps and its hold arcs by +7.7 to +50.2 ps, because the input port's clock gates are aimed 32 ps
ahead of the mean instead of 30 and 797 fewer hold buffers stand at the port inputs. ``in_ready``
leaves 44.3 ps earlier at the latest and 34.2 ps at the earliest, the output's delays moved by -49.6
to +106.3 ps, and the register port's setup arcs by -13.2 to +26.8 ps and its hold arcs by -27.2 to
+10.9 ps. The chip must time the derivative's ports again with its own views.

1 GHz grade
-----------

The 1 GHz grade (release 1.7) is release 1.6's function laid out anew for ``clk`` at 1.000 ns, for
the same slot of the chip. The outline, the pins with their layers and shapes, the pin order and the
ports are release 1.6's, which are release 1.3's, and sign-off's frozen check holds them to release
1.6's final DEF. The abstract is therefore the same, and the chip's floorplan and its wiring to the
block stand. The cells, the clock tree, the routing and the vias of the power grid are new, so every
other view must be taken again.

.. list-table::
   :header-rows: 1

   * - view
     - against release 1.6
   * - ``fre.lef``
     - the same outline, pins, pin order and obstructions
   * - ``fre.gds``, ``fre.v``, ``fre_CORNER.spef``
     - a new layout, netlist and parasitics
   * - ``fre_CORNER.lib``
     - new arcs and clock tree delays
   * - ``fre_func.sdc``, ``fre_shift.sdc``
     - the grade's constraints, with ``clk`` at 1.000 ns in the functional mode, the budgets below and
       the reference registers of the new layout
   * - ``fre_scan_chains.tsv``
     - the grade's own chain order, with the sixteen chains and their clocks as under Scan

Port budgets
~~~~~~~~~~~~

The fragment input keeps 40% of the period and the reassembled output 50%, as at 1.176 ns. The core
reset and the core scan ports have half the period.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay
     - output delay
   * - ``in_*``
     - ``clk``
     - 400 ps
     - 400 ps (``in_ready``)
   * - ``out_*``
     - ``clk``
     - 500 ps (``out_ready``)
     - 500 ps
   * - ``reg_*``, ``scan_in[15]``, ``scan_out[15]``
     - ``reg_clk``
     - 5.0 ns
     - 5.0 ns
   * - ``rst_n``, ``scan_en``, ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk``
     - 500 ps
     - 500 ps

The table gives the functional mode, with ``clk`` at 1.000 ns and ``reg_clk`` at 10 ns. In the shift
mode both clocks run at 10 ns and every port has 5.0 ns on its clock. The crossings between the
clocks and ``rst_n`` are bounded to one ``clk`` period, now 1.000 ns, and ``reg_rst_n`` to one
``reg_clk`` period of 10 ns.
Every budget counts from the mean clock arrival at the registers, and the minimum delays, drivers,
loads, uncertainty and derates are those given under Clocks and budgets.

Clock insertion
~~~~~~~~~~~~~~~

The grade has a clock tree of its own, so the chip's tree must be balanced against the grade's
insertion delay and not against release 1.6's. The timing views give the earliest and latest
insertion as their clock tree delays, and ``clock_insertion_CORNER.txt`` of the views gives its
spread over the 19,330 registers on ``clk``. The mean moved by about 1 ps from release 1.6's, and the
earliest register came 7 to 14 ps earlier (``make grade-handoff`` on the release layout, final DEF 7a37af4b, which run r44 signed off).

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk``, from an ideal edge at the pin: mean, sigma, earliest, latest
     - ``clk``, mean arrival with ``BUFx2_ASAP7_75t_R`` driving the pin
     - ``reg_clk``, mean arrival with the driver
   * - slow
     - 312.3, 14.2, 258.8, 361.0 ps
     - 340.5 ps
     - 132.5 ps
   * - typical
     - 235.3, 10.6, 196.1, 271.7 ps
     - 252.6 ps
     - 94.5 ps
   * - fast
     - 192.4, 8.7, 161.4, 221.9 ps
     - 204.2 ps
     - 73.4 ps

Power at 1 GHz
~~~~~~~~~~~~~~

The power grid, its M9 straps and the bumps that sign-off assumes are the block's (see Power), so the
chip's supply feed does not change. The power rises with the clock, as the plan (1 GHz grade)
derives: the macros' fixed 19.5 mW stays, and the rest grows by the clock's ratio and by the grade's
hold buffers and faster cells (run r44).

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - 1 GHz grade
   * - power on the workload of the testbench at TT
     - at most 70.0 mW (59.5 mW scaled to 1 GHz)
     - 60.07 mW (release 1.6: 54.05 mW at 850 MHz)
   * - static IR drop
     - at most 3% per rail
     - VDD 1.02%, VSS 1.28% (release 1.6: 0.93% and 1.08%)

What the chip must time again
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every path on ``clk`` that reaches the block must be timed again at 1.000 ns with the grade's views,
those from the parser and to the policy engine included, and hold at the pins must be checked again,
because both the arcs and the clock insertion move. The ``reg_clk`` and scan paths keep their periods,
but their arcs change as well, so they are timed again with the same views. Nothing of release 1.6's
timing views, parasitics, netlist or constraints may be used with the grade.

.. list-table:: Change of each group's arcs from release 1.6's views, slow corner (ps): least, mean and largest
   :header-rows: 1

   * - ports
     - setup
     - hold
     - clock-to-output, latest
   * - ``in_*`` (356 arcs)
     - -101.9, +29.6, +132.5
     - -46.8, -21.5, +39.5
     - ``in_ready``: +62.3
   * - ``out_*`` (272 arcs)
     - ``out_ready``: -69.0
     - ``out_ready``: +17.2
     - -102.4, +14.8, +70.5
   * - ``reg_*``
     - -7.0, 0.0, +22.6
     - -8.7, +1.7, +9.1
     - -34.3, +2.9, +30.6
   * - ``scan_*``
     - -93.6, -0.3, +93.5
     - -73.3, +5.3, +78.6
     - -47.7, +0.4, +68.2

A positive change is a larger requirement at the pin or a later output. At the typical and fast
corners the changes are about two thirds and half of these, and ``rst_n`` moved by -25.1 ps at SS. No
arc exists on one side only. The arcs move because the cells and the tree behind each pin are new,
not because the budgets changed: each still counts from the mean clock arrival, which moved by about
1 ps. The views read back within 0.8 ps of flat timing at every corner, the resets aside, the
abstract carries the same lines as release 1.6's in another order, and the chains keep their
lengths (1,289, fourteen of 1,288 and 76 flops) in a new order.

How the views are made
~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` writes the grade's views after release 1.6's, and ``make grade-handoff`` writes them
alone. They are made from the final layout in ``build/grade/flow`` (the ECO round's database) with
the grade's constraints, by the same sessions as a release's views, one corner a session, and keep the
block's file names, so ``fre_func.sdc`` in ``build/grade/flow/views`` holds the grade's constraints.
They are read back against flat timing of the layout, and every arc must lie within 5 ps at each
corner, with the resets shown apart. The outputs are read without clock reconvergence pessimism
removal on both sides. The budgets' reference register lies inside the block, so the removal would
credit each launch path by the clock path that it shares with that register, and the path of worst
slack at an output would not always be its latest or earliest arrival, which is what the timing view
gives.

The grade's views are then compared with release 1.6's, which ``make eco2-handoff`` writes, by port
group (``in_*``, ``out_*``, ``reg_*``, ``scan_*`` and ``rst_n``) at each corner. The comparison
gives, for each group and kind of arc (setup, hold, latest and earliest clock-to-output), the number
of arcs with their least, mean and largest change, lists the arcs that exist on one side only, and
sets the clock insertion and latency of both side by side, in ``release_comparison.rst`` of the
views. It reports changes of any size, because a new layout at another period is expected to move
every arc, and fails only where a corner or a file is missing or a line cannot be read, as ``make
grade-handoff-bad-inputs`` shows.

Release 1.6
-----------

Release 1.6 is release 1.5 with ECO 2 (Interface, Registers: ``ID`` revision 0x02 and ``STATUS`` bit
24), made in the metal layers alone. The base masks are release 1.5's: every cell, filler and tap
stands where and as it stood, and sign-off's frozen check holds the base layers, pins, pin order,
outline, ports and clock tree to release 1.5's final DEF with 0 changes. M8 and M9 and the vias V7
and V8, which carry only the power grid, are unchanged, and the grid's special nets are equal to
release 1.5's statement for statement. The masks that change are M1 to M6 and V1 to V5, all within
(54.3, 6.4) to (79.3, 22.0) um beside the register file (run r35, ``make eco2-masks``):

========  ================  ==================
layer     shapes changed    area changed (um2)
========  ================  ==================
M1        6                 0.0002
V1        87                0.0282
M2        122               0.7463
V2        162               0.0525
M3        128               1.9522
V3        109               0.0471
M4        66                2.4144
V4        27                0.0156
M5        16                0.8274
V5        6                 0.0046
M6        3                 0.2517
========  ================  ==================

``make handoff`` (or ``make eco2-handoff``) writes release 1.6's views into
``build/eco2/flow/views``, reads them back against flat timing of its layout (every arc within
5 ps at each corner) and compares them arc by arc with release 1.5's. No arc of the 745 moved by more
than 0.1 ps at any corner, and no port by more than 0.5 ps, so a chip timed with release 1.5's views
holds with release 1.6's. The mean ``clk`` insertion at SS stays 312.2 ps (sigma 10.2 ps, earliest
register 272.4 ps). The abstract carries the same lines as release 1.5's, in another order, and the
scan order is the same. The constraint views name another register at the mean clock arrival as the
reference of the port budgets (``u_lookup.g_place[48].row[7]`` in place of
``u_context.g_pend[7].ctx[0]``), with the same budgets. The netlist, parasitics and GDS must be
taken again, since 33 nets changed.

The ten spares that ECO 2 used are marked in ``fre_spare_cells.tsv`` of the views, whose last
column gives each spare's state (``used`` or ``free``): seven of cluster 1 (``spare_1_nand3x1_13``,
``spare_1_nand2x1_7`` and ``_8``, ``spare_1_nor2x1_9`` and ``_10``, ``spare_1_and2x2_11``,
``spare_1_oai21x1_15``), ``spare_25_and2x2_11``, ``spare_33_nand3x1_13`` and
``spare_50_nand3x1_13``. The other 1,508 spare gates and flops are free with every input tied. The
ECO method (ECO 2) gives each one's role. The two inverters that drove read data bits 1 and 24,
``_073552_`` and ``_073719_``, stay in place and drive nothing.

Release 1.5
-----------

Release 1.5 has release 1.4's function (ECO 1's patched RTL) in a new layout with spare cells, so
that a later fix can be made in metal alone. ``make handoff`` (or ``make spares-handoff``) writes its views into
``build/spares/flow/views`` as it writes release 1.3's, reads them back against flat
timing of its layout (every arc within 5 ps), and compares them arc by arc with release 1.4's. The
outline, the pins with their layers and shapes, the pin order and the ports are release 1.3's, as
sign-off's frozen check holds them, so the chip's floorplan and its wiring to the block stand. The
cells, clock tree and routing inside are new, so the timing views, parasitics, netlist, GDS and
scan order must all be taken again.

.. list-table:: Largest change of each group's arcs from release 1.4, slow corner (ps)
   :header-rows: 1

   * - ports
     - setup
     - hold
   * - ``in_*``
     - -89.5 to +49.4 (``in_valid`` the largest rise)
     - -11.2 to +57.5
   * - ``out_*``
     - -20.2 to 0
     - 0 to +45.6
   * - ``reg_*``
     - -27.1 to +4.5
     - -1.6 to +25.2
   * - ``scan_*``
     - -65.3 to +66.8
     - -48.2 to +52.4

A positive change is a larger requirement at the pin. At the typical and fast corners the changes are
about two thirds and half of these. Sign-off holds every port to its budget from the mean clock
arrival, as for release 1.3, so the budgets stand. The mean ``clk`` insertion at SS is 312.2 ps with
a sigma of 10.2 ps (release 1.4: 311.6 and 9.9), 234.7 ps at TT and 191.4 ps at FF, so the chip's
clock balance moves by under 1 ps, while the earliest register now sits at 272.4 ps instead of
230.8 ps at SS.

The spare cells are listed in ``fre_spare_cells.tsv`` of the views, one row for each cell with its
name, type, place and orientation, for a later change in metal. They form 69 clusters named
``spare_N_``, each with four ``INVx2``, two ``BUFx2``, two ``NAND2x1``, two ``NOR2x1``, one
``AND2x2``, ``OR2x2``, ``NAND3x1``, ``AOI21x1``, ``OAI21x1``, ``AO21x1``, ``AO22x1``, ``XOR2x1`` and
``XNOR2x1``, two ``SDFHx1`` and one ``ICGx1``, all RVT, with every input on one of the cluster's two
tie-low nets (``spare_N_tie_lo_1`` and ``_2``) and a ``TIEHIx1`` whose output is open. The plan's
Spare cells section says how a change uses each type. The spare flops are on no scan chain.

Release 1.4
-----------

Release 1.4 is release 1.3 with ECO 1, which makes the statistics counters stop at 0xFFFFFFFF
(Interface, Registers). ``make eco1-handoff`` writes its views into ``build/eco1/flow/views`` as
it writes release 1.3's, reads them back against flat timing of the ECO's layout, and
compares them arc by arc with release 1.3's views. Nothing changes for the chip at the pins or the
clock. The abstract LEF and the scan order are identical to release 1.3's, the outline, pins, placed
cells and clock tree are held by sign-off's frozen check, and no clock wire was routed again. The
121 new cells stand in the south-east of the core beside the register file, so the base layers
change only there.

.. list-table::
   :header-rows: 1

   * - corner
     - arcs
     - setup, largest change from release 1.3
     - hold, largest change from release 1.3
     - ports whose arcs changed by more than 0.5 ps
   * - slow
     - 745
     - +2.4 ps
     - -2.2 ps
     - ``scan_in[3]``, ``scan_in[5]``
   * - typical
     - 745
     - +1.8 ps
     - -1.5 ps
     - ``scan_in[3]``, ``scan_in[5]``
   * - fast
     - 745
     - +1.3 ps
     - -1.2 ps
     - ``scan_in[3]``, ``scan_in[5]``

Neither scan input's path to its first flop holds a net that was routed again. Their input buffers'
output nets run north on M5 through the ECO's area, and four counter-bit nets that gained a pin on a
new cell were routed again on the adjacent tracks, which added 0.49 and 0.43 fF of coupling to them
(run r29). With only those two nets' parasitics put back to release 1.3's, every arc returned to
release 1.3's value within 0.01 ps. Every other arc, the clock latency reports of all three corners and the clock-to-output
arcs are unchanged to 0.5 ps, and the read-back of the ECO's views kept every arc within 5 ps of flat
timing. The constraints that the views carry name ``u_writer.g_word[9].data[81]`` instead of
``u_pages.chain_tail[0]`` as the reference register of the port budgets, because the two clock
arrivals nearest the mean trade places by a fraction of a ps. The figures below are release 1.3's,
and hold for release 1.4 within the table above.

Placement and pins
------------------

The block is a 90.504 by 355.59 um strip with its long edges west and east. It sits between the parser, which abuts the west edge, and the policy engine across a channel to the east. Pins are placed by the floorplan script, and the abstract gives each one's position. The spans below are those of the run in Timing views.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - span
   * - west
     - M6
     - ``in_*`` (fragment input and descriptor), ``in_ready``, ``clk``, ``rst_n``
     - 89.5 to 266.1 um from the south edge, ``clk`` at 176.8 um
   * - east
     - M6
     - ``out_*`` (reassembled output), ``out_ready``
     - 89.5 to 165.1 um from the south edge
   * - south
     - M5
     - ``reg_*`` with ``reg_clk`` and ``reg_rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - 13.6 to 76.9 um from the west edge
   * - north
     - none
     -
     -

The chip must reach each pin on its own layer from outside the outline, because M1 to M8 are obstructed over the whole block.

Clocks and budgets
------------------

Every port budget counts from the mean clock arrival at the block's registers, not from the clock pin. The constraints name, as ``-reference_pin`` of each budget, the register whose clock arrival lies nearest the mean at every corner. The chip's clock tree must therefore deliver ``clk`` to this block's pin earlier than to the registers of the parser and the policy engine, by the insertion delay below, so that the mean arrivals line up. The same holds for ``reg_clk`` against the register master. The timing views give the earliest and latest insertion, at nominal delay, as their clock tree delays, which the chip's tree builder can balance against.

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk``, from an ideal edge at the pin
     - ``clk``, with ``BUFx2_ASAP7_75t_R`` driving the pin
     - ``reg_clk``, from an ideal edge at the pin
     - ``reg_clk``, with ``BUFx2_ASAP7_75t_R`` driving the pin
   * - slow
     - 311.5 ps
     - 338.2 ps
     - 97.0 ps
     - 115.4 ps
   * - typical
     - 233.9 ps
     - 250.3 ps
     - 70.4 ps
     - 82.3 ps
   * - fast
     - 190.6 ps
     - 201.9 ps
     - 55.7 ps
     - 64.0 ps

The figures are the mean arrival at the rising-edge registers, midway between early and late with 5% OCV, from the run in Timing views. The first and third columns come from the hand-off sessions (log ``handoff_CORNER``), the others from the flat read-back. Release 1.2 gave 336.3, 253.1 and 206.5 ps for ``clk`` from an ideal edge. The tree of release 1.3 places each clock gate at the centroid of its registers and aims at a slew of 45 ps at the slow corner, which took about 25 ps off the mean at the slow corner.

The ``clk`` insertion spreads over the 19,330 registers as below, from an ideal edge (``clock_insertion_CORNER.txt`` of the hand-off sessions). The earliest registers are those of the input port, whose two gates are clocked about 30 ps ahead of the mean for the hold of the fragment input, and the memories are clocked 31 to 93 ps ahead of the flops that write them.

.. list-table::
   :header-rows: 1

   * - corner
     - mean
     - sigma
     - earliest
     - latest
   * - slow
     - 311.5 ps
     - 9.9 ps
     - 230.8 ps
     - 356.0 ps
   * - typical
     - 233.9 ps
     - 7.7 ps
     - 172.4 ps
     - 267.3 ps
   * - fast
     - 190.6 ps
     - 6.8 ps
     - 139.4 ps
     - 218.1 ps

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay
     - output delay
   * - ``in_*``
     - ``clk``
     - 470 ps
     - 470 ps (``in_ready``)
   * - ``out_*``
     - ``clk``
     - 588 ps (``out_ready``)
     - 588 ps
   * - ``reg_*``, ``scan_in[15]``, ``scan_out[15]``
     - ``reg_clk``
     - 5.0 ns
     - 5.0 ns
   * - ``rst_n``, ``scan_en``, ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk``
     - 588 ps
     - 588 ps

The table gives the functional mode, with ``clk`` at 1.176 ns and ``reg_clk`` at 10 ns. Every minimum delay is 0. In the shift mode both clocks run at 10 ns and every port has 5.0 ns on its clock. The clocks are asynchronous, and each crossing inside the block is bounded to one ``clk`` period. ``rst_n`` and ``reg_rst_n`` are bounded to one period of their own clock, with no hold check.

The budgets assume ``BUFx2_ASAP7_75t_R`` driving every input, the clock pins included, a load of 3 fF on ``in_ready`` (the parser abuts) and 10 fF on every other output. In the shift mode every output has 10 fF. The uncertainty is 35 ps for setup and 8 ps for hold on both clocks. Cells and nets carry 5% OCV, and the SRAM macros 10%, because they have a typical view only.

Timing views
------------

The views were read back in fresh sessions at each corner. Flat, the handed-off netlist, SPEF and ``fre_func.sdc`` were timed together. The abstract and the timing view were placed in a wrapper that passes every pin to a port of its own, with the project's functional constraints on those ports (the handed-off constraints name registers inside the block, so they cannot be applied to the wrapper). In both, each arc is taken at the pin, without the uncertainty and with the port's own arrival taken off, so that the two give the same figure for the same arc. Setup is how long before the clock edge at the clock pin the data must arrive at the pin (a negative figure means after the edge), and hold is how long after that edge it must stay. Latest and earliest are the clock-to-output delays from the edge at the clock pin. Each row gives the worst pin of its group, and the largest difference of any one pin between view and flat.

The figures come from ``make handoff`` on the final layout of run r23, built from a clean checkout of commit 7ee8957. The table is the comparison that ``scripts/handoff_compare.py`` writes into ``build/flow/views/readback``. ``make handoff`` fails when any arc of the views lies more than 5 ps from flat timing, and shows the two resets apart (see Limits of the timing view). No port path passes an SRAM macro at any corner, so no arc rests on the SRAMs' typical-only views. The latest clock arrival of ``clk`` is at a register at every corner, so no clock figure is marked as an estimate either.

.. list-table::
   :header-rows: 1

   * - inputs
     - corner
     - setup, flat
     - setup, view
     - hold, flat
     - hold, view
     - largest difference
   * - ``in_*`` on ``clk`` (356)
     - slow
     - 145.0
     - 144.9
     - 258.8
     - 259.1
     - +1.9
   * - ``in_*`` on ``clk`` (356)
     - typical
     - 86.2
     - 85.9
     - 196.2
     - 196.5
     - +0.7
   * - ``in_*`` on ``clk`` (356)
     - fast
     - 55.2
     - 54.9
     - 162.1
     - 162.5
     - +0.6
   * - ``out_*`` on ``clk`` (1)
     - slow
     - 126.7
     - 126.7
     - 191.2
     - 191.5
     - +0.3
   * - ``out_*`` on ``clk`` (1)
     - typical
     - 65.3
     - 65.1
     - 160.6
     - 161.0
     - +0.4
   * - ``out_*`` on ``clk`` (1)
     - fast
     - 30.0
     - 29.7
     - 143.2
     - 143.6
     - +0.4
   * - ``reg_*`` on ``reg_clk`` (36)
     - slow
     - 113.0
     - 113.0
     - 66.9
     - 67.0
     - +0.1
   * - ``reg_*`` on ``reg_clk`` (36)
     - typical
     - 70.1
     - 70.0
     - 51.0
     - 51.1
     - +0.2
   * - ``reg_*`` on ``reg_clk`` (36)
     - fast
     - 45.9
     - 45.7
     - 42.4
     - 42.6
     - +0.2
   * - ``reg_rst_n`` (1)
     - slow
     - 82.4
     - -13.7
     - n/a
     - n/a
     - -96.1
   * - ``reg_rst_n`` (1)
     - typical
     - 55.9
     - -14.9
     - n/a
     - n/a
     - -70.8
   * - ``reg_rst_n`` (1)
     - fast
     - 39.7
     - -16.4
     - n/a
     - n/a
     - -56.1
   * - ``rst_n`` (1)
     - slow
     - 73.0
     - -239.2
     - n/a
     - n/a
     - -312.2
   * - ``rst_n`` (1)
     - typical
     - 48.2
     - -185.6
     - n/a
     - n/a
     - -233.8
   * - ``rst_n`` (1)
     - fast
     - 37.0
     - -152.4
     - n/a
     - n/a
     - -189.4
   * - ``scan_*`` on ``clk`` (15)
     - slow
     - -38.7
     - -38.7
     - 240.9
     - 241.1
     - +0.3
   * - ``scan_*`` on ``clk`` (15)
     - typical
     - -33.1
     - -33.4
     - 184.9
     - 185.2
     - +0.4
   * - ``scan_*`` on ``clk`` (15)
     - fast
     - -29.8
     - -30.1
     - 157.2
     - 157.5
     - +0.4
   * - ``scan_*`` on ``reg_clk`` (1)
     - slow
     - 22.3
     - 22.2
     - 40.2
     - 40.3
     - -0.1
   * - ``scan_*`` on ``reg_clk`` (1)
     - typical
     - 7.2
     - 7.1
     - 34.8
     - 34.9
     - +0.1
   * - ``scan_*`` on ``reg_clk`` (1)
     - fast
     - 0.4
     - 0.3
     - 30.4
     - 30.6
     - +0.2

.. list-table::
   :header-rows: 1

   * - outputs
     - corner
     - latest, flat
     - latest, view
     - earliest, flat
     - earliest, view
     - largest difference
   * - ``in_*`` on ``clk`` (1)
     - slow
     - 818.5
     - 819.3
     - 510.0
     - 509.6
     - +0.8
   * - ``in_*`` on ``clk`` (1)
     - typical
     - 597.8
     - 598.2
     - 364.8
     - 364.8
     - +0.4
   * - ``in_*`` on ``clk`` (1)
     - fast
     - 471.3
     - 471.9
     - 283.4
     - 283.4
     - +0.6
   * - ``out_*`` on ``clk`` (272)
     - slow
     - 683.9
     - 684.8
     - 465.4
     - 465.1
     - +1.3
   * - ``out_*`` on ``clk`` (272)
     - typical
     - 493.0
     - 493.6
     - 334.7
     - 334.8
     - +0.9
   * - ``out_*`` on ``clk`` (272)
     - fast
     - 387.4
     - 388.1
     - 261.4
     - 261.6
     - +0.9
   * - ``reg_*`` on ``reg_clk`` (33)
     - slow
     - 351.7
     - 352.1
     - 236.3
     - 236.4
     - +0.4
   * - ``reg_*`` on ``reg_clk`` (33)
     - typical
     - 234.3
     - 234.5
     - 163.6
     - 163.8
     - +0.3
   * - ``reg_*`` on ``reg_clk`` (33)
     - fast
     - 169.2
     - 169.5
     - 122.6
     - 122.8
     - +0.3
   * - ``scan_*`` on ``clk`` (15)
     - slow
     - 721.6
     - 722.9
     - 497.3
     - 497.4
     - +1.3
   * - ``scan_*`` on ``clk`` (15)
     - typical
     - 520.4
     - 521.2
     - 353.5
     - 353.5
     - +0.9
   * - ``scan_*`` on ``clk`` (15)
     - fast
     - 405.7
     - 406.4
     - 273.3
     - 273.4
     - +1.0
   * - ``scan_*`` on ``reg_clk`` (1)
     - slow
     - 284.5
     - 284.7
     - 248.5
     - 248.5
     - +0.2
   * - ``scan_*`` on ``reg_clk`` (1)
     - typical
     - 196.5
     - 196.7
     - 172.4
     - 172.6
     - +0.2
   * - ``scan_*`` on ``reg_clk`` (1)
     - fast
     - 146.5
     - 146.8
     - 128.6
     - 128.8
     - +0.3

.. list-table::
   :header-rows: 1

   * - corner
     - setup WNS, flat
     - hold WNS, flat
     - ``clk`` mean arrival
     - ``clk`` registers, flat
     - ``clk`` tree, view
     - ``reg_clk`` mean arrival
   * - slow
     - +45.8
     - +23.2
     - 338.2
     - 226.4 to 385.5
     - 237.6 to 368.3
     - 115.4
   * - typical
     - +209.8
     - +13.9
     - 250.3
     - 165.9 to 285.4
     - 174.4 to 272.7
     - 82.3
   * - fast
     - +298.4
     - +8.2
     - 201.9
     - 132.4 to 230.5
     - 139.2 to 220.3
     - 64.0

No arc on either side: ``in_bytes[5]``, ``reg_addr[0]``, ``reg_addr[1]``, ``reg_wdata[24]``, ``reg_wdata[25]``, ``reg_wdata[26]``, ``reg_wdata[27]``, ``reg_wdata[28]``, ``reg_wdata[29]``, ``reg_wdata[30]``, ``reg_wdata[31]``, ``scan_en``.

Limits of the timing view
-------------------------

- ``rst_n`` and ``reg_rst_n`` are asynchronous and bounded by ``set_max_delay -ignore_clock_latency``, which a Liberty view cannot express. The view gives each as a plain setup arc against its clock pin, which counts the block's clock insertion and so allows the reset about 310 ps (``rst_n``) and 100 ps (``reg_rst_n``) later at the slow corner than flat timing does. The chip must bound the resets at the pins itself, or time them flat.
- The clock-to-output arcs are given at nominal delay, while the setup and hold arcs already hold the 5% OCV. The chip's own 5% derate on cell delays then brings the outputs to the flat figures, as in the read-back, and must not be applied to the checks.
- ``scan_en`` has no arc, because it is held at 0 in the functional constraints from which the views are written. It is static in either mode. The inputs that the block does not read have no arc either, as listed under the tables above.
- The model writer leaves out path exceptions with ``-to`` or ``-through``. The constraints use them only for the clock crossings, and no port path of the read-back crosses between the clocks.
- The hold figures at the pins are large (259 ps on ``in_*`` at the slow corner) because they count the whole insertion from the pin. They are met only where the chip's tree allows for the clock insertion above.
- The views are written from constraints without ``set_driving_cell``, so that no driver is counted into the arcs. At the slow corner, a view written with the driving cell came out identical, so the place-and-route tool's model writer does not count it in.
- Paths inside the block are not in the views. Those through the SRAM macros, at the slow and fast corners, rest on the macros' typical views with a 10% derate and are estimates. Hold inside the block is repaired to 8 ps by the flow, and the flat read-back gives a worst hold of 8.2 ps at the fast corner. Flat timing of the chip can read hold inside a block a few ps worse than the block alone, and that margin is left for it.

Power
-----

VDD and VSS run as vertical M9 straps over the whole block, in pairs at 10.14 um, tied by M8. The sign-off of the static drop assumes that the chip lands bumps of 16 um on these straps at a pitch of 20 um, VDD and VSS alternating, with the outer rows of bumps over the memory columns. The chip's bump pitch is not known to the block, and 20 um is the pitch that its sign-off has assumed since run r06; bumps centred on the die at 25 um had left the west memory column without a pad. At 20 um the block drops 1.2% on VSS and 1.3% on VDD, so the chip's own grid and package have the rest of the 3% (run r09). With bumps at 25 um, spread from edge to edge in the same way, the block's drop rises to 1.6% on VSS and 1.4% on VDD. The workload of the testbench draws 54.3 mW at the typical corner, counting 3 mW for each page-buffer macro and 1.5 mW for each other macro (run r23). Each memory clock is gated by the memory's own enable, and the macros' clock pins then take 15.5 mW where they took 22.9 mW with free-running clocks in release 1.2. The static drop is 0.93% on VDD and 1.01% on VSS at that power.

Scan
----

Sixteen chains run between ``scan_in`` and ``scan_out``. Chains 0 to 14 are clocked by ``clk`` and chain 15 by ``reg_clk``, so no chain mixes domains and none needs a lockup latch. ``scan_en`` selects the shift path of every scan flop and is also the test enable of every clock gate, the memory clock gates included. The core chains are stitched along the clock tree, so their order follows the tree and not the placement rows. It is high in the shift mode, in which both clocks run at 100 MHz, and capture uses the functional constraints.

The scan flop has an inverted output only, so each flop inverts what it passes on. ``fre_scan_chains.tsv`` lists each chain from ``scan_in`` to ``scan_out`` with every flop's polarity, which is whether the flop holds the bit shifted in at ``scan_in`` (``true``) or its complement (``inverted``). A chain with an odd number of flops delivers its bits at ``scan_out`` inverted. The run in Timing views gave the chains below.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops each
     - at ``scan_out``
   * - 1 to 14
     - ``clk``
     - 1,288
     - true
   * - 0
     - ``clk``
     - 1,289
     - inverted
   * - 15
     - ``reg_clk``
     - 76
     - true

Resets
------

``rst_n`` resets the ``clk`` domain and ``reg_rst_n`` the ``reg_clk`` half of the register bridge. Both are asynchronous at their pins and are synchronized inside the block, each in its own domain, so the chip may assert and release them at any time. The interface specification, section Resets, gives the minimum length of each and what a reset of one domain alone does. In short, a core reset clears every datagram, counter and register and cuts off a datagram that is being sent, while the register port keeps running. A register port reset abandons a pending request and leaves the core and its traffic as they are. The chip must hold each reset for at least that length, and must drop and raise ``reg_req`` again after a register port reset.

Registers
---------

The register map, the four-phase handshake of ``reg_req`` and ``reg_ack``, and the outcome of requests that meet are given in the interface specification, sections Registers and Requests that meet. Every register lies in the ``clk`` domain and is reached through the register bridge, which registers every bit of the register port.
