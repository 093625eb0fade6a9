Plan
====

Mbale-FRE reassembles IPv4 and IPv6 fragments for one 200G port group of the security router. Fragments come from the parser on a 256-bit stream with a descriptor. Their payload is stored in 64-byte pages of a 16 KB buffer, and each datagram is streamed to the policy engine once it is complete. The chip carries four copies of the block. It runs at 850 MHz in ASAP7 and is implemented flat, as one level named ``fre``. What is seen at the ports and registers is specified in the interface chapter, and this chapter gives the structure, the clocking, the memories and the floorplan.

Targets
-------

.. list-table::
   :header-rows: 1

   * - item
     - target
   * - core clock ``clk``
     - 1.176 ns (850 MHz), setup at SS 0.63 V 100 C, hold at SS and FF, 5% OCV on cells and nets, 10% on the SRAMs
   * - register clock ``reg_clk``
     - 10 ns (100 MHz), asynchronous to ``clk``
   * - scan shift
     - both clocks at 10 ns
   * - uncertainty
     - 35 ps setup, 8 ps hold, every clock and mode
   * - fragment input (``in_``)
     - west long edge, 470 ps input and output delay
   * - reassembled output (``out_``)
     - east long edge, 588 ps input and output delay
   * - register port (``reg_``)
     - south edge, 5.0 ns input and output delay
   * - outline
     - 4:1 strip, long edges west and east, 52% starting utilization
   * - layers
     - M1 to M7 signals, M8 and M9 power
   * - Vt mix
     - SLVT at most 28% of cells, LVT unrestricted
   * - static IR drop
     - at most 3% per rail, with 3 mW per page-buffer macro and 1.5 mW per other macro
   * - macros
     - at most ten SRAM macros, none of the withdrawn 256x256
   * - rates
     - one fragment every two cycles, one word in and one word out per cycle
   * - read latency
     - at most six cycles from a granted page read to the word at ``out_data``

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - drives
   * - ``clk``
     - 1.176 ns
     - every unit but the register half of the bridge
   * - ``reg_clk``
     - 10 ns
     - the register side of the bridge and scan chain 15

The two clocks are asynchronous. The only crossing is the register bridge, a four-phase handshake whose request and acknowledge each pass a two-flop synchronizer, while address and data are held stable by the protocol. The constraints bound each crossing with a maximum delay of one period of the destination clock and cut its hold check.

``rst_n`` and ``reg_rst_n`` are asynchronous at the pins. Each passes a two-flop synchronizer in its own domain, and every flip-flop then resets synchronously, which keeps all flip-flops scannable with the kit's scan cell. Each side of the bridge sees the reset of the other side through a synchronizer. Clock gates take the synchronized reset into their enable, because a synchronous reset acts only on a clock edge (review item R8). The gates of the memory clocks are the exception, because no memory is read or written during a reset or in the cycle after it.

There are two modes. In ``func`` the port budgets of the targets apply, and the scan and reset ports get half the period. In ``shift`` both clock pins are driven at 100 MHz by the tester, ``scan_en`` is high, and every port has 5.0 ns. The chains never mix domains, so no lockup latch is needed. Capture uses the functional constraints.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
   * - input port
     - ``fre_in_port``
     - skid buffer, descriptor capture, header and payload split
   * - lookup
     - ``fre_lookup``
     - set index, 4-way tag compare, context allocation, in-flight table, accept or stall
   * - LRU list
     - ``fre_lru``
     - doubly linked list of open contexts in flops
   * - timeout scanner
     - ``fre_timeout``
     - time stamps in flops, one context checked per cycle
   * - reclaim
     - ``fre_reclaim``
     - chooses a timeout or pressure victim and inserts its reclaim into the admission stream
   * - context engine
     - ``fre_context``
     - state and hole read-modify-write, drop checks, linking, completion
   * - page manager
     - ``fre_pages``
     - free pages, link table ports, pool, quotas and datagram cap
   * - writer
     - ``fre_writer``
     - writes words into the page buffer on the writer's bank
   * - reader
     - ``fre_reader``
     - completion queue, chain walk, page reads on the reader's bank
   * - realign and header
     - ``fre_realign``, ``fre_header``
     - 8-byte lane realignment, header rewrite
   * - output port
     - ``fre_out_port``
     - credit queue and skid buffer
   * - registers
     - ``fre_regs``, ``fre_reg_bridge``
     - configuration, counters, clock-domain crossing

SRAMs, clock gates and synchronizers sit behind wrappers (``fre_sram_tag``, ``fre_sram_context``, ``fre_sram_link``, ``fre_sram_page``, ``fre_clock_gate``, ``fre_sync``, ``fre_reset_sync``). The unit chapters under ``units/`` give each pipeline cycle by cycle.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - words x bits
     - content
   * - ``u_tag``
     - ``fakeram7_64x256``
     - 64 x 256
     - four 64-bit ways per set (key hash and context number)
   * - ``u_state``
     - ``fakeram7_128x64``
     - 128 x 64
     - datagram state
   * - ``u_hole_lo``, ``u_hole_hi``
     - ``fakeram7_128x64``
     - 128 x 64
     - two holes per word
   * - ``u_link``
     - ``fakeregfile_128x64``
     - 128 x 64, one read and one write port
     - two 32-bit link entries per row
   * - ``u_page_b0_lo``, ``u_page_b0_hi``, ``u_page_b1_lo``, ``u_page_b1_hi``
     - ``fakeram_256x128``
     - 256 x 128
     - page buffer, two banks of two halves

The new SRAM release withdraws ``fakeram7_256x256``, which held one bank of the page buffer. The buffer keeps 256 pages of two 32-byte words. Among the listed single-port shapes, 256x128 is the only one that keeps the buffer within the macro limit: a bank becomes two 256x128 macros that share address, enable and write strobe, with bits 127:0 in the low half and bits 255:128 in the high half. 64x256 or 256x64 would need eight macros for the buffer and bring the count to thirteen. The kit set-up script builds the memory list from the installed kit without the withdrawn macro, and the build fails if it reaches a netlist or the GDS. Nine macros are used.

Page ``p`` holds word 0 in row ``p`` of its start bank and word 1 in row ``p`` of the other bank. In each cycle the writer owns one bank and the reader the other, so they never meet in one macro. The reader names one cycle ahead the bank of the word that it will read next, and the writer takes the other bank. When the reader has no word ready, the writer names the bank of its oldest word, and with neither the banks swap. The reader always keeps the bank that it names, even for a run of chain words in one bank, because at full rate a read that is lost can't be made up. The writer waits in its queue instead. The decision is a one-bit register, fed from the reader's page records and the writer's oldest word, and its path ends at the writer's choice of word for the next cycle. The read side keeps one 2:1 bank select per bit, as with the old macros, so the six-cycle latency is unchanged.

The writer places the pages. A page's first word to be written goes into the bank that the writer owns in that cycle, and its other word must go into the other bank. The context engine plans a start bank for every fragment that keeps the chain alternating, and the writer follows the plan while fewer than 12 of its 20 queue slots are taken, which covers light traffic. With more it takes the bank it is given, except for one-word fragments, which keep the plan at any fill because the writer's phase could otherwise put a datagram's one-word pages in one bank (review item S23). A second word whose bank the reader holds is parked, up to two words, and written from its queue slot when its bank comes, while the writer goes on with the next page. The start bank of every page is kept in a table of 256 bits that the writer sets and the reader reads as it walks a chain. About ten of the 20 queue slots cover the time from a fragment's first word to its first write, and the others let the input run on while the writer waits for a bank that the reader keeps or for a parked word's bank.

Ownership that swaps every cycle, as first planned, loses the reader a cycle wherever the chain breaks the alternation. Datagrams sent last fragment first break it at every datagram, because a datagram's first fragment to arrive must pick a start bank before the words ahead of it are known (review item S5). A cycle model of the bank schedule (``model/bank_schedule.py``) compared the ways of sharing the banks on the workload's fragment orders. It models the writer's word queue with its reorder or parking, the verdict delay and the reader's chain order, with a reader that always keeps its bank, but not the output credits, the realignment or the lookup and engine pipelines. The figures below are those of seed 1.

.. list-table::
   :header-rows: 1

   * - schedule (words in / out per 1,000 cycles)
     - in order
     - interleaved
     - reverse
     - random order
   * - ownership swaps every cycle
     - 1000 / 1000
     - 1000 / 947
     - 1000 / 923
     - 982 / 949
   * - swaps every cycle, a new datagram continues the writer's sequence
     - 1000 / 1000
     - 1000 / 1000
     - 1000 / 1000
     - 989 / 952
   * - the reader names its bank
     - 1000 / 1000
     - 1000 / 1000
     - 1000 / 1000
     - 963 / 962
   * - the reader names its bank, a new datagram continues the writer's sequence
     - 1000 / 1000
     - 1000 / 1000
     - 1000 / 1000
     - 973 / 972
   * - the same with a reorder window of three words
     - 1000 / 1000
     - 1000 / 1000
     - 1000 / 1000
     - 980 / 979
   * - the same, the writer places each page from 8 queued words and parks one word
     - 1000 / 1000
     - 1000 / 1000
     - 1000 / 1000
     - 995 / 994
   * - the same, parking up to two words
     - 1000 / 1000
     - 1000 / 1000
     - 1000 / 1000
     - 998 / 998
   * - the same from a queue of 20 words, placing from 12
     - 1000 / 1000
     - 1000 / 1000
     - 1000 / 1000
     - 1000 / 999

With fixed alternation the reader falls behind in random order and the backlog grows, so the input would fall to the output's rate once the buffer fills. With the reader naming its bank and the start banks fixed at the verdict, random order still loses about 3% of the input, because a fixed bank leaves the writer only the word behind its oldest one to choose from, and two breaks in a row cost a cycle. The last schedule was chosen. It keeps the latency, adds a one-bit decision per cycle, a table of 256 bits, two parking places and eight queue slots, and the plan's banks still serve one-word fragments, whose chains would otherwise fall into one bank (review item S11). The model's output figure of 999 is the reader waiting for datagrams that are not yet complete at the end of the window, not a lost read.

