Integration
===========

The block is delivered as a routed hard macro named ``fre``, one for each 200G port group of the chip. ``make handoff`` writes its views from the final layout into ``build/flow/views``, checks them, and reads them back against flat timing of the layout. Each timing view and its parasitics are written in a session that has only that corner's libraries loaded. The supply feed that the chip must provide is given under Power.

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
     - 89.5 to 162.6 um from the south edge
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
     - 319.8 ps
     - 347.4 ps
     - 100.9 ps
     - 117.4 ps
   * - typical
     - 241.7 ps
     - 258.7 ps
     - 73.3 ps
     - 83.9 ps
   * - fast
     - 198.0 ps
     - 209.6 ps
     - 57.8 ps
     - 65.3 ps

The figures are the mean arrival at the rising-edge registers, midway between early and late with 5% OCV, from the run in Timing views. The first and third columns come from the hand-off sessions (log ``handoff_CORNER``), the others from the flat read-back.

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

The figures come from ``make handoff`` on the final layout of run r15, built from a clean checkout of commit c279f8a. The table is the comparison that ``scripts/handoff_compare.py`` writes into ``build/flow/views/readback``. ``make handoff`` fails when any arc of the views lies more than 5 ps from flat timing, and shows the two resets apart (see Limits of the timing view). No port path passes an SRAM macro at any corner, so no arc rests on the SRAMs' typical-only views. The latest clock arrival of ``clk`` is at a page-buffer macro, so the clock figures marked as estimates rest on those views.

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
     - 92.5
     - 92.4
     - 280.0
     - 280.5
     - +1.7
   * - ``in_*`` on ``clk`` (356)
     - typical
     - 47.6
     - 47.3
     - 217.6
     - 218.1
     - -0.6
   * - ``in_*`` on ``clk`` (356)
     - fast
     - 21.7
     - 21.5
     - 182.1
     - 182.5
     - +0.6
   * - ``out_*`` on ``clk`` (1)
     - slow
     - 14.6
     - 14.6
     - 276.5
     - 276.9
     - +0.4
   * - ``out_*`` on ``clk`` (1)
     - typical
     - -9.5
     - -9.9
     - 214.5
     - 215.0
     - +0.5
   * - ``out_*`` on ``clk`` (1)
     - fast
     - -19.9
     - -20.3
     - 178.8
     - 179.3
     - +0.5
   * - ``reg_*`` on ``reg_clk`` (36)
     - slow
     - 131.3
     - 131.3
     - 78.4
     - 78.5
     - +0.1
   * - ``reg_*`` on ``reg_clk`` (36)
     - typical
     - 83.6
     - 83.6
     - 58.4
     - 58.5
     - +0.2
   * - ``reg_*`` on ``reg_clk`` (36)
     - fast
     - 55.8
     - 55.7
     - 48.1
     - 48.2
     - +0.2
   * - ``reg_rst_n`` (1)
     - slow
     - 78.7
     - -22.6
     - n/a
     - n/a
     - -101.3
   * - ``reg_rst_n`` (1)
     - typical
     - 53.3
     - -21.2
     - n/a
     - n/a
     - -74.5
   * - ``reg_rst_n`` (1)
     - fast
     - 37.8
     - -21.3
     - n/a
     - n/a
     - -59.1
   * - ``rst_n`` (1)
     - slow
     - 76.9
     - -241.2
     - n/a
     - n/a
     - -318.1
   * - ``rst_n`` (1)
     - typical
     - 51.7
     - -189.6
     - n/a
     - n/a
     - -241.3
   * - ``rst_n`` (1)
     - fast
     - 38.4
     - -159.2
     - n/a
     - n/a
     - -197.6
   * - ``scan_*`` on ``clk`` (15)
     - slow
     - -34.2
     - -34.1
     - 295.9
     - 296.2
     - +0.3
   * - ``scan_*`` on ``clk`` (15)
     - typical
     - -50.6
     - -50.8
     - 216.7
     - 217.1
     - +0.4
   * - ``scan_*`` on ``clk`` (15)
     - fast
     - -62.6
     - -62.8
     - 177.0
     - 177.4
     - +0.5
   * - ``scan_*`` on ``reg_clk`` (1)
     - slow
     - 7.0
     - 7.0
     - 60.5
     - 60.6
     - +0.1
   * - ``scan_*`` on ``reg_clk`` (1)
     - typical
     - -3.2
     - -3.2
     - 47.9
     - 48.0
     - +0.1
   * - ``scan_*`` on ``reg_clk`` (1)
     - fast
     - -6.6
     - -6.7
     - 39.4
     - 39.6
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
     - 657.1
     - 658.3
     - 491.8
     - 491.6
     - +1.2
   * - ``in_*`` on ``clk`` (1)
     - typical
     - 479.3
     - 480.1
     - 353.7
     - 353.9
     - +0.8
   * - ``in_*`` on ``clk`` (1)
     - fast
     - 380.1
     - 381.1
     - 277.0
     - 277.1
     - +1.0
   * - ``out_*`` on ``clk`` (272)
     - slow
     - 672.9
     - 673.7
     - 466.4
     - 466.2
     - +1.4
   * - ``out_*`` on ``clk`` (272)
     - typical
     - 492.4
     - 492.9
     - 336.2
     - 336.2
     - +0.9
   * - ``out_*`` on ``clk`` (272)
     - fast
     - 391.3
     - 392.1
     - 263.4
     - 263.5
     - +1.0
   * - ``reg_*`` on ``reg_clk`` (33)
     - slow
     - 298.8
     - 299.0
     - 215.6
     - 215.7
     - +0.4
   * - ``reg_*`` on ``reg_clk`` (33)
     - typical
     - 204.3
     - 204.5
     - 151.5
     - 151.7
     - +0.3
   * - ``reg_*`` on ``reg_clk`` (33)
     - fast
     - 151.1
     - 151.4
     - 115.4
     - 115.5
     - +0.3
   * - ``scan_*`` on ``clk`` (15)
     - slow
     - 709.5
     - 710.7
     - 491.8
     - 491.8
     - +1.4
   * - ``scan_*`` on ``clk`` (15)
     - typical
     - 518.9
     - 519.8
     - 351.9
     - 351.9
     - +0.9
   * - ``scan_*`` on ``clk`` (15)
     - fast
     - 410.9
     - 411.7
     - 273.6
     - 273.8
     - +1.0
   * - ``scan_*`` on ``reg_clk`` (1)
     - slow
     - 260.0
     - 260.2
     - 219.9
     - 220.0
     - +0.2
   * - ``scan_*`` on ``reg_clk`` (1)
     - typical
     - 181.4
     - 181.6
     - 154.0
     - 154.2
     - +0.2
   * - ``scan_*`` on ``reg_clk`` (1)
     - fast
     - 137.2
     - 137.5
     - 116.8
     - 117.0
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
     - +40.9
     - +15.1
     - 347.4
     - 260.8 to 389.2
     - 273.9 to 371.9
     - 117.4
   * - typical
     - +248.3
     - +10.3
     - 258.7
     - 197.5 to 291.6
     - 207.7 to 278.7
     - 83.9
   * - fast
     - +318.0
     - +2.2
     - 209.6
     - 162.6 to 236.5
     - 171.1 to 226.1
     - 65.3

