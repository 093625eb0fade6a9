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
     - 336.3 ps
     - 363.6 ps
     - 111.2 ps
     - 129.2 ps
   * - typical
     - 253.1 ps
     - 269.9 ps
     - 81.0 ps
     - 92.6 ps
   * - fast
     - 206.5 ps
     - 218.0 ps
     - 64.2 ps
     - 72.4 ps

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

The figures come from ``make handoff`` on the final layout of run r19, built from a clean checkout of commit 357cfc3. The table is the comparison that ``scripts/handoff_compare.py`` writes into ``build/flow/views/readback``. ``make handoff`` fails when any arc of the views lies more than 5 ps from flat timing, and shows the two resets apart (see Limits of the timing view). No port path passes an SRAM macro at any corner, so no arc rests on the SRAMs' typical-only views. The latest clock arrival of ``clk`` is at a register at every corner, so no clock figure is marked as an estimate either.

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
     - 156.1
     - 155.9
     - 302.3
     - 302.6
     - +1.6
   * - ``in_*`` on ``clk`` (356)
     - typical
     - 90.6
     - 90.3
     - 231.6
     - 231.9
     - +0.7
   * - ``in_*`` on ``clk`` (356)
     - fast
     - 50.2
     - 50.0
     - 192.1
     - 192.6
     - +0.6
   * - ``out_*`` on ``clk`` (1)
     - slow
     - 62.3
     - 62.3
     - 270.6
     - 270.8
     - +0.2
   * - ``out_*`` on ``clk`` (1)
     - typical
     - 22.6
     - 22.3
     - 210.8
     - 211.1
     - -0.3
   * - ``out_*`` on ``clk`` (1)
     - fast
     - -2.7
     - -2.9
     - 175.8
     - 176.2
     - +0.4
   * - ``reg_*`` on ``reg_clk`` (36)
     - slow
     - 95.1
     - 95.1
     - 83.4
     - 83.4
     - +0.1
   * - ``reg_*`` on ``reg_clk`` (36)
     - typical
     - 59.8
     - 59.8
     - 62.2
     - 62.3
     - +0.2
   * - ``reg_*`` on ``reg_clk`` (36)
     - fast
     - 37.2
     - 37.1
     - 50.7
     - 50.9
     - +0.2
   * - ``reg_rst_n`` (1)
     - slow
     - 77.4
     - -31.3
     - n/a
     - n/a
     - -108.7
   * - ``reg_rst_n`` (1)
     - typical
     - 52.5
     - -28.2
     - n/a
     - n/a
     - -80.7
   * - ``reg_rst_n`` (1)
     - fast
     - 37.4
     - -27.6
     - n/a
     - n/a
     - -65.0
   * - ``rst_n`` (1)
     - slow
     - 72.5
     - -268.5
     - n/a
     - n/a
     - -341.0
   * - ``rst_n`` (1)
     - typical
     - 48.2
     - -207.5
     - n/a
     - n/a
     - -255.7
   * - ``rst_n`` (1)
     - fast
     - 36.7
     - -170.3
     - n/a
     - n/a
     - -207.0
   * - ``scan_*`` on ``clk`` (15)
     - slow
     - -62.5
     - -62.5
     - 297.1
     - 297.3
     - +0.3
   * - ``scan_*`` on ``clk`` (15)
     - typical
     - -54.0
     - -54.2
     - 222.3
     - 222.6
     - +0.4
   * - ``scan_*`` on ``clk`` (15)
     - fast
     - -51.1
     - -51.3
     - 186.0
     - 186.4
     - +0.4
   * - ``scan_*`` on ``reg_clk`` (1)
     - slow
     - -11.8
     - -11.8
     - 80.3
     - 80.4
     - +0.1
   * - ``scan_*`` on ``reg_clk`` (1)
     - typical
     - -16.6
     - -16.7
     - 61.8
     - 61.9
     - +0.1
   * - ``scan_*`` on ``reg_clk`` (1)
     - fast
     - -17.1
     - -17.2
     - 50.2
     - 50.4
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
     - 731.0
     - 731.8
     - 515.2
     - 514.8
     - +0.8
   * - ``in_*`` on ``clk`` (1)
     - typical
     - 532.5
     - 533.0
     - 370.8
     - 370.7
     - +0.5
   * - ``in_*`` on ``clk`` (1)
     - fast
     - 418.7
     - 419.4
     - 290.2
     - 290.1
     - +0.7
   * - ``out_*`` on ``clk`` (272)
     - slow
     - 713.5
     - 714.4
     - 477.9
     - 477.7
     - +1.4
   * - ``out_*`` on ``clk`` (272)
     - typical
     - 525.5
     - 526.0
     - 343.7
     - 343.8
     - +0.9
   * - ``out_*`` on ``clk`` (272)
     - fast
     - 417.7
     - 418.4
     - 268.1
     - 268.2
     - +1.0
   * - ``reg_*`` on ``reg_clk`` (33)
     - slow
     - 327.4
     - 327.7
     - 240.8
     - 240.9
     - +0.3
   * - ``reg_*`` on ``reg_clk`` (33)
     - typical
     - 220.9
     - 221.1
     - 167.8
     - 168.0
     - +0.2
   * - ``reg_*`` on ``reg_clk`` (33)
     - fast
     - 162.1
     - 162.3
     - 126.6
     - 126.7
     - +0.3
   * - ``scan_*`` on ``clk`` (15)
     - slow
     - 787.1
     - 788.5
     - 514.4
     - 514.1
     - +1.4
   * - ``scan_*`` on ``clk`` (15)
     - typical
     - 569.1
     - 570.1
     - 367.1
     - 367.2
     - +1.0
   * - ``scan_*`` on ``clk`` (15)
     - fast
     - 442.8
     - 443.5
     - 285.2
     - 285.2
     - +1.0
   * - ``scan_*`` on ``reg_clk`` (1)
     - slow
     - 262.7
     - 262.9
     - 227.4
     - 227.4
     - +0.2
   * - ``scan_*`` on ``reg_clk`` (1)
     - typical
     - 186.6
     - 186.8
     - 161.3
     - 161.5
     - +0.2
   * - ``scan_*`` on ``reg_clk`` (1)
     - fast
     - 143.2
     - 143.4
     - 124.0
     - 124.2
     - +0.2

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
     - +64.2
     - +22.0
     - 363.6
     - 276.2 to 408.8
     - 290.0 to 390.5
     - 129.2
   * - typical
     - +232.7
     - +13.7
     - 269.9
     - 207.3 to 304.3
     - 218.0 to 290.8
     - 92.6
   * - fast
     - +308.6
     - +6.8
     - 218.0
     - 169.3 to 245.7
     - 178.1 to 234.9
     - 72.4