In the RTL, random order with fragments of two to five words (phase ``shuffled`` of the run ``workload``) moves 1,000 words in and 1,000 out per 1,000 cycles, and 20 other random orders of the same kind moved 1,000 in and 998 to 1,000 out in RTL simulations outside the bench (record of run r19). A short output figure there comes from a reader that has caught up with the datagrams that are complete, not from a bank conflict. The queue of 12 words with a writer placing from 8 of them and the top giving the writer a bank after two cycles on one bank moved 995 in and 994 out (run r18), and 990 to 998 in and 990 to 997 out on those 20 orders. A run of three chain words in one bank then cost the reader a cycle. With the reader never overruled but the queue at 12 words, the input fell to 993, because the slots that a verdict and two parked words take left the writer nothing to wait in. Queues of 14, 15, 18, 20 and 24 words placing from 10 to 16 slots were measured on the same orders, and 20 placing from 12 was the only setting that met 1,000 in on all of them with no output figure under 998.

Those orders were drawn for 16 datagrams and repeated. Over 1,600 datagrams each in an order of its own, the two parking places let the input fall to 996 to 999 words per 1,000 cycles in some windows of 2,000 cycles, because both places then hold words owed to the bank that the reader keeps while the head needs that bank too, and the writer loses the cycle (run r52). Release 1.9.1 parks up to four words, and every such window of the bench's run ``random_order`` takes 1,000 words in. The two more places take 70 flops.

The link table keeps 256 entries of 32 bits in the two-port register file, because each fragment starts a new page and the page rate on each side can exceed one every two cycles. A single-port table would need up to 1.5 accesses per cycle with both streams at full rate (review item R1).

The shipped simulation models of the fakeram macros OR each write into the old word, and the 128x64 and 64x256 macros ship no model. The project's own models (``macros/``) write and read as the Liberty and LEF views describe, with an undefined output after a write or an idle cycle. Each memory clock is gated by the memory's own enable, so an idle cycle gives a model no edge, and its output then holds the last word read (review item S29).

Readout and latency
-------------------

.. list-table::
   :header-rows: 1

   * - stage
     - cycle
     - work
   * - R0
     - g
     - page read granted, address registered at the macros
   * - R1
     - g+1
     - macro access, bank select, read word captured
   * - R2
     - g+2
     - lane rotation
   * - R3
     - g+3
     - merge with the lanes held from earlier words
   * - R4
     - g+4
     - header rewrite
   * - R5
     - g+5
     - output register, word at ``out_data``

A word reaches the output port five cycles after its grant, within the six allowed. A word that joins the end of one fragment to the start of the next is timed from the grant of its later part (review item R11). When the lanes held from earlier words and the lanes of a datagram's final read don't fit into one word, the read gives a second word, the flush word, which leaves six cycles after the grant from a cycle without a page read (review item S66). In that cycle neither the reader nor the writer names a bank, so the banks swap, and the first page read of a datagram that is already complete comes three cycles after the final read instead of one. Its first word then leaves two cycles after the flush word, where it leaves in the cycle after a last word that was not a flush word.

The testbench sees only the ports, so it measures the read latency as the delay from the last word of a datagram accepted at ``in_ready`` to its first word at ``out_data``, less ``GRANT_DELAY``, the fixed delay from that last word to the first page read on an idle block. ``GRANT_DELAY`` is 14 cycles.

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - input port, word offered to the writer and descriptor to the lookup
     - 1
   * - lookup, descriptor handshake to ``admit_valid``
     - 4
   * - context engine, state and hole read and decision
     - 3
   * - writer, verdict to the page write of the last word
     - 2
   * - link write, report and completion
     - 2
   * - reader, completion queue to the first page read
     - 2

The sum holds for a datagram on an idle block, because an idle lookup reads a descriptor in the cycle after it arrives in either half of its two-cycle slot.

Floorplan
---------

The outline was derived from the first synthesis of the frozen RTL and has been a fixed figure of the flow's settings since RTL freeze. The macros take 8,538 um2: four page-buffer halves of 16.72 by 84.0 um (5,618 um2), the tag macro of 33.25 by 46.8 um (1,556 um2), three context macros of 16.72 by 21.6 um (1,083 um2) and the link register file of 8.36 by 33.6 um (281 um2). Synthesis of the frozen RTL gave 7,696 um2 of cells, so cells and macros took 16,234 um2, and 52% starting utilization needed a core of 31,219 um2. At 4:1 that was 88.34 by 353.43 um once the width was rounded to the site grid and the height to whole rows. With a margin of 1.08 um on each side the die is 90.50 by 355.59 um (32,183 um2).

.. list-table::
   :header-rows: 1

   * - region (run r19)
     - extent
     - density after placement
     - after routing
   * - north band, descriptor side
     - 91 um above the page columns
     - 52.5%
     - 57.6%
   * - channel
     - 168 um between the page columns
     - 51.9%
     - 57.6%
   * - south band, page manager and registers
     - 93 um below the page columns
     - 51.4%
     - 55.0%
   * - core
     - 88.34 by 353.43 um
     - 62.7%
     - 66.0%

The outline is fixed at RTL freeze. The floorplan script takes the core and die above as they stand, whatever synthesis gives, and warns in its log when the synthesized cells and macros fill less than 48% or more than 58% of the core. Above 58%, the points that scan, clock trees, hold buffers and repair add would bring placement close to the 70% limit of the floorplan check, and below 48% the outline would be larger than the design needs. Scan, clock trees, hold buffers and repair add about 8 points of utilization to the 56.4% that synthesis of the RTL of commit 8238ac8 gives, to 64.8% after routing (run r23, 66.0% in run r19 with 4,385 hold buffers more). The writer's queue of 20 words took that RTL from the 52% at which the outline was fixed to 56.4%, within the range above. The hold repair to 8 ps took about 1,900 buffers more than a margin of 3 ps in run r17.

The page buffer fills the middle of the strip's length as two columns of 168 um. Bank 0 forms a column flush with the west core edge and bank 1 a column flush with the east edge, each with its low half to the north. The west column is mirrored so that all four pin edges face a central channel of about 54 um, and the two halves of like bits face each other across it at the same height. Each data bit of the writer goes to both banks, and each bit of the read bank select takes both, so these nets cross the channel straight. With the low halves in one column and the high halves in the other, bank 0 above bank 1, every such net ran 84 um along a pin edge, and the first global routes overflowed by 60,000 tracks beside the pins (run r10). The data path lives in that channel and runs west to east: the input port registers at the west side, then the writer, the read capture, realignment and header stages, and the output register at the east side. The ``in_`` and ``out_`` pins lie along the middle of the west and east edges, and their wires pass over the macros, which block only M1 to M4.

The north band (about 90 um) holds the descriptor side: the lookup with ``u_tag``, the context engine with ``u_state`` and both hole macros, and the LRU and timeout flops. The south band holds the page manager with ``u_link``, the free-page and completion queues and the quota counters, with the register block and the ``reg_clk`` domain beside them and the ``reg_``, ``reg_clk`` and ``scan_`` pins on the south edge. Putting the page manager in the south band keeps each band near half full, where the descriptor side alone would bring the north band to about 77% (review item R13).

Budgets
-------

.. list-table::
   :header-rows: 1

   * - budget
     - derivation
   * - fragment input
     - 1,176 ps less 470 ps outside and 35 ps uncertainty leaves 671 ps from the pin to the first register, which the input skid buffer takes directly, and ``in_ready`` leaves from a register
   * - reassembled output
     - 588 ps outside leaves 553 ps after uncertainty from the output register to the pin, and ``out_ready`` is registered on entry
   * - register port
     - 5.0 ns of the 10 ns ``reg_clk`` period on each side, with every port bit registered in the bridge
   * - context memories
     - one fragment every two cycles gives one read and one write of ``u_state``, ``u_hole_lo`` and ``u_hole_hi`` per fragment, and the engine needs exactly one of each because it names the fragment's first and last page at the descriptor (review items R2 and S3)
   * - tag memory
     - one read and at most one write of the set per fragment slot
   * - link table
     - the write port takes one entry write for each page and one write of the predecessor's last page for each fragment after the first, unless that page's own entry is still to be written, when the two are merged; fragments of one to three words whose predecessor has already been written fill it completely; a freed page that meets a full free-page queue is appended to the free chain, without a write when it follows the chain's tail in its own datagram; a splice of a dropped datagram goes ahead of the writer after waiting 8 cycles (review item S4); the read port takes one read for each page read out, which is one per cycle with one-word pages, plus a successor read for each inner fill that finds no pending write, and refills go first below the low mark
   * - completion queue
     - 16 datagrams wait behind the one being read out, so the input keeps full rate while a datagram of up to 145 pages is read out beside datagrams of ten words (run ``long_readout``)
   * - page buffer
     - one word written and one read per cycle, each side owning one bank per cycle
   * - read latency
     - five of the six cycles allowed, from grant to ``out_data``

Power grid
----------

The cell rails on M1 and M2 run horizontally. They are fed by stacked vias from vertical M9 straps, which cross every rail, and horizontal M8 straps tie the M9 straps together (review item R7). The M9 straps come in pairs of VDD and VSS at a pitch of at most 10.8 um, with the outer pairs 1 um inside the core edges, so that no rail runs more than about half a pitch past a strap of its own net. Each M8 tie lies on a rail of its own net, and that rail is fed up to the tie at every M9 strap of its net, as every other rail is fed up to the strap. The macros carry horizontal M4 supply stripes, which the M9 straps cross over each macro with their own via stacks. The static drop must stay within 3% per rail, counting 3 mW for each page-buffer macro and 1.5 mW for each other macro. With bumps of 16 um on a chequerboard of 20 um, the grid drops 1.2% on VSS and 1.3% on VDD, most of it at the link table's supply pins (run r09).

Clock
-----

``clk`` enters at the middle of the west edge, close to the channel registers that carry the port budgets. Clock gates hold the flop arrays, counters and data path stages when idle. Each memory clock has a gate of its own, enabled by the memory's chip or port enable, because the macros' views charge their full clock pin energy, about 2.3 mW at 850 MHz, on every edge whether or not the memory is used. On the workload the page buffer is enabled in 84% of the cycles, the context memories in 62%, the tag memory in 36% and the link table's read and write ports in 55% and 68%, and with the gates the macros' clock pins draw 15.5 mW where they drew 22.9 mW, of 54.3 mW in all (runs r21 and r23).

