Integration
===========

The block is delivered as a routed hard macro named ``fre``, one for each 200G port group of the chip. ``make handoff`` builds its views from the final layout into ``build/flow/views``.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - content
   * - layout
     - ``fre_final.gds``
     - the merged GDS, with the SRAM macros as empty cells that the chip's GDS merge fills from the SRAM release
   * - abstract
     - ``fre.lef``
     - outline, pins and obstructions on M1 to M7, supply pins on M9
   * - netlist
     - ``fre_final.v``
     - the routed netlist with scan, without tap and filler cells
   * - timing
     - ``fre_slow.lib``, ``fre_typical.lib``, ``fre_fast.lib``
     - a timing view for each corner, each written in a session with only that corner loaded
   * - parasitics
     - ``fre_slow.spef``, ``fre_typical.spef``, ``fre_fast.spef``
     - extracted for flat timing of the chip
   * - constraints
     - ``fre.sdc``
     - the functional constraints as the layout was timed

Placement and pins
------------------

The block is a 90.50 by 355.59 um strip with its long edges west and east. It sits between the parser, which abuts the west edge, and the policy engine across a channel to the east. The ``in_`` pins lie along the middle of the west edge and the ``out_`` pins along the middle of the east edge, on M6. ``clk`` and ``rst_n`` enter at the middle of the west edge. The ``reg_`` and ``scan_`` pins, ``reg_clk`` and ``reg_rst_n`` lie on the south edge.

Clocks and timing
-----------------

``clk`` has an insertion delay of about 360 ps from the pin to the registers. The port budgets of the specification (470 ps on ``in_``, 588 ps on ``out_``, 5.0 ns on ``reg_``) were met from the mean clock arrival at the port registers, so the chip's clock tree must deliver ``clk`` at this pin with the latency that its own budgets assume. The timing views count the driving cell of the port budgets (``BUFx2_ASAP7_75t_R``) into every input arc, which adds about 25 ps. The SRAM macros have a typical view only, so every path through them is an estimate with a 10% derate.

Power
-----

VDD and VSS run as vertical M9 straps over the whole block, tied by M8. The chip's bumps must land on those straps at a pitch of at most 20 um, as the sign-off of the static drop assumed. The workload of the testbench draws 61.6 mW at the typical corner, counting 3 mW for each page-buffer macro and 1.5 mW for each other macro.

Scan
----

Sixteen chains run between ``scan_in`` and ``scan_out``: chains 0 to 14 on ``clk`` and chain 15 on ``reg_clk``, 1,071 or 1,072 flops on each ``clk`` chain and 76 on chain 15. The scan cell has only an inverted output, so a chain inverts wherever it passes through an odd number of cells of that kind. ``build/flow/scan_chains.tsv`` lists each chain in order with its polarity. ``scan_en`` is also the test enable of every clock gate.