No arc on either side: ``in_bytes[5]``, ``reg_addr[0]``, ``reg_addr[1]``, ``reg_wdata[24]``, ``reg_wdata[25]``, ``reg_wdata[26]``, ``reg_wdata[27]``, ``reg_wdata[28]``, ``reg_wdata[29]``, ``reg_wdata[30]``, ``reg_wdata[31]``, ``scan_en``.

Limits of the timing view
-------------------------

- ``rst_n`` and ``reg_rst_n`` are asynchronous and bounded by ``set_max_delay -ignore_clock_latency``, which a Liberty view cannot express. The view gives each as a plain setup arc against its clock pin, which counts the block's clock insertion and so allows the reset about 340 ps (``rst_n``) and 110 ps (``reg_rst_n``) later at the slow corner than flat timing does. The chip must bound the resets at the pins itself, or time them flat.
- The clock-to-output arcs are given at nominal delay, while the setup and hold arcs already hold the 5% OCV. The chip's own 5% derate on cell delays then brings the outputs to the flat figures, as in the read-back, and must not be applied to the checks.
- ``scan_en`` has no arc, because it is held at 0 in the functional constraints from which the views are written. It is static in either mode. The inputs that the block does not read have no arc either, as listed under the tables above.
- The model writer leaves out path exceptions with ``-to`` or ``-through``. The constraints use them only for the clock crossings, and no port path of the read-back crosses between the clocks.
- The hold figures at the pins are large (302 ps on ``in_*`` at the slow corner) because they count the whole insertion from the pin. They are met only where the chip's tree allows for the clock insertion above.
- The views are written from constraints without ``set_driving_cell``, so that no driver is counted into the arcs. At the slow corner, a view written with the driving cell came out identical, so the place-and-route tool's model writer does not count it in.
- Paths inside the block are not in the views. Those through the SRAM macros, at the slow and fast corners, rest on the macros' typical views with a 10% derate and are estimates. Hold inside the block is repaired to 8 ps by the flow, and the flat read-back gives a worst hold of 6.8 ps at the fast corner. Flat timing of the chip can read hold inside a block a few ps worse than the block alone, and that margin is left for it.

Power
-----

VDD and VSS run as vertical M9 straps over the whole block, in pairs at 10.14 um, tied by M8. The sign-off of the static drop assumes that the chip lands bumps of 16 um on these straps at a pitch of 20 um, VDD and VSS alternating, with the outer rows of bumps over the memory columns. The chip's bump pitch is not known to the block, and 20 um is the pitch that its sign-off has assumed since run r06; bumps centred on the die at 25 um had left the west memory column without a pad. At 20 um the block drops 1.2% on VSS and 1.3% on VDD, so the chip's own grid and package have the rest of the 3% (run r09). With bumps at 25 um, spread from edge to edge in the same way, the block's drop rises to 1.6% on VSS and 1.4% on VDD. The workload of the testbench draws 62.7 mW at the typical corner, counting 3 mW for each page-buffer macro and 1.5 mW for each other macro.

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