The memories are clocked about 60 ps (at SS) ahead of the mean clock arrival of the flops that write them. Their views are typical only, so their hold time of 50 ps stands at the fast corner too, where a flop's output changes about 37 ps after its clock. Clocked with the flops, 583 of the 958 memory data pins missed hold before repair, and the memory inputs took 2,300 hold buffers. The write paths into the page buffer had 86 ps of setup slack at the clock tree, the least of the memory inputs, and the read paths gain the same time. The tree stages are 20 to 30 ps, so the memories come 36 to 67 ps ahead (run r08). With the memory gates in the clock path, the clock tree stage places each gate beside its macro, and the advances come out between 31 and 93 ps, since the levels of a branch lie 20 to 40 ps apart and the buffer's size and level are chosen among a few by timing (review items S26 and S27). No memory pin needed a hold buffer in run r23.

The fragment input's minimum delay is 0 against the mean clock arrival, and behind their gates the input port's registers were clocked about 45 ps after the mean at the fast corner, which took about 1,250 hold buffers. Their two gates are clocked about 30 ps ahead of the mean instead. Scan chains are stitched again along the clock tree once it is built, so that each shift path runs between flops whose clocks share all but the last stages, and the derates of the two branches no longer add up on it (runs r22 and r23).

Spare cells
-----------

From release 1.5 the layout carries spare cells, so that a fix after tape-out can be made by a change of the metal and via layers alone. Releases 1.3 and 1.4 have none, and ECO 1 therefore changed base layers where its new cells stand.

The spares are sized by the fixes that this design is likely to need. ECO 1 took 121 cells for eleven 32-bit full tests, which is an ECO of its own size and not a spare-cell fix. The fixes that spares must serve are those of control logic: a changed enable in the register file, a new term in the context engine's drop decision, a flop added to a control path, or a changed enable of a gated clock. Worked through the first layout of release 1.5, such fixes took 1, 3, 8 and 13 cells: two-input gates, inverters, a flop, and buffers as repeaters for a fix that crosses the block (review items S43 to S46). Most logic gates of the design have three or more inputs and every flop gives only ``QN``, so inversions and three-input functions are common in a fix. A cluster holds the cells for one fix of about eight cells, and a larger fix takes cells of the clusters on its way.

.. list-table:: Cells of one spare cluster
   :header-rows: 1

   * - cell
     - count
     - use
   * - ``INVx2``
     - 4
     - inversion, of a flop's ``QN`` too, and the select of a multiplexer
   * - ``BUFx2``
     - 2
     - a repeater on a long new wire, a delay on a short path
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - new terms of a condition
   * - ``AND2x2``, ``OR2x2``
     - 1 each
     - a qualifying term without a second inversion
   * - ``NAND3x1``
     - 1
     - a term of three inputs
   * - ``AOI21x1``, ``OAI21x1``, ``AO21x1``
     - 1 each
     - a term added to an existing AND or OR
   * - ``AO22x1``
     - 1
     - a two-input multiplexer with one inverter, since the kit has no multiplexer cell
   * - ``XOR2x1``, ``XNOR2x1``
     - 1 each
     - a comparison bit, a changed polarity
   * - ``SDFHx1``
     - 2
     - a new register stage, of the design's flop type at its smallest size
   * - ``ICGx1``
     - 1
     - a new or split clock gate, of the type that gates every counter and data path stage
   * - ``TIELOx1``
     - 2
     - the ties of the cluster's inputs
   * - ``TIEHIx1``
     - 1
     - a constant one for a fix

All spares are RVT, like most of the logic, since a metal change cannot swap a threshold voltage, and at the lowest drive but for ``INVx2``. A cluster takes 2.99 um2, and the spares must take 1 to 2% of the standard-cell area of the final layout, other than the spares themselves.

The clusters are placed by the spare stage (``flow/spares.tcl``) after the scan stitch, from the placed logic. The stage counts the logic cells in bins of 3 um, and a bin with at least four cells can take a cluster unless it lies within 2 um of a macro's halo or of the half-density strip in front of a macro's pin edge, which the macro pins' wires and their hold buffers need. Clusters are then chosen one at a time where they cover the most uncovered cells, until every bin of logic has a cluster within 19 um and every bin that holds a control register within 11 um. Control logic is counted by the registers and clock gates of the register file, the register bridge, the context engine and the lookup with its LRU list and timeout scanner, since synthesis names no other cell by its unit, and its bins weigh three times as much. A clock gate counts at the centroid of the registers behind it, where the clock tree stage will move it. With this cover, a cluster lies denser over the control logic than over the page buffer's data path. Two thirds of those control registers are storage arrays (the LRU list, the time stamps, the context places), so some clusters sit over arrays rather than over decision logic, which was still within 14 um of a cluster in every worked fix (S54).

The plan bounds the distance from every logic cell to the centre of the nearest cluster: 22 um for any cell and 14 um for a control register, which leaves 3 um for the bin and for legalization. Clock gates are held to the bound of 22 um, because the clock tree stage can move a gate well beyond its centroid after the spares are placed (one of the context engine's gates moved 14 um). Every cluster holds every spare type. A fix is made at the logic that it changes, which may lie far from the cells that it serves: a clock gate stands at its registers, up to 100 um from its enable logic, and the context engine's drop decision joins the hole checks beside the hole memories with the cause encoding beside the page manager, 265 um apart. Such a fix takes one ``BUFx2`` of a cluster on the way for about every 70 um of new wire (S47).

A fix costs timing that a metal change cannot win back by sizing. At the slow corner one RVT spare gate with its wires cost 38 to 48 ps in the worked fixes, and each fF added to an ``x1`` driver about 9 ps. The control paths with the least slack are the context engine's drop cause (57 to 79 ps in release 1.5's first layout), the admission clock gate's enable (184 ps) and the inverted ``admit_ready`` (223 ps), so a fix on the drop cause can take at most one gate in series (S48).

Every input of a spare, clock pins included, is tied to one of its cluster's two tie-low nets, so that a metal change cuts the pin from the tie and joins it to the new net in the cluster. Each tie net carries at most 28 inputs, which keeps its load well under the 46 fF that the tie cell allows, a limit that no timing check watches on a constant net (S50). Outputs are left open. A spare flop gets its clock by a metal change to the nearest leaf net of the clock tree, which lay within 11 um of every cluster in the first layout, or through the cluster's spare clock gate. It has no reset pin, since every flop of the design resets synchronously through its data input, so a fix adds its reset as a gate in front of ``D`` unless the signal that it delays is already 0 throughout a reset. Spare flops stay off the scan chains, with ``SE`` and ``SI`` tied low. A fix that uses one can join it to a chain in metal, but that changes the scan order handed to integration, and a flop left off the chain loses its test coverage. A spare clock gate in use takes ``SE`` from the nearest net that drives ``SE`` pins, which lies within 2 um of every cluster, since a gate left with ``SE`` low would stop its registers' clock in shift. Its enable takes the synchronized reset through one more gate, as every gate of the design does (review item R8), and the gate's own delay of about 35 ps adds clock skew outside the tree's balance, which the fix must time (S51).

Repair must leave the spares alone, so the spare gates, the tie cells and the tie nets are marked do-not-touch. The flops and clock gates are not marked, because the clock tree builder stops on a flop that may not be touched, and no repair reaches a cell whose inputs are tied and whose outputs are open. A metal change clears the mark on the spares and tie nets that it uses, because the database refuses to connect a marked cell (S52). Fillers fill only free sites. The spare check (``scripts/check_spares.py``) holds the final layout to this plan: each cluster's mix, the area share, the distances, the ties and their loads, open outputs, and no spare in a halo or a pin-edge strip. It writes the table of spares that the hand-off gives. Each metal change spends the cover near the logic that it changes: the bounds above hold for the spares that release 1.5 placed, and after a change the table of spares, with each spare's state (used or free), gives what is left. ECO 2 (release 1.6) took the last ``NAND2x1``, ``NOR2x1``, ``AND2x2``, ``NAND3x1`` and ``OAI21x1`` of the cluster nearest the register file, so a register there is up to 28 um from a free ``NAND3x1`` (S56). The spare check counts the used spares and holds every free one tied, and compares the used ones with the change's table.

1 GHz grade
-----------

The 1 GHz grade (release 1.7) is release 1.6's function laid out anew with ``clk`` at 1.000 ns. It keeps release 1.3's outline, pins, pin order and ports, so that it stands in the same strip of the chip. Every other target of the block holds, and the power goal scales with the clock to 70.0 mW (59.5 mW x 1000/850).

Release 1.6's routed layout, timed with the grade's constraints, misses setup at SS by 128.1 ps, with 952 failing endpoints and a TNS of -40.1 ns. Hold holds at FF (+5.5 ps), and every port class meets its budget (run r40).

.. list-table:: Release 1.6's layout at 1.000 ns, setup at SS (run r40)
   :header-rows: 1

   * - class
     - endpoints
     - failing
     - TNS (ps)
     - worst (ps)
   * - register to register
     - 38,307
     - 729
     - -30,360
     - -128.1
   * - clock gate enables
     - 759
     - 212
     - -9,360
     - -114.5
   * - accept decision
     - 35
     - 3
     - -147
     - -67.3
   * - memory inputs
     - 1,083
     - 8
     - -240
     - -36.7
   * - memory outputs
     - 17
     - 0
     - 0
     - +498.9
   * - ``in_`` inputs to registers
     - 375
     - 0
     - 0
     - +297.8
   * - registers to ``out_`` outputs
     - 272
     - 0
     - 0
     - +122.8

The writer (267 endpoints, -16.5 ns), the lookup (193, -8.4 ns), the context engine (243, -6.6 ns) and the page manager (202, -6.4 ns) hold 94% of the TNS. Fifteen of the 20 worst paths start at one register of the reader's queue walk and end in the writer's link fields, 31 to 34 cells deep. The others are the parked words into the word count (31 cells, six full adders), the realigned data into the header checksum (23 to 24 cells, 13 full adders) and the hole bits into the drop's start bank (20 cells). The timeout stamps' 128 clock gates miss by up to 76.5 ps from the scan context. The accept decision itself meets by 20 ps, and its three misses are the enables of the input port's two gates and the admission gate. The layout is 85.0% RVT, 10.8% LVT and 4.2% SLVT, but the 20 worst paths are already 56% SLVT and 34% LVT, so a swap of threshold voltage on release 1.6's netlist cannot close them. Sizing of the same gates cannot close 128 ps on paths of 30 cells either.