No arc on either side: ``in_bytes[5]``, ``reg_addr[0]``, ``reg_addr[1]``, ``reg_wdata[24]``, ``reg_wdata[25]``, ``reg_wdata[26]``, ``reg_wdata[27]``, ``reg_wdata[28]``, ``reg_wdata[29]``, ``reg_wdata[30]``, ``reg_wdata[31]``, ``scan_en``.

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
     - 654.3
     - 655.4
     - 539.9
     - 539.9
     - +1.1
   * - ``in_*`` on ``clk`` (1)
     - typical
     - 463.8
     - 466.4
     - 395.9
     - 396.0
     - +2.6
   * - ``in_*`` on ``clk`` (1)
     - fast
     - 368.9
     - 369.9
     - 308.4
     - 308.6
     - +1.0
   * - ``out_*`` on ``clk`` (272)
     - slow
     - 682.9
     - 683.9
     - 454.2
     - 454.0
     - +1.4
   * - ``out_*`` on ``clk`` (272)
     - typical
     - 495.9
     - 496.7
     - 327.4
     - 327.5
     - +0.9
   * - ``out_*`` on ``clk`` (272)
     - fast
     - 391.1
     - 392.2
     - 256.8
     - 256.9
     - +1.1
   * - ``reg_*`` on ``reg_clk`` (33)
     - slow
     - 344.7
     - 345.1
     - 224.4
     - 224.5
     - +0.4
   * - ``reg_*`` on ``reg_clk`` (33)
     - typical
     - 232.8
     - 233.2
     - 157.6
     - 157.8
     - +0.4
   * - ``reg_*`` on ``reg_clk`` (33)
     - fast
     - 170.1
     - 170.5
     - 120.2
     - 120.4
     - +0.4
   * - ``scan_*`` on ``clk`` (15)
     - slow
     - 707.8
     - 709.0
     - 471.5
     - 471.6
     - +1.3
   * - ``scan_*`` on ``clk`` (15)
     - typical
     - 507.7
     - 508.4
     - 341.1
     - 341.4
     - +0.9
   * - ``scan_*`` on ``clk`` (15)
     - fast
     - 399.5
     - 400.4
     - 268.4
     - 268.7
     - +1.1
   * - ``scan_*`` on ``reg_clk`` (1)
     - slow
     - 279.7
     - 279.9
     - 238.0
     - 238.0
     - +0.2
   * - ``scan_*`` on ``reg_clk`` (1)
     - typical
     - 190.5
     - 190.9
     - 163.9
     - 164.1
     - +0.4
   * - ``scan_*`` on ``reg_clk`` (1)
     - fast
     - 141.6
     - 141.9
     - 121.6
     - 121.8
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
     - +47.5
     - +14.3
     - 336.5
     - 299.0 to 390.9 (estimate)
     - 314.1 to 373.6 (estimate)
     - 120.4
   * - typical
     - +213.1
     - +8.0
     - 250.7
     - 223.9 to 292.1
     - 235.4 to 279.2
     - 85.8
   * - fast
     - +302.8
     - +4.2
     - 203.2
     - 180.9 to 236.8 (estimate)
     - 190.3 to 226.5 (estimate)
     - 66.7