Synthesis at 1.000 ns can. It restructures these cones for the shorter clock, and its estimate of the layout missed the clock by 12 ps with 50,874 cells, 0.9% more than release 1.6's netlist (50,428). Laid out by the block's flow and settings, that netlist met setup at SS by 36.8 ps and missed hold at FF by 0.06 ps on one input port path (run r41, layout x0). So the grade changes no RTL for timing. Every cycle at the ports and registers stays as in release 1.6, and the accept decision still sees every operation in flight within one cycle, because its logic is unchanged. The read path has no cycle to spare. The first word of a datagram leaves five cycles after its read, but the flush word of a datagram whose last word completes two output words leaves six cycles after that word's read, the limit (Readout and latency), so a stage added between the page read and the output register would break it (S66). ECO 2's model and case files check the grade as they stand, with ``clk`` at 1.000 ns in the copy's design file, and the grade's copy adds one bench run (``schedule``). ``ID`` keeps revision 0x02.

Threshold voltage is left to synthesis and repair, which take LVT and SLVT where the clock needs them. The grade's layout has 8.6% of its cells SLVT (5,319 of 62,083), well under the cap of 28%, while its worst paths are mostly SLVT already (run r42). About 12,000 more cells could become SLVT before the cap. That room serves a new layout only, since a fix in metal uses RVT spares and cannot change a threshold voltage (S70).

.. list-table:: Budgets at 1.000 ns
   :header-rows: 1

   * - budget
     - derivation
   * - fragment input
     - 1,000 ps less 400 ps outside and 35 ps uncertainty leaves 565 ps from the pin to the input skid buffer, less the lead of the skid registers' clock on the mean (about 35 ps)
   * - reassembled output
     - 500 ps outside leaves 465 ps after uncertainty from the output register to the pin
   * - core reset and scan ports
     - half the period, 500 ps, as in the block
   * - register port and scan shift
     - 5.0 ns of the 10 ns period, unchanged

The port budgets count from the mean clock arrival at the registers, so the clock insertion of about 340 ps at SS comes out of no port budget. It shows only as skew between the port registers and the mean, which sign-off holds to 5% of the period on ASAP7, 50 ps at 1.000 ns against 58.8 ps at 1.176 ns. The input port's gates, aimed 50 ps ahead of the mean, bring the skid registers about 35 ps ahead, since the gates fall 13 to 19 ps short of their aim. Aimed 70 ps ahead, they came 51.4 ps ahead, and sign-off's port skew check failed (run r42, S62). Release 1.6's layout met the ``out_`` budget by 122.8 ps at 1.000 ns. Hold at the port inputs has no budget, since their minimum delay is 0, and the fragment inputs into the input port's skid registers are the grade's worst hold paths. Sign-off counts their input delay from the reference register that the mean arrival picks, with no clock credit between it and the skid registers, while the flow's reference register differs, so the flow read these paths 3 to 11 ps more hopeful than sign-off (-0.06 ps in x0 with a margin of 8 ps, +0.8 to +8.8 ps with 12 ps, S64). The grade repairs hold to 12 ps, and its flow constraints give the fragment inputs a minimum input delay of -12 ps, so that they are repaired to 24 ps while sign-off keeps the budget of 0. The release layout holds hold at FF by 10.5 ps with 1,714 hold buffers, 1,084 of them at the port inputs, against 953 in release 1.6 and a bar of 3,000 (run r42, layout x5).

The memories stay clocked ahead of the flops that write them, and the advance is chosen by sign-off's slack on whole layouts. With an aim of 60 ps, the reads from the link register file into the writer were the grade's worst paths (+24.2 ps at SS in x1), while the memory inputs had +102.2 ps. The grade aims 80 ps ahead. Measured with sign-off's extraction on the same placement, the macros came 34 to 70 ps ahead at SS with 60 ps and 60 to 72 ps with 80 ps, and 22 to 42 ps and 33 to 43 ps at FF, where the macros need 50 ps of hold, which repair gives (S65). The link read gained only 4 ps, because repair stops at zero slack by the flow's own reading and left the logic behind it 20 ps slower, so the grade also repairs setup to 15 ps instead of 0. The release layout meets setup at SS by 31.2 ps (run r42, layout x5). The macros have typical views only, derated by 10% at every corner, so the memory paths' slack is an estimate: the logic of the worst link read is 1.38 times slower at SS than at TT, and a macro that slowed as much would take about 76 ps more (S68).

Power rises with the clock. Release 1.6 drew 54.05 mW on the workload at TT, of which 19.5 mW is the macros' fixed figure, which does not move with the clock. The rest, 34.6 mW, becomes about 40.7 mW at 1 GHz, so the grade should draw about 60 mW, under the goal of 70.0 mW.

The grade's first layout overflowed global routing by one track of M3 in the timeout stamps' flop array (at 45, 122 um). Cell density 0.58 in place of 0.60 spreads that array, and the route closed with no overflow.

The grade carries spare cells by release 1.5's plan, with one change. ECO 2 took the last ``NAND2x1``, ``NOR2x1``, ``AND2x2``, ``NAND3x1`` and ``OAI21x1`` of the cluster nearest the register file, and release 1.5's cover leaves some register-file registers with no second cluster within 14 um (16.3 um for the drop counters). In the grade every register of the register file has two clusters within the control reach of 11 um. The second clusters take about four more, so the reach of a cluster over other logic goes from 19 to 20.5 um to keep the spares under 2% of the cell area. The bound of 22 um stays. The grade's layouts have 74 clusters, five more than release 1.5, and every register-file register has its second cluster within 11.9 um (run r44). Replaying ECO 2's draw on the grade's first layout took the same cells and left a free ``NAND3x1`` within 14.4 um of every register of the register file (28.2 um in release 1.6) and every other type within 10.1 um (S69). The spare check holds the register file to a second cluster within 14 um and fails on release 1.5's layout.

Tile derivative
---------------

The tile derivative, configuration ``fre_tile`` (release 1.8), is release 1.6's function laid out in a 2:1 outline for the next chip. There the slices stand in a row between the parser row above and the policy engine row below. The fragment input enters on the north edge, where the parser abuts, and the reassembled output leaves on the south edge toward the policy engine across a channel. The register, scan, clock and reset ports come from the west edge. The netlist is the one that synthesis makes of ECO 2's patched copy, and no RTL changes. Every target of the block holds, with the die at most 32,183 um2, and the floorplan, pin plan, power grid and clock tree below are new.

Unit areas and flop counts come from release 1.6's final layout (run r39), with each combinational cell counted in the unit of the registers it feeds. Wire delays use a repeated wire at SS from the kit's tables and the platform's wire RC (0.032 kohm and 0.173 fF per um). With ``BUFx8`` repeaters about 100 um apart, such a wire costs 0.88 ps/um in RVT and 0.74 ps/um in LVT. Figures computed for the tile are estimates, marked so, until a layout of the tile measures them. Figures of the block name the run that made them.

Outline
~~~~~~~

The core must stay within 1% of the block's 31,222 um2 with its width twice its height. Half that area is 15,611 um2, whose root is 124.94 um, or 462.7 rows of 0.27 um. Two rows (0.54 um) are exactly ten sites of 0.054 um, so a core of any whole number of rows has a width of twice its height on the site grid. 463 rows are the nearest count.

.. list-table:: Outline (estimate until the floorplan step builds it)
   :header-rows: 1

   * - item
     - tile
     - derivation
   * - core height
     - 125.01 um
     - 463 rows
   * - core width
     - 250.02 um
     - 4,630 sites, twice the height
   * - core area
     - 31,255.0 um2
     - +0.10% of the block's 31,222.4 um2 (462 rows would give 31,120.1 um2, -0.33%)
   * - margin, west and east
     - 1.08 um
     - 20 sites, as in the block
   * - margin, north and south
     - 0.54 um
     - two rows, half the east and west margin
   * - die
     - 252.18 by 126.09 um
     - 4,670 sites by 467 rows
   * - die area
     - 31,797.4 um2
     - 386 um2 under the limit of 32,183 um2
   * - starting utilization
     - 56.4%
     - 9,093.9 um2 of cells in release 1.6's synthesized netlist (50,428 cells) and 8,538.4 um2 of macros
   * - utilization after routing
     - 64.7%
     - with release 1.6's final 11,688.4 um2 of cells (64.8% in the block, run r39)