No arc on either side: ``in_bytes[5]``, ``in_last``, ``reg_addr[0]``, ``reg_addr[1]``, ``reg_wdata[24]``, ``reg_wdata[25]``, ``reg_wdata[26]``, ``reg_wdata[27]``, ``reg_wdata[28]``, ``reg_wdata[29]``, ``reg_wdata[30]``, ``reg_wdata[31]``, ``scan_en``.

Limits of the timing view
-------------------------

- ``rst_n`` and ``reg_rst_n`` are asynchronous and bounded by ``set_max_delay -ignore_clock_latency``, which a Liberty view cannot express. The view gives each as a plain setup arc against its clock pin, which counts the block's clock insertion and so allows the reset about 300 ps (``rst_n``) and 100 ps (``reg_rst_n``) later at the slow corner than flat timing does. The chip must bound the resets at the pins itself, or time them flat.
- The clock-to-output arcs are given at nominal delay, while the setup and hold arcs already hold the 5% OCV. The chip's own 5% derate on cell delays then brings the outputs to the flat figures, as in the read-back, and must not be applied to the checks.
- ``scan_en`` has no arc, because it is held at 0 in the functional constraints from which the views are written. It is static in either mode. The inputs that the block does not read have no arc either, as listed under the tables above.
- The model writer leaves out path exceptions with ``-to`` or ``-through``. The constraints use them only for the clock crossings, and no port path of the read-back crosses between the clocks.
- The hold figures at the pins are large (264 ps on ``in_*`` at the slow corner) because they count the whole insertion from the pin. They are met only where the chip's tree allows for the clock insertion above.
- The views are written from constraints without ``set_driving_cell``, so that no driver is counted into the arcs. At the slow corner, a view written with the driving cell came out identical, so the place-and-route tool's model writer does not count it in.
- Paths inside the block are not in the views. Those through the SRAM macros, at the slow and fast corners, rest on the macros' typical views with a 10% derate and are estimates.

Power
-----

VDD and VSS run as vertical M9 straps over the whole block, in pairs at 10.14 um, tied by M8. The sign-off of the static drop assumes that the chip lands bumps of 16 um on these straps at a pitch of 20 um, VDD and VSS alternating, with the outer rows of bumps over the memory columns. The chip's bump pitch is not known to the block, and 20 um is the pitch that its sign-off has assumed since run r06; bumps centred on the die at 25 um had left the west memory column without a pad. At 20 um the block drops 1.2% on VSS and 1.3% on VDD, so the chip's own grid and package have the rest of the 3% (run r09). With bumps at 25 um, spread from edge to edge in the same way, the block's drop rises to 1.6% on VSS and 1.4% on VDD. The workload of the testbench draws 61.6 mW at the typical corner, counting 3 mW for each page-buffer macro and 1.5 mW for each other macro.

Scan
----

Sixteen chains run between ``scan_in`` and ``scan_out``. Chains 0 to 14 are clocked by ``clk`` and chain 15 by ``reg_clk``, so no chain mixes domains and none needs a lockup latch. ``scan_en`` selects the shift path of every scan flop and is also the test enable of every clock gate. It is high in the shift mode, in which both clocks run at 100 MHz, and capture uses the functional constraints.

The scan flop has an inverted output only, so each flop inverts what it passes on. ``fre_scan_chains.tsv`` lists each chain from ``scan_in`` to ``scan_out`` with every flop's polarity, which is whether the flop holds the bit shifted in at ``scan_in`` (``true``) or its complement (``inverted``). A chain with an odd number of flops delivers its bits at ``scan_out`` inverted. The run in Timing views gave the chains below.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops each
     - at ``scan_out``
   * - 7, 14
     - ``clk``
     - 1,120
     - true
   * - 0 to 6, 8 to 13
     - ``clk``
     - 1,121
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