Both the core and the die are exactly 2:1 and lie on the site and row grid. The die is the tile that the chip sees, so its margins differ by edge: a margin of 1.08 um on all four sides would give a die of 252.18 by 127.17 um, which is 1.98:1. Two rows on the north and south edges hold the pin shapes of ``in_`` and ``out_``. Release 1.6's netlist fills 56.4% of the tile's core (56.5% of the block's), inside the planned range of 48% to 58%, so the floorplan step keeps its warning range.

Macro placement
~~~~~~~~~~~~~~~

Every macro has its pins on the west edge in orientation ``R0`` and on the east edge in ``MY``. Along that edge, bottom to top, lie the read data, the write data, and then the address, enables and clock. No macro is flipped vertically, so the control pins face north toward the input, the write data lie in the middle, and the read data face south toward the output.

The page buffer fills the east half of the tile as four columns, from west to east ``u_page_b0_lo``, ``u_page_b1_lo``, ``u_page_b0_hi`` and ``u_page_b1_hi``. Like halves of the two banks face each other at the same height: channel A lies between the two low halves (bits 127:0) and channel B between the two high halves (bits 255:128). Each data bit of the writer therefore drives one pin on each side of its channel, and each bit of the read bank select takes one pin from each side, so every such net crosses its channel straight. The back sides of ``u_page_b1_lo`` and ``u_page_b0_hi`` face each other across a gap of 1.1 um. The halves sit 84 rows above the core's south edge, which leaves a north band of 18.33 um for the input port and the writer's control and a south band of 22.68 um for the output side, which has more cells (see the region table).

The descriptor side fills the west half. The tag macro takes the north-west corner and the three context macros stand below it against the west core edge, all with their pins facing east toward the lookup and the context engine, so that no macro stands across the descriptor side. The link table stands at the north edge, between the descriptor side and the page buffer, with its pins facing west. The writer's link fields, the reader's chain walk and the page manager's free-page queue are placed in front of those pins, next to the writer's control in the north band, because the reads from the link table into the writer were the 1 GHz grade's worst paths (1 GHz grade).

The first layout stacked the context macros and the link table in a column against the back of ``u_page_b0_lo``, as first planned. That column walled off M2 and M4 between the descriptor side and the page buffer from the south band to 107 um, so every bus between them crossed it on M6 or in a corridor of 16 um, and global routing could not remove its last overflow (run r46). With the context macros on the west edge and the link table at the north edge, the descriptor side is open from west to east below 89 um.

.. list-table:: Macro positions, lower-left corner in the core (estimate until the floorplan step builds them)
   :header-rows: 1

   * - instance
     - macro
     - x (um)
     - y (um)
     - orientation
     - pin edge faces
   * - ``u_page_b0_lo``
     - ``fakeram_256x128``
     - 122.040
     - 22.680
     - ``MY``
     - east, into channel A
   * - ``u_page_b1_lo``
     - ``fakeram_256x128``
     - 168.750
     - 22.680
     - ``R0``
     - west, into channel A
   * - ``u_page_b0_hi``
     - ``fakeram_256x128``
     - 186.570
     - 22.680
     - ``MY``
     - east, into channel B
   * - ``u_page_b1_hi``
     - ``fakeram_256x128``
     - 233.280
     - 22.680
     - ``R0``
     - west, into channel B
   * - ``u_tag``
     - ``fakeram7_64x256``
     - 0.000
     - 78.030
     - ``MY``
     - east, toward the lookup
   * - ``u_hole_hi``
     - ``fakeram7_128x64``
     - 0.000
     - 55.890
     - ``MY``
     - east, toward the context engine
   * - ``u_hole_lo``
     - ``fakeram7_128x64``
     - 0.000
     - 33.750
     - ``MY``
     - east, toward the context engine
   * - ``u_state``
     - ``fakeram7_128x64``
     - 0.000
     - 11.610
     - ``MY``
     - east, toward the context engine
   * - ``u_link``
     - ``fakeregfile_128x64``
     - 104.274
     - 91.260
     - ``R0``
     - west, toward the writer's link fields and the reader's walk

Every x is a whole number of sites and every y a whole number of rows. ``u_page_b1_hi`` ends 0.02 um inside the east core edge, the tag and the link table 0.18 um below the north edge, since the macro placer moves pins onto M4 tracks by up to a pitch. The stacked context macros keep gaps of 0.54 um as in the block. The link table's pins are 24 nm wide on M4, and its pin edge must stand where no M3 track crosses them: at x 104.220 one did, and the router left 84 spacing faults between the wires to its pins and its M4 supply shapes, while one site east it left none (run r47).

The channels are 29.99 um wide between pin edges and 84 um tall. The table gives the tracks that one page channel offers and what crosses it. The macros block M1 to M4 only, so M5 to M7 also pass over them. The route adjustment of 25% is kept on every layer but M6, which keeps every track, as in the block: over the page buffer M6 is the only horizontal layer, and with 25% held back on it the tile's first global routes kept one overflow in the descriptor side that 50 rounds did not remove (run r47).

.. list-table:: Tracks of one page channel, 29.99 by 84 um (estimate)
   :header-rows: 1

   * - layer
     - direction
     - tracks
     - after the 25% adjustment
   * - M2
     - horizontal
     - 1,867 (six a row)
     - 1,400
   * - M3
     - vertical
     - 833
     - 625
   * - M4
     - horizontal
     - 1,750
     - 1,312
   * - M5
     - vertical
     - 625
     - 469
   * - M6
     - horizontal
     - 1,312
     - 984
   * - M7
     - vertical
     - 468
     - 351

.. list-table:: Nets that cross the channels and bands (estimate)
   :header-rows: 1

   * - where
     - nets
     - tracks after adjustment
     - share
   * - across a page channel: 128 write data bits from the writer to both halves, 256 read pins to the bank select at mid-width, 11 tap pins a side
     - about 280 full-width runs
     - 3,696 on M2, M4 and M6
     - 8%
   * - along a page channel, north mouth: 128 write data bits from the input port, about 40 queue and tap controls
     - about 170
     - 1,445 on M3, M5 and M7
     - 12%
   * - along a page channel, south mouth: 128 read data bits to the lane rotation, bank select
     - about 140
     - 1,445
     - 10%
   * - north band between the channels: bank taps (8 address bits and the enables of two halves, for each bank), the writer's controls to channel B
     - about 70
     - 806 on M2, M4 and M6
     - 9%
   * - south band between the channels: read data to the lane rotation (every bit of each half crosses once), output port controls
     - about 280
     - 998 on M2, M4 and M6
     - 28%
   * - corridor north of the context column: context engine and page manager to the writer (239 bits), input port and reader controls
     - about 300
     - 718 on M2, M4 and M6, and 253 on M6 over ``u_hole_hi``
     - 31%

Neither 256-bit bus crosses between the channels on its way to the page buffer. The input pins of ``in_data[127:0]`` stand over channel A and those of ``in_data[255:128]`` over channel B, and the input port writes each half straight into its own channel, since words enter the page buffer without a lane shift. Each bank's taps cross once between the channels, in the north band just above the control pins, because bank 0 has a half in each channel and so has bank 1. The read data cross once, in the south band, where the lane rotation of R2 sends each half's lanes to the other half. M6 over the bottom 37 um of the page columns offers about 580 tracks more for that crossing if the first global route needs them.

.. list-table:: Halos, keep-outs and blockages
   :header-rows: 1

   * - item
     - plan
   * - halo
     - 2.0 um around every macro, with the rows cut as in the block
   * - pin-edge strip
     - 3.0 um at 50% density in front of every pin edge, behind the halo and end cap (both sides of each page channel, the tag's east edge, the context column's and the link table's west edge), for the hold buffers of the macro pins
   * - hard blockage
     - none beyond the halos, which cover the 1.1 um gaps behind the page columns and the context column and the gaps within that column
   * - soft blockage
     - none, because the channels are meant to hold the write queue and read capture
   * - pocket behind the link table
     - rows of 5.5 by 36 um between the link table's halo and ``u_page_b0_lo``, open to the south band and left to the placer

The track shares above leave out the supply stacks under the M9 straps, which cover about 30% of each page channel's width and cut the vertical tracks under them, so the south band's and the corridor's shares rise to roughly 35% and 40%. The first global route's congestion map is read against them (S81). Release 1.6 took 953 hold buffers and the 1 GHz grade 1,714, 1,084 of them at the port inputs. The tile's smaller lead at the fragment inputs (Clock tree) adds buffers at the input port, and the first routed layout gives the count against the bar of 3,000 (S80).

The placer gets no fence. The table gives the cells that each region is expected to hold and their density over the free rows (outside macros and halos), with the clock tree and spares spread in proportion. The first placement is judged against it.

.. list-table:: Regions with release 1.6's final cells (run r39), densities as estimates
   :header-rows: 1

   * - region
     - extent
     - units
     - cells (um2)
     - free rows (um2)
     - density
   * - descriptor side
     - x 0 to 122 um, all heights
     - lookup with its LRU and timeout arrays (3,069), context engine (1,060), page manager (815), registers and bridge (457), writer's link fields (327), reader's completion queue and walk (419), descriptor part of the input port (113)
     - 6,261
     - 11,652
     - 57.0%
   * - north band
     - above the page columns
     - data part of the input port (295), writer control (448), top of the write queue (394)
     - 1,138
     - 2,185
     - 55.3%
   * - page channels A and B
     - between the pin edges
     - write queue (1,576), hold buffers and drivers at the page pins (392), read capture with the bank select (127)
     - 2,096
     - 4,362
     - 51.0%
   * - south band
     - below the page columns
     - reader address and control (146), realignment (425), header rewrite (57), output port (828)
     - 1,457
     - 2,759
     - 56.1%
   * - core
     - 250.02 by 125.01 um
     - all, with 672 um2 of clock tree and spares
     - 11,623
     - 20,958
     - 55.5%

Within the descriptor side, the lookup's tag compare lies against the tag's pin edge, the context engine against the context macros, and the quota counters (674 um2) between the context engine and the register block, because the context engine reads 684 bits of them and the registers 1,153. The register block and bridge sit at the west edge below the tag, next to their pins. The block's bands after routing were 57.6%, 57.6% and 55.0% (run r19), and the tile's regions are planned near those figures.

Pin plan
~~~~~~~~

Pins on the north and south edges are on M5 and pins on the west edge on M6. The floorplan step gives each group below a span of its edge and keeps the order given within the group, bits from 0 up, and the pin placer sets the group's pins two tracks apart within that span: 0.096 um on M5 and 0.128 um on M6. The positions are those of the release layout (run r47), in the die.

.. list-table:: Pin groups by edge, in order
   :header-rows: 1

   * - edge
     - pins in order
     - span given (um)
     - pins placed (um)
   * - north
     - ``in_key[0]`` to ``[47]``, ``in_class[0]`` to ``[5]``, ``in_offset[0]`` to ``[12]``, ``in_length[0]`` to ``[13]``, ``in_more``, ``in_ipv6``, ``in_next_hdr[0]`` to ``[7]`` (91 pins), over the lookup
     - x 42.9 to 95.3
     - x 43.596 to 52.236
   * - north
     - ``in_valid``, ``in_ready``, ``in_first``, ``in_last``, ``in_hdr``, ``in_bytes[0]`` to ``[5]``, next to the link table
     - x 121.9 to 128.3
     - x 127.308 to 128.268
   * - north
     - ``in_data[0]`` to ``[127]``, over channel A
     - x 136.3 to 173.4
     - x 151.788 to 163.980
   * - north
     - ``in_data[128]`` to ``[255]``, over channel B
     - x 200.8 to 237.9
     - x 211.884 to 224.076
   * - south
     - ``out_data[0]`` to ``[127]``, under channel A
     - x 136.3 to 173.4
     - x 161.196 to 173.388
   * - south
     - ``out_valid``, ``out_ready``, ``out_first``, ``out_last``, ``out_hdr``, ``out_bytes[0]`` to ``[5]``, ``out_class[0]`` to ``[5]``, under the back-to-back page columns
     - x 182.2 to 192.0
     - x 182.220 to 183.756
   * - south
     - ``out_data[128]`` to ``[255]``, under channel B
     - x 200.8 to 237.9
     - x 218.124 to 230.316
   * - west
     - ``clk``, ``rst_n``, on the clock trunk's row and 2 um above it
     - placed singly
     - y 8.656 and 10.640
   * - west
     - ``scan_in[0]`` to ``[15]``, ``scan_out[0]`` to ``[15]``, ``scan_en``
     - y 14.8 to 31.8
     - y 27.664 to 31.760
   * - west
     - ``reg_rdata[0]`` to ``[31]``, ``reg_wdata[0]`` to ``[31]``, ``reg_addr[0]`` to ``[11]``, ``reg_write``, ``reg_req``, ``reg_ack``, ``reg_rst_n``, ``reg_clk``
     - y 33.0 to 75.0
     - y 33.040 to 43.280

The tile has 358 pins on the north edge, 273 on the south edge, 116 on the west edge and none on the east edge. The parser must place its ``in_`` pins on M5 at these x positions and in this order on its south edge, so that each pair abuts. It must deliver every ``in_`` input within 470 ps of the mean clock arrival and take ``in_ready`` as 3 fF of load. The policy engine must take ``out_`` in the same order across the channel, with no ``out_`` wire longer than about 40 um, since the 10 fF load of sign-off stands for about 40 um of channel wire and a receiving buffer. It must drive ``out_ready`` within 588 ps of the mean arrival. The constraints give ``in_ready`` the output budget of 470 ps and ``out_ready`` the input budget of 588 ps, as the block's do, and ``out_ready`` enters at about x 183 um and fans out to the output stages of both channels within the south band (S78). The west edge takes the chip's register bus, scan and clocks, with ``clk`` and ``rst_n`` on the row of the clock trunk (Clock tree). No pin is on the east edge, so slices that stand side by side in the row must leave a channel west of each slice for these 116 wires. They leave the edge over about 35 um on M6, and brought along the channel on M5 they take about 6 um of its width, so a channel of 10 um is enough (S79).

Power grid
~~~~~~~~~~

The grid is the block's, sized by the same script from the tile's core, and fed by bumps placed for the tile. The M1 and M2 rails run east to west and are fed by stacked vias from vertical M9 straps, in pairs of VDD and VSS with straps of 1.6 um, 2.0 um apart, at a pitch of at most 10.8 um. The outer pairs lie 1 um inside the west and east core edges. Across 250.02 um this gives 24 pairs at a pitch of 10.557 um, where the block had 9 pairs at 10.143 um. Horizontal M8 ties of 0.2 um at a pitch of 21.6 um, six of each net, tie the straps together, each on a rail of its own net, and each tie rail gets the stacks of an ordinary rail at every strap of its net. Every rail is therefore fed at 24 straps of its net over its 250 um.

The macros' horizontal M4 stripes are fed by the M9 straps that cross each macro, with stacks of at most four cuts across as in the block. At the positions above, every macro is crossed by at least one whole strap of each net: each page half by one pair, the tag by three pairs, each context macro by pairs 0 and 1, and the link table by pair 10 (x 106.57 to 111.77 um in the core). Right-aligned against ``u_page_b0_lo`` the link table would get one whole strap of one net and 0.21 um of the other (S77).

The tile's bump columns stand over its strap pairs, one column midway between every two pairs, so that each 16 um pad spans the four straps of its two pairs and every strap lies under a pad of each net in its column. The rows are spread from edge to edge of the die at most 20 um apart, as in the block, and the nets alternate along a row and swap from row to row.

.. list-table:: Bumps of the tile (release layout, run r48)
   :header-rows: 1

   * - item
     - tile
     - block (run r39)
   * - pad
     - 16 um
     - 16 um
   * - columns
     - 12, midway between pairs 0 and 1, 2 and 3 and so on, 21.1 um apart
     - 5, spread from edge to edge
   * - rows
     - 7, spread from edge to edge, 18.3 um apart
     - 18
   * - bumps
     - 42 VDD, 42 VSS
     - 45 VDD, 45 VSS
   * - static drop
     - 0.85% VDD, 0.78% VSS, worst at the link table's supply pins
     - 0.93% VDD, 1.08% VSS (release 1.6)

Each pad's sources are the points on the straps of its own net under the pad, 3 um apart, as the block's are. Sign-off's drop check, with 3 mW for each page half and 1.5 mW for each other macro, holds each rail to 3%. The chip's own grid drop adds to the tile's, so the tile keeps its own drop to 1.5% per rail on these bumps and leaves the other 1.5% to the chip's grid. The block's rule of columns spread from edge to edge of the die puts 13 columns 19.7 um apart across the tile, and the VDD strap of pair 18, which feeds ``u_page_b0_hi``, then lay between two pads. Fed from its neighbours through the M8 ties alone, that macro dropped 5.24%, and M8 ties at half the pitch gave 6.25% (run r48). Wider M8 ties left rails unfed in the power grid step. The tile's grid therefore needs its bumps over its pairs, and the chip must place its bump columns as the table gives, which is also the worse case of a shift by half a column that the review asked for (S74).

Clock tree
~~~~~~~~~~

``clk`` enters on the west edge at the row of the trunk, 8.1 um above the core's south edge, so that its wire runs straight along the trunk's row to the root, 125 um away. Two entry buffers (``BUFx16f``), one next to the pin and one halfway, split that wire, since one driver on 177 um of clock wire would give a slew near 200 ps at SS (S73). The trunk is the block's two-level tree turned along the width. Its root stands at the middle of the core's width, and each level places a buffer a quarter of its parent's span east and west of the parent, so that every tap sees the same wire. The four taps stand at an eighth, three eighths, five eighths and seven eighths of the width (x 31.3, 93.8, 156.3 and 218.8 um in the core), each in the middle of a column 62.5 um wide and 125 um tall, close to the block's quarters of 88 by 88 um. The taps at 156.3 and 218.8 um fall in channels A and B. The trunk runs along a row of the south band, 8.1 um above the core's south edge, below the state macro, because the middle row crosses the page columns where the root and the eastern branch would stand, and a trunk buffer cannot stand on a macro. Every trunk buffer lies clear of the macros and their halos on that row. The tree builder then builds the whole of ``clk`` below the taps in one call, as in the block, so that it balances the gated branches, the input and output ports' included, against the rest to the skew target of 30 ps.

.. list-table:: Clock (plan estimates, the release layout's figures by the flow and sign-off in run r48, the block's of runs r23 and r22)
   :header-rows: 1

   * - item
     - tile
     - block
   * - wire from the pin to the root
     - 125 um, in two parts behind the entry buffers
     - 45 um
   * - trunk wire from the root to a tap
     - 94 um
     - 132 um
   * - farthest register from its tap
     - about 145 um (north corners of a column)
     - about 65 um
   * - mean ``clk`` insertion at SS
     - about 400 ps planned, 406.8 ps by sign-off
     - 311.5 ps
   * - port registers from the mean at SS, TT, FF
     - 55.7, 37.4 and 26.8 ps by sign-off (limit 58.8 ps)
     - 35.1 ps at SS (release 1.6)
   * - skew target
     - 30 ps
     - 30 ps

The trunk in the south band puts the north corners of a column about 145 um of tree from its tap, where the block's registers lay within about 65 um of theirs, so the tree below a tap takes one or two more levels, and the entry buffers add two stages (estimate). The longer insertion takes nothing from the port budgets, which count from the mean arrival, but the OCV derates of 5% act on the part of it that two registers do not share. Two registers under different taps share only the entry and the root, so a path between the descriptor side and channel B loses about 5% of 250 ps of unshared tree, about 12 ps at SS (estimate).

Each memory keeps its own clock gate beside its clock pin, and each memory clock buffer climbs the branch of its nearest leaf to be clocked 60 ps ahead of the flops that write it, as in the block, where the memories came 31 to 93 ps ahead (run r23). The page halves' clock pins lie at the top of their pin edges, so their gates and buffers stand at the channel mouths. In the release layout the memories came 43 to 98 ps ahead by the flow's estimate at SS (run r47).

The port registers must lie within 5% of the period of the mean clock arrival at every corner, 58.8 ps at 1.176 ns. The ``in_`` registers stand along the north edge from x 42 to 237 um and the ``out_`` registers along the south edge from x 136 to 237 um, each group behind the port's own clock gates, which the tree builder balances with the rest. The block aims the input port's two gates 50 ps ahead of the mean, which brought the skid registers about 35 ps ahead in the 1 GHz grade, since the gates fall 13 to 19 ps short of their aim (run r42). In the tile the ``in_`` registers are the sinks farthest from the trunk and a gate's registers span 195 um of edge, so the spread below a gate is larger. The tile aims the gates 30 ps ahead, which should bring the registers 11 to 17 ps ahead and leaves about 40 ps of the limit for the spread (S72). The lead buys hold margin at the fragment inputs, whose minimum input delay is 0, so the smaller lead costs hold buffers there. The ``out_`` gates are not advanced. In the release layout the gates came 9.5 and 36.7 ps ahead of the mean by the flow's estimate (run r47), and sign-off found every port register within 55.7 ps of the mean at SS (run r48). The latest is ``u_in_port.ready_q``, the register of ``in_ready``, which no port gate drives: it hangs on the tree of the second tap, and the north edge lies farthest from the trunk, so it came 55.7 ps after the mean, 3.1 ps inside the limit. That margin is the tile's smallest, and a layout change near the north edge must read it again. The smaller lead cost hold buffers at the port inputs, 2,278 of the layout's 2,470, against a bar of 3,000 (S80).

Spare cells
~~~~~~~~~~~

The tile carries spare cells by the 1 GHz grade's plan, since the tile also takes ECO 2's netlist. Every register of the register file has two clusters within the control reach of 11 um, the reach over other logic is 20.5 um, and the bounds of 22 um for a logic cell and 14 um for a control register stay. The spare stage places clusters from the placed logic and needs no change for the outline. It avoids the halos and the pin-edge strips as before, which in the tile include both sides of each page channel.

Release 1.5 placed 69 clusters of 2.99 um2, 206.2 um2 or 1.75% of 11,763 um2 of logic (run r32), which release 1.6 keeps, and the grade's cover with second clusters took 74 (run r44). The spare check takes the share on the logic cells that the layout holds, about 10,950 um2 in the tile, so 2% allows about 73 clusters of 2.99 um2, where the grade's cover took 74 on its own larger logic (S75). The release layout's cover took 67 clusters, 1.73% of its 11,581 um2 of logic, with the farthest logic cell 21.9 um and the farthest control register 12.2 um from a cluster and a second cluster within 11.8 um of every register-file register (run r47). The tile's channels of 26 um of rows each need one column of clusters. If the cover needs more than the share allows, the reach over other logic grows toward the bound of 22 um rather than the count, and the spare check's share and reach decide. The register block stands at the west edge below the tag, so its second clusters lie on the descriptor side and the spare check holds them to 14 um.

Wire budgets
~~~~~~~~~~~~

A register-to-register path has 1,141 ps of the cycle after the setup uncertainty. The table gives the longest wire of each bus that the outline changes and its delay with repeaters at SS. The block's lengths are taken between the centroids of the units' registers in release 1.6's final layout (run r39).

.. list-table:: Long buses of the tile (estimates)
   :header-rows: 1

   * - bus
     - bits
     - longest wire
     - delay at SS
     - block
   * - ``in_`` pins to the input port registers
     - 358
     - 10 um
     - 10 ps of the 671 ps from pin to register
     - about 20 um over the page columns
   * - input port to the write queue
     - 256
     - 75 um, from the north band to the lowest write pin row
     - 55 to 66 ps
     - about 30 um
   * - write queue to both page halves
     - 256
     - 40 um
     - 30 to 35 ps
     - about 55 um across the channel
   * - page read data to the bank select and read capture
     - 256
     - 20 um
     - 15 to 18 ps
     - about 30 um
   * - read capture to the lane rotation (R1 to R2)
     - 256
     - 115 um, half of it across to the other channel
     - 85 to 100 ps
     - about 35 um on average
   * - rotation, merge and header to the output register (R2 to R5)
     - 256
     - 45 um within the south band
     - 33 to 40 ps a stage
     - about 40 um
   * - output register to the ``out_`` pins
     - 273
     - 10 um
     - 10 ps of the 553 ps from register to pin
     - about 20 um
   * - lookup to the context engine
     - 93
     - 60 um
     - 44 to 53 ps
     - about 155 um
   * - context engine and page manager to the writer
     - 239
     - 160 um, through the corridor to channel B
     - 118 to 141 ps
     - about 130 um
   * - link table read port to the writer's link fields and the reader's walk
     - 37
     - 15 um
     - 11 to 13 ps
     - about 27 um
   * - writer's link fields to the link table write port
     - 136
     - 15 um
     - 11 to 13 ps
     - about 27 um
   * - reader's walk to the page read address registers (R0)
     - 20
     - 210 um, to the taps of bank 1
     - 155 to 185 ps
     - about 225 um
   * - bank address registers to their two halves
     - 2 by 10
     - 33 um from a register midway between the halves' control pins, which lie 65 um apart
     - 25 to 30 ps, before the memory clock advance of 60 ps
     - 42 um, with the pins 84 um apart in one column

The writer's link fields, the page manager's free-page queue and the reader's walk stand in front of the link table's pins in the south-west of the descriptor side, while the writer's control, the bank address registers and the top of the write queue stand in the north band. The buses between these groups run up the descriptor channel and east through the corridor, 170 to 210 um or 125 to 185 ps at SS (estimate), up to 80 um more than in the block, which release 1.6's setup slack of +47.9 ps does not cover unless the placer draws these registers together. The placer has no fence, so the first placement's path report at SS decides: the worst paths between these groups and the writer's control must meet, and where one does not, its source registers are drawn to the north end of the descriptor channel by a placement region, with no RTL change (S76). With the link table at the north edge next to the writer's control, the worst placed paths were logic depth within the writer (30 cells, five full adders within 40 um, run r46), repair after the clock tree closed them, and the release layout meets setup at SS by 38.2 ps and hold at FF by 8.0 ps by sign-off (run r48), so no region was needed.

No bus needs a pipeline stage, and the tile changes no RTL. The longest new wire, from the context engine and page manager to the far end of the writer's control, is about 30 um longer than the block's, about 25 ps at SS, against release 1.6's setup slack of +47.9 ps at SS (run r39). The read data's lane rotation gains the most wire, but its cycle holds only a 4:1 multiplexer. The path report of the first placement decides whether the writer's verdict logic must move to the west end of the north band or take LVT cells, with SLVT at 4.2% of the cells in release 1.6 against the cap of 28%. A stage on any of these buses would be an architecture change, and the read path has no cycle to spare for one, since the flush word already leaves six cycles after its read (1 GHz grade).

Tile and block
~~~~~~~~~~~~~~

.. list-table:: Tile against block (the tile's release layout, runs r47 and r48; the block's figures from runs r39 and r23)
   :header-rows: 1

   * - item
     - block
     - tile
   * - core
     - 88.34 by 353.43 um, 4:1
     - 250.02 by 125.01 um, 2:1
   * - die
     - 90.50 by 355.59 um, 32,183 um2
     - 252.18 by 126.09 um, 31,797 um2, 2:1
   * - starting utilization with release 1.6's netlist
     - 56.5%
     - 56.4%
   * - utilization after routing
     - 64.8%
     - 65.4%
   * - page buffer
     - two columns of two halves, 168 um tall
     - four columns of one half, 84 um tall
   * - channels
     - one page channel of about 54 um
     - two page channels of 29.99 um, a descriptor side open from west to east below 89 um
   * - pins
     - west 360, east 273, south 114
     - north 358, south 273, west 116
   * - M9 pairs
     - 9 at 10.143 um
     - 24 at 10.557 um
   * - bumps
     - 45 VDD, 45 VSS, spread from edge to edge
     - 42 VDD, 42 VSS, a column over every two pairs
   * - static drop
     - 0.93% VDD, 1.08% VSS
     - 0.85% VDD, 0.78% VSS
   * - clock taps
     - four along the channel, equal wire
     - four along a row of the south band, equal wire, two entry buffers from the pin
   * - mean ``clk`` insertion at SS
     - 311.5 ps
     - 406.8 ps
   * - port registers from the mean at SS
     - 35.1 ps
     - 55.7 ps (limit 58.8 ps)
   * - port gates
     - two at the input, two at the output, the input's aimed 50 ps ahead
     - the same, the input's aimed 30 ps ahead
   * - hold buffers
     - 953 (release 1.6)
     - 2,470, 2,278 of them at port inputs
   * - spare clusters
     - 69 (74 in the 1 GHz grade)
     - 67, 1.73% of the logic

Single-port link table
----------------------

The memory derivative, configuration ``fre_tile_sp`` (release 1.9), takes release 1.8's place in the chip for a memory release that withdraws the two-port register files as well as ``fakeram7_256x256``. It keeps the tile's outline, pins and pin order and release 1.6's function at 850 MHz, and ``ID`` reads revision 0x03 (0x46524503). The link table moves from ``fakeregfile_128x64`` to two single-port ``fakeram7_256x32`` macros, so the tile holds ten macros. The change is a patch applied after ECO 2's to its own copy. It touches the link table's wrapper, the page manager, the reader's link request, the top level and the register block's ``ID``, and no other unit.

Review item R1 chose the two-port register file because a single-port table would need up to 1.5 accesses per cycle with both streams at full rate. That stands for one single-port macro, and the kit's ``fakeram7_256x32`` also has no write mask, where the register file's writes were masked to the fields that the writer named. The derivative therefore splits the table in two ways. The entries are spread over two macros by page parity, so that two accesses can be made in one cycle. A page's own fields move into flops, so that every write to a macro names all the fields that the macro holds and no write needs a read first. Every next-page write waits in a short write queue, from which each macro takes its oldest entry in a cycle that no read needs, so that writes fit around the reader's walk.

Entries, macros and flops
~~~~~~~~~~~~~~~~~~~~~~~~~

An entry has the page's next-page fields (``next_bank``, ``next_page``, ``has_next``, bits 9:0 of ``link_entry_t``) and its own fields (``fragment_end``, ``last_bytes``, ``two_words``, bits 16:10). The next-page fields of the even pages are kept in ``u_link_even`` and those of the odd pages in ``u_link_odd``, each at row ``page[7:1]`` in bits 9:0 of the row, with bits 31:10 written as zero. Rows 128 to 255 of each macro are not used, and address bit 7 is tied low. Each macro sits behind its own ``fre_sram_link`` wrapper with one clock gate, which runs the macro's clock only in a cycle that reads or writes it.

The own fields of all 256 pages are kept in the page manager's own-field table, 256 entries of 7 bits in flops, each entry clock-gated by its write. They are written by every writer write that names them, in the cycle in which that write leaves the writer's queue, and read by the reader's walk one cycle after its grant, from the page that it names. The table has no reset, because a page's own fields are always written before its chain can complete. Register file and flops together hold what the register file held, and the walk's response is unchanged.

.. list-table:: Link writes and where they go
   :header-rows: 1

   * - write
     - fields named
     - link macro
     - own-field table
   * - writer, page with its successor known
     - own and next
     - one write of the page's row
     - written
   * - writer, last page of a fragment whose successor is not known
     - own
     - none
     - written
   * - writer, predecessor's next page at a verdict
     - next
     - one write of the predecessor's row
     - none
   * - spill or splice onto the free chain
     - next
     - one write of the chain tail's row
     - none

The alternatives were worse. A predecessor write must keep the own fields that the page's earlier write set, and without a mask that takes a read before the write, three of the writer's cycles for a two-cycle fragment. A cache of recent own writes only defers that, because a fragment's predecessor can be older than any small cache once more than a few datagrams are interleaved (review item S82). Own fields and next-page fields in two macros split by field put the reader, the refill and every next-page write on one macro, 1.5 accesses per cycle with both streams at full rate, which is R1's case again.

Accesses per cycle
~~~~~~~~~~~~~~~~~~

A fragment takes at least two cycles and starts a new page, and a page holds two words. A fragment of ``n`` words therefore brings ``ceil(n/2)`` pages in ``max(2, n)`` cycles, at most 2/3 of a page per cycle (three-word fragments), and 1/2 for one- and two-word fragments. The reader's walk reads one entry for each page that it reads out, and one-word pages let it walk a page per cycle while it works off a backlog.

.. list-table:: Link macro accesses by requester (both streams at full rate)
   :header-rows: 1

   * - requester
     - access
     - most per cycle
     - one-page fragments at full rate
   * - spill (S)
     - write, chain tail
     - 1/2, one per run of spills
     - 0 in steady traffic
   * - refill (F)
     - read, chain head
     - 1/2, a grant and then a pull
     - 0 in steady traffic, 1/2 after an output stall
   * - splice (Z)
     - write, chain tail
     - one per dropped datagram
     - rare
   * - engine's successor read (E)
     - read
     - 1/2, one per inner fill
     - rare
   * - reader's walk (R)
     - read
     - 1
     - 1/2
   * - writer (W)
     - write, a page's next-page fields
     - 2/3
     - 1/2, whether the next page is written with the page or by the successor's verdict

Each page's next-page fields are written once, so the writer needs at most one macro write per page, and an own write that names no next page takes no macro. Freed pages go back into the free-page queue, so in steady traffic at the same rate on both sides the free chain is neither read nor written. A refill needs the queue below half (8 of 16), and a spill that writes needs it full, so a refill and a spill that writes never meet in one cycle, and neither follows the other within the four cycles that the queue needs to cross from 8 to 16. With one-page fragments at full rate, R and W bring one access per cycle against the two that the macros give, whatever the order of the fragments. A refill at the low mark on top of that is a burst that ends when ``page_hold`` stops the engine.

The writer's queue still pops one entry per cycle, and at full rate with datagrams interleaved a fragment brings two entries, its own page's and its predecessor's, as in the block. An entry that writes only own fields is never refused, because it takes no macro.

Write queue
~~~~~~~~~~~

Every next-page write goes into the page manager's write queue of eight entries: the writer's, as its entry leaves the writer's queue, and a spill's or a splice's in the cycle of the spill or splice. Each macro takes the oldest queued entry of its parity in a cycle in which no read that ranks above the queue needs it, so entries of one macro leave in order while the other macro's go on. A page's writes all go to one macro, so they reach it in the order in which they were queued. Every read, the walk's, the successor read's and the refill's, compares its page with the queued entries in the cycle of its grant and takes the newest matching entry's fields in place of the macro's row, so a queued write counts as made from the cycle in which it is queued.

The writer and a splice queue an entry only while at most five entries are taken, and a spill always queues its entry. With six taken, the queue's drains go ahead of the walk that is not urgent, and with seven taken ahead of every read, so a spill always finds room: two spills that write never come in consecutive cycles, and a queue with seven entries drains one in the cycle after. A splice that finds no room waits, as it waited for the write port in the block.

Arbitration
~~~~~~~~~~~

Each macro grants one access per cycle, chosen among the requests of its parity, in this order:

.. list-table::
   :header-rows: 1

   * - priority
     - request
     - reason
   * - 1
     - queue drain with seven entries taken
     - keeps room for a spill
   * - 2
     - refill below the low mark
     - ``page_hold`` holds the engine until the queue refills
   * - 3
     - engine's successor read
     - holds the engine's stage D
   * - 4
     - reader's walk with at most one page record ahead of its page reads
     - the output is about to wait for the walk
   * - 5
     - queue drain with six entries taken
     - the writer and a splice are held
   * - 6
     - reader's walk
     - the output's pace
   * - 7
     - queue drain
     - a write can wait for a cycle that no read needs
   * - 8
     - refill
     - the queue is above the low mark

The successor read and the reader share the response path, so at most one of them is granted in a cycle, the successor read first, as in the block. The refill has its own response register, so it can read one macro while the walk or the successor read reads the other. The chain rules stay as in the block: a splice waits in a cycle with a spill that writes or with a reader release, and a splice behind a spill that needs no write is joined behind the spilled page. A request that is refused keeps its place and asks again in the next cycle, so no access is lost.

The walk stands above the queue's drains, because the pages of one datagram alternate in parity in a long run of one-word pages, which the walk reads at one per cycle, so a drain finds its macro free one cycle later. The reader tells the page manager when its walk has at most one page record ahead (``link_request_urgent``), and the walk then goes ahead of a queue that holds the writer (review item S83). The refill keeps its pace of one page every second cycle below the low mark, because only a queue with seven entries outranks it. The successor read waits only for such a queue or a refill below the low mark on its macro, at most two cycles in a row, so an inner fill that meets only its successor waits at most two cycles more than in the block.

Reads and writes of one entry
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An entry's next-page fields live in one macro, and a macro makes one access per cycle, so a read and a write of the same entry never meet at the macro. A read returns the next-page fields of the newest write of that page queued before the cycle of its grant, from the write queue if it is still there and from the macro's row otherwise. A drain and a read of one page can't be granted in one cycle, since both need the page's macro. The own-field table is written when a writer entry leaves the writer's queue and read by the walk, which reads only chains that are complete, so their own fields were written earlier. The engine still reads a successor only when the writer reports no pending write of that page, and a write that has left the writer's queue is in the write queue or the macro, where the successor read finds it, so the writer's pending-write answer needs no change.

Worked cases
~~~~~~~~~~~~

Two datagrams A and B, one-page fragments of two words, interleaved at full rate, both streams at full rate. Each fragment brings an own write of its page (its successor not yet known), which goes to the own-field table, and a predecessor write of the page of its datagram's previous fragment, which goes to the write queue. The walk reads one entry every second cycle. Pages from the fresh-page counter go to A and B in turn, so all of A's pages can have one parity and all of B's the other. The cycle is that of the grant.

.. list-table::
   :header-rows: 1

   * - cycle
     - queued writes
     - reader's walk
     - even macro
     - odd macro
   * - t
     - ``a1`` (e)
     - ``x3`` (e)
     - R ``x3``
     - idle
   * - t+1
     - ``a1`` (e)
     - none
     - W ``a1``
     - idle
   * - t+2
     - ``b1`` (o)
     - ``x4`` (e)
     - R ``x4``
     - W ``b1``
   * - t+3
     - none
     - none
     - idle
     - idle
   * - t+4
     - ``a2`` (e)
     - ``x5`` (o)
     - W ``a2``
     - R ``x5``

Each queued write leaves within a cycle, and the walk is never refused. The worst cycle that can occur brings a refill at the low mark, a splice, a spill that needs no write, the reader and the writer together. The splice and the writer's entry go into the write queue in that cycle, so only the refill's read and the walk's read meet the macros. With the refill's chain head even and the walk's page even, the refill is granted and the walk is refused once, and in the next cycle the walk reads while the refill pulls its page. The queued writes drain on their macros in the cycles that the walk leaves free.

A run of one-word pages read back to back while the input runs at full rate: the walk reads one page per cycle, alternating in parity, and the queue's drains take the other macro in each cycle. The bench's phase of one- and three-word fragments (``one_and_three_words``) put seven entries into a queue of six and lost 15 words per 1,000 cycles, and a queue of eight met 1,000 in and out in every phase of the bench, as did ten and twelve (runs of the derivative's first RTL, record r50).

Floorplan, grid and clock
~~~~~~~~~~~~~~~~~~~~~~~~~

The two link macros (8.36 by 42.0 um each) stand at the north edge where the register file stood, facing each other across a channel. ``u_link_even`` is mirrored (``MY``, pins east) with its lower-left corner at x 74.844 um and ``u_link_odd`` unmirrored (``R0``, pins west) at x 104.274 um, both at y 82.62 um, so that their tops lie 0.39 um below the core's north edge, as the tag's do. Their pin edges face each other across 21.07 um, with the read data lowest, then the write data, the address, enables and clock, at the same heights on both sides. The walk's path from either macro's read data through the response select and the arbitration to both macros' addresses stays within the channel. The page manager's arbitration, the own-field table, the reader's walk and the writer's link queue are placed in and around the channel, next to the writer's control in the north band. A column against the back of ``u_page_b0_lo`` would have rebuilt the wall between the descriptor side and the page buffer that failed to route in run r46 (S84). The descriptor side stays open from west to east below 80.6 um (the halo's bottom). A channel of 10.48 um (the even macro under pair 8) left no site for a spare cluster between the pin-edge strips, and 17 bins of logic in its upper part lay out of every cluster's reach, so the even macro stands one pair further west, and the channel takes a column of clusters (record r50).

Each macro stands under a whole pair of M9 straps, ``u_link_even`` under pair 7 (straps at x 74.90 and 78.50 um) and ``u_link_odd`` under pair 10 (106.57 and 110.17 um), so each macro's M4 supply pins get both nets through the pair's via stacks (S86). The grid is the tile's. The two macros take 3.0 mW in the static drop analysis, 1.5 mW each, against the register file's 1.5 mW.

The pair takes 702 um2 against the register file's 281 um2, and the own-field table about 700 um2 of flops, gates and read multiplexer (estimate), so the starting utilization rises from the tile's 56.4% to about 60%, above the floorplan step's warning range of 48% to 58%, which the step reports as a warning (S89). After routing the derivative's cells and macros fill 70.9% of the core and the north band 71.8%, against the tile's 65.4%, and the project's floorplan check takes bounds of 72% for the derivative, since the layout routes without a fault (record r50).

The trunk of release 1.8 runs along a row of the south band, so the north edge lay about 117 um from its taps and ``in_ready``'s register came 55.7 ps after the mean clock arrival at SS, 3.1 ps inside the limit of 58.8 ps, while 2,278 hold buffers stood at the port inputs (run r48). The derivative's trunk has two rows, the south band's at 8.1 um and the north band's at 116.1 um, each with the tile's two levels and four taps. A split buffer on the descriptor side at x 108 um, halfway between the rows, feeds both roots over 71 um of wire each, and the entry buffers carry ``clk`` from its pin to the split. Every register then lies within about 54 um vertically of a tap. The path from the pin to a root grows from 125 to about 232 um, so the trunk's insertion rises by about as much as the trees below the taps lose, and the mean insertion stays near release 1.8's (S87). The north row's westernmost tap falls on the tag macro and is moved by legalization to the nearest free site east of the tag's halo (S87). A trial clock tree on release 1.8's placed layout with these rows gave a latency of 396 to 418 ps by the tree builder, against 420 to 441 ps with the single row. The aim is every port register at least 15 ps inside the limit at every corner and at most 1,500 hold buffers at the port inputs. In the release layout the port registers lie within 32.2 ps of the mean at SS, 25.1 ps at TT and 22.0 ps at FF, the mean insertion is 404.0 ps at SS against release 1.8's 406.8 ps, and 1,428 hold buffers stand at the port inputs, with the input port's gates aimed 32 ps ahead (run r51). Aimed 40 ps ahead, one gate took a branch 47.6 ps ahead of the mean by the flow's estimate, too near the limit (record r50).

Timing
~~~~~~

``fakeram7_256x32`` gives its read data 218 ps after its clock and takes address and data 50 ps before it, as the register file did. The reader's walk takes the next page from the response in the same cycle, so the response's two-macro select and the parity of that page now feed the arbitration before the address reaches the macros. The path gains the 2:1 select of the response and the arbitration of one macro, about 40 ps at SS (estimate), against release 1.8's worst slack of +38.2 ps at SS (run r49). Both link macros are clocked ahead of the flops that write them, as the other memories, and a path from one link macro to the other gains nothing from that advance where the two advances differ, so the clock tree stage reports both and the first placement's path report decides whether the walk needs LVT cells (S85).
