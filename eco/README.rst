ECO method
==========

Releases after 1.3 change the released design in place: ECO 1 (release 1.4) with new cells in free
sites of release 1.3's layout, ECO 2 (release 1.6) in metal alone, on the spare cells that release
1.5 carries. Each keeps release 1.3's frozen RTL and flow as they are and works on a patched copy.

ECO 1: saturating statistics counters
-------------------------------------

Release 1.4 is release 1.3 with one functional change. The eleven statistics counters of the
register file (the nine ``DROPS`` counters, ``FRAGMENTS`` and ``DATAGRAMS``) stop at 0xFFFFFFFF
instead of wrapping, because the chip's software reads them seldom and a counter that wraps between
two reads hides drops. Addresses, reset values, ports, port timing, the clock tree and the abstract
stay as released. The Interface chapter (Registers, and Requests that meet) gives the behaviour of
both releases.

The frozen design is not touched. ``rtl/``, the constraints and the flow scripts still build release
1.3's layout in ``build/flow``, and the change is made in three places of its own:

============================  ==============================================================
File                          Content
============================  ==============================================================
``eco/fre_eco1.patch``        the change in ``fre_regs.sv``, the model and the four-state bench
``eco/fre_eco1_cases.patch``  the copy's bench reads its case files from the copy (release 1.4.2)
``eco/fre_schedule.patch``    the bench run ``schedule`` and its case (releases 1.4.2 to 1.6.1)
``eco/schedule.mk``           the run on each copy and on its two mutants, where it must fail
``eco/eco1.mk``               the patched copy, its synthesis and the layout edit
``flow/eco1.tcl``             the edit of release 1.3's routed database
``eco/proof/``                the property proof of the counters
``signoff/fre_eco1.toml``     the ECO's sign-off configuration, with ``[frozen]``
============================  ==============================================================

RTL change
~~~~~~~~~~

Each counter is clocked through its own clock gate, which opens for a count (``drop_hit``,
``fragment_hit`` or ``datagram_hit``, one cycle after the event at the ports) or for a write that
clears it. The patch takes the count out of the enable once all 32 bits of the counter are set:

.. code-block:: systemverilog

   .enable ((drop_hit[i] & ~full) | drops_clear[i])    // full = &count

The register's next state is left alone. A saturated counter that counts is simply not clocked,
so the nine drop counters still share one incrementer, whose sum wraps to 0 for a full counter and
is then not taken. A clear still opens the gate, and a clear that meets a count still leaves 1, so
no count is lost below 0xFFFFFFFF. The reference model (``model/fre_model.py``) reads a counter as
the smaller of its count and 0xFFFFFFFF. The case files are unchanged, since no run counts that far.
The patch also makes the copy's four-state bench (``tb/fre_xcheck_tb.sv``) read the eleven counters
after reset and require 0, and adds a directed test of the counters (``tb/fre_saturation_tb.sv``),
which presets a counter near 0xFFFFFFFF by force and release and then works at the ports. The
verification chapter (ECO 1) describes it. The locked testbench itself is not patched.

``make eco1-src`` applies the patch to a copy of ``rtl/``, ``model/`` and ``tb/`` in
``build/eco1/src``, and fails unless the patch applies exactly. The copy's design file names the
copy's RTL and model and the project's own locked bench and case files. ``make eco1-synth`` synthesizes the copy with the
release's script and settings into ``build/eco1/synth/fre.v``, which is ``files.synth`` of the ECO's
sign-off configuration, so both equivalence checks compare the changed layout with the patched RTL.

Proof
~~~~~

No simulation can count to 2^32, so ``make proof`` proves the eleven counters on the patched copy by
k-induction, and ``make proof-release`` runs the same proof on ``rtl/``, where it must fail with a
counter that wraps. The chapter Register file proofs gives the properties and their limits. The directed test
(``make eco1-saturation`` and its netlist targets) then shows the change at the ports from a preload
near the top, and fails on release 1.3's RTL and netlist.

Layout edit
~~~~~~~~~~~

``make eco1`` runs ``flow/eco1.tcl`` on ``build/flow/11_eco.odb``, release 1.3's routed database,
and saves ``build/eco1/flow/12_eco1.odb``. ``make eco1-final`` then writes the DEF, netlist and GDS
with the flow's own finishing script. Release 1.3 has no spare cells, so the new cells take sites
that fillers held, and the base layers change where they stand.

The script finds everything by query, since synthesis gave the gates and nets their own names:

1. The 32 registers of each counter by their RTL names (``u_regs.g_drop[i].count[*]``,
   ``u_regs.fragment_count[*]``, ``u_regs.datagram_count[*]``), and their ``QN`` nets.
2. The counter's clock gate by name (``u_regs.g_drop[i].u_gate.u_cell`` and the like), the gate that
   drives its ``ENA``, and the one input pin of that gate whose net leads back, through buffers and
   inverters only, to the counter's hit register. The script stops unless exactly one pin does, and
   notes whether the pin sees the hit inverted.
3. Twelve new cells a counter: eight ``OR4x1`` of the ``QN`` nets, two ``OR4x1`` over those, and a
   last ``OR2x2`` that gives "not full", then an ``AND2x2`` of the hit and "not full" that takes the
   hit's place at that pin. A pin that sees the hit inverted would take ``NOR2`` and ``OR2`` instead.
   Timing repair then remaps one of the second-level ``OR4x1`` and the ``OR2x2`` into one ``OR5x1``,
   so each counter ends with nine ``OR4x1``, one ``OR5x1`` and one ``AND2x2``, and the script gives
   the cells that repair made the prefix ``eco1_`` as well.

Each new cell is put at the mean position of the placed cells it connects to, and the legalizer
moves only the new cells into free sites, with every cell of release 1.3 locked. Timing repair runs
with every cell and net of release 1.3 marked do-not-touch, so only new cells can change. Only the
nets whose pins changed lose their wires: the new nets, the ``QN`` nets that gain a pin, and the
nets that lose the gated pin, 484 in all. They are routed again by incremental global routing and
detailed routing. The detailed router also moves the wires of a few neighbouring nets (30 in run
r25), so sign-off's frozen check counts 514 nets routed again. The fillers are put back with their names and places wherever no new cell stands, and the
gaps beside the new cells are filled again.

Sign-off
~~~~~~~~

``signoff/fre_eco1.toml`` includes the ECO's locked limits, which include the block's, and repeats
the block's configuration with the patched copy's design file and the ECO's layout. Its ``[frozen]``
table starts from release 1.3's final DEF and keeps the ports, pins, pin order, outline, placement
and clock tree, because integration has placed release 1.3's abstract and balanced the chip's clock
against it. Its goals bound the cells added (300) and the nets routed again (2,000), and it keeps the
power goal of the block's configuration (59.5 mW).

ECO 2: revision ID and a counter-full status bit
------------------------------------------------

Release 1.6 is release 1.5 changed in metal alone, as a chip team changes a block whose base masks
are already made. Releases 1.3 to 1.5 all read ``ID`` as 0x46524501, although release 1.3's counters
wrap and the later ones stop, and software had to read all eleven counters to learn that one had
stopped. ECO 2 makes ``ID`` read 0x46524502 (bits 7:0 are the revision) and sets ``STATUS`` bit 24,
``counter_full``, while any of the eleven counters stands at 0xFFFFFFFF. The Interface chapter
(Registers, and Requests that meet) gives both, with the revision of each release. Every cell of
release 1.5 stays where and as it is, fillers included; only wiring changes.

============================  ==============================================================
File                          Content
============================  ==============================================================
``eco/fre_eco2.patch``        the change in ``fre_regs.sv``, the model and the copy's benches
``eco/fre_schedule.patch``    the bench run ``schedule`` and its case (release 1.6.1)
``eco/eco2.mk``               the copy, its synthesis and the layout stages
``scripts/find_nets.py``      the nets of release 1.5's netlist that carry the change's inputs
``flow/eco2.tcl``             the rewiring of spare cells on release 1.5's routed database
``flow/eco2_route.tcl``       the routing of the changed nets with every other wire held
``scripts/splice_def.py``     the routed nets' wiring taken into the edited layout
``flow/eco2_load.tcl``        the stage's database, slack and paths through the spares
``eco/proof/``                the read proof of ``ID`` and ``STATUS`` bit 24
``signoff/fre_eco2.toml``     the ECO's sign-off configuration, with ``[frozen]``
============================  ==============================================================

RTL change
~~~~~~~~~~

``make eco2-src`` applies ECO 1's patch and then ECO 2's to a copy in ``build/eco2/src``. In
``fre_regs.sv`` the constant ``ID_VALUE`` becomes 0x46524502, each drop counter's ``full`` is also
collected into ``drop_full``, and the read multiplexer's ``STATUS`` term takes
``counter_full = |drop_full | fragment_full | datagram_full`` at bit 24. The flag is not registered:
it is read through the same multiplexer and read data register as a counter, so a ``STATUS`` read
sees the counters at the same point as a counter read does. The model reads bit 24 from its
counters. The copy's bench expects the new ``ID``, and since the case files hold the model's
expected reads, the copy's model writes them again (only the ``ID`` reads differ); the copy's
design file names the copy's bench and case files. The four-state bench also reads ``STATUS`` after
reset and requires bit 24 at 0. ``make eco2-synth`` synthesizes the copy with the release's script
and settings into ``build/eco2/synth/fre.v``, ``files.synth`` of the sign-off configuration.

Plan on release 1.5's netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis named the gates and nets of release 1.5 freely, so ``scripts/find_nets.py`` finds the
nets that the change needs by simulating release 1.5's final netlist: every register output is a
free input, the counters and the access address are driven with values that make each function
likely (2,048 lanes), and each net of the counters' enable cones and of the read data registers'
cones is compared with each function. Inside the cones searched, each function is carried by
exactly one net (a buffered copy of "not STATUS", ``net1320``, lies outside them):

- each counter's "not full", the ``OR4x1`` at the top of its full-detect tree, whose only load is
  the logic of the counter's clock gate enable (for example ``_028924_`` of ``DATAGRAMS``, driven
  by ``_059320_``); the eleven lie between (67.9, 10.8) and (72.2, 19.7);
- "not ID" (``_043203_``, the ``OR2x2`` ``_073540_``, 10 loads) and "not STATUS" (``_043188_``,
  the ``NAND2x1`` ``_073525_``, 11 loads), both of the access address registers alone;
- the read data of bits 0, 1 and 24, each driven into its register's ``D`` by an ``INVx1``
  (``_073542_``, ``_073552_``, ``_073719_``).

No net carries "some counter full", so it is built from the eleven "not full" nets. The change as
gates, with N the "not full" nets, D the old read data of a bit and D' the inverter's input:

=====================  =========================================  ============================
Gate                   Function                                   Takes
=====================  =========================================  ============================
3 ``NAND3x1``,         any of its counters full                   N of 3, 3, 3 and 2 counters,
1 ``NAND2x1``                                                     grouped by place
2 ``NOR2x1``           none of two groups full                    the four outputs in pairs
``AND2x2``             no counter full                            the two ``NOR2x1``
``OAI21x1``            bit 24 = D | (STATUS & counter_full)       no counter full, not STATUS, D'
``NAND2x1``            bit 1 = D | ID                             D', not ID
``AND2x2``             bit 0 = D & not ID                         D, not ID
=====================  =========================================  ============================

Bits 1 and 24 take D' in place of the inverter's output, so the gate stands where the inverter
stood in the path. The two inverters keep their inputs and lose their outputs' nets; they stay in
place and drive nothing. Their inputs still load D': ``_073552_`` stands 0.8 um from its driver, and
``_073719_`` 7.7 um from its own, so the net into bit 24's ``OAI21x1`` runs to both and grew from 7.5
to 19.1 um, with a rising slew of 82.9 ps, inside 345 ps of slack (S60). Ten spares in all, of the
types that every cluster holds.

``flow/eco2.tcl`` checks each named net by structure before it uses it: each "not full" comes from
its counter's 32 registers alone and drives the logic of its clock gate's enable; both decodes come
from the access address registers alone; each read data net reaches its register's ``D`` from an
inverter. It then takes for each gate the free spare of its type nearest the mean of the cells that
the gate joins (a spare is free while every input is on its cluster's tie nets and its output is
open), in the order of the table, and connects it. Run r35 took seven spares of cluster 1 at
(67.3, 16.2), the ``NAND3x1`` of clusters 33 at (76.3, 19.1) and 50 at (73.2, 7.1), and the
``AND2x2`` of cluster 25 at (55.2, 10.3), at most 13.3 um from the mean of the cells that each
joins. The longest new or changed nets are the two decodes, routed again at 43.3 um (not ID, 34.6 um
before) and 26.0 um (not STATUS, 24.0 um before) with their old loads; the eleven "not full" nets
grew from 0.5 to 7.0 um to 5.4 to 21.3 um, and the new nets are 0.2 to 13.9 um long.

The ten cells take every ``NAND2x1``, ``NOR2x1``, ``AND2x2``, ``NAND3x1`` and ``OAI21x1`` of cluster 1,
the cluster nearest the counters and the read multiplexer. Over the spares left free, a register of
the register file is now up to 28.2 um from a free ``NAND3x1`` and 18.2 um from a free ``AND2x2``
(11.3 um for every type before), and 269 of the 7,237 control registers lie more than 14 um from a
free ``NAND3x1`` (107 from a free ``AND2x2``), by the review of this plan (S56). So the plan's bounds
(Spare cells) hold for release 1.5's spares, not for what a metal change leaves; release 1.6's table
of spares gives what is free. Taking these cells from farther clusters would have lengthened the
counter tree's wires for the sake of a later fix of the same logic, which would itself pay the
distance; the choice stays the nearest cell.

Estimated slack at the slow corner, before the layout, with release 1.5's arrivals from the flow's
extraction and 48 ps for each spare gate with its wires (the upper end of the cost that review item
S48 measured, 38 to 48 ps). The estimate leaves out S48's load term, about 9 ps for each fF that a
changed net adds to an ``x1`` driver: the latest "not full" driver, ``_059320_``, went from 62.7 to
83.6 ps as its load went from 0.6 to 3.2 fF, and the four spares of the chain took 131.6 ps in all
rather than 192 ps, so the two errors cancelled (S61).

=============================  =============  ========  ==========  ============================
Path                           arrival (ps)   gates     estimated   run r35
=============================  =============  ========  ==========  ============================
not full to bit 24             806.3 at most  4         451 ps      476 ps
D' of bit 24 to bit 24         1,074.1        1         327 ps      346 ps
D' of bit 1 to bit 1           1,021.3        1         389 ps      390 ps
D of bit 0 to bit 0            1,041.8        1         363 ps      382 ps
decodes to bits 0, 1 and 24    820.9 at most  1         583 ps      not the worst path
=============================  =============  ========  ==========  ============================

The arrival of D' is taken at the inverter's output, which overstates it by the inverter's delay.
The required times are those of release 1.5's worst paths into the read data registers (1,449.0 to
1,458.4 ps), which a gated clock loads one cycle after the access; the new chain from the counters
reaches bit 24 rising, whose required time is 1,435.3 ps in run r35 (S61). Hold at the fast corner is 67.0 to 96.2 ps on the new
paths in run r35, since each starts at a register a full path away. Reset needs nothing new: a core
reset clears the counters, so every "not full" is 1 and bit 24 reads 0, and ``ID`` is a constant.
In shift mode the read data registers take ``SI``; the new gates lie on their ``D`` side only, add no
register and touch no chain. The block's worst slacks stay those of release 1.5.

Layout
~~~~~~

``make eco2`` runs four steps on ``build/spares/flow/11_eco.odb``, release 1.5's routed database:

1. ``scripts/find_nets.py`` writes the table of nets from release 1.5's final netlist.
2. ``flow/eco2.tcl`` checks the nets, takes and connects the spares, removes the two inverters'
   output nets, and takes the wires off every net whose pins changed: the ten new nets, the 16 nets
   that gained or lost a pin and the five tie nets that lost one (31). It writes the edited layout
   as DEF, the list of changed nets and the table of spares (``build/eco2/flow/spare_cells.tsv``,
   each spare used by ECO 2 with its role, or free).
3. ``flow/eco2_route.tcl`` reads the edited DEF into a scratch session, makes every other routed
   net special with its shapes as special wires, so that the router can neither move nor rip them
   up, and routes the 31 nets with global and detailed routing. The signal layers end at M7, so M8
   and M9 carry only the power grid. The kit's LEF files hold no antenna rules, so the antenna
   check finds nothing by construction; a violation would stop the flow at the next step, since a
   diode would be a new cell.
4. ``scripts/splice_def.py`` replaces those 31 nets' entries in the edited DEF with the scratch
   session's and adds any via definition that they need; every other line stays as it was.
   ``flow/eco2_load.tcl`` reads the result as the stage's database, checks antennas, and writes the
   slack and the paths through each rewired spare.

``make eco2-final`` then writes the DEF, netlist and GDS with the flow's finishing script. Slew
and hold would be mended with wiring and free spare buffers only; run r35 needed none (no slew,
capacitance or fanout violation, hold at least 67.0 ps on the new paths).

Sign-off
~~~~~~~~

``signoff/fre_eco2.toml`` includes the ECO's locked limits and repeats the block's configuration
with ECO 2's design file and synthesis. Its ``[frozen]`` table starts from release 1.5's final DEF,
keeps the base layers, pins, pin order, outline, ports and clock tree (integration balances the
chip's clock against release 1.5's abstract), and holds the layers ``M8``, ``M9``, ``V7`` and ``V8``
(the power grid's straps and their vias). Its goals allow no cell added, removed, moved or resized,
and 33 nets routed again: the ten new nets, the 16 that gain or lose a pin, the two removed, and
the five tie nets of the four clusters used. The frozen check counted 33 in run r35. The power goal
of 59.5 mW stays.

The grid also has rails on M1 and M2 and via stacks through M3 to M7, on layers that the change
routes, so no layer below M8 can be held whole. ``make eco2-grid`` compares the special nets of
both final DEFs statement for statement, and ``make eco2-masks`` lists the GDS layers whose shapes
differ and fails on a base layer or on M8, M9, V7 or V8.

Memory derivative
-----------------

The memory derivative (releases 1.9 and 1.9.1) is not a metal change: it changes the link table's memories
and the page manager, and it is laid out anew in release 1.8's tile (Plan, Single-port link table).
Its RTL change is made the same way, as a patch that make applies to a copy of its own after ECO
2's, so that ``rtl/`` and release 1.6's copy stay as released. Release 1.9.1 adds the mends of five
faults as a patch of their own after the change, and a new layout.

==================================  ==============================================================
File                                Content
==================================  ==============================================================
``eco/fre_tile_sp.patch``           the link macros' wrapper, the page manager, the reader's urgent walk, the top level, ``ID`` revision 0x03 and the model's ``ID``
``eco/fre_tile_sp_mend.patch``      release 1.9.1's mends: the lookup's set wait, refusal and reclaim closed at its issue, the reclaim, ``reclaim_done``, 10-bit word counts and four parking places
``eco/fre_tile_sp_tests.patch``     the run ``link_worst``, the runs of the mended faults and their cases, the model's rules for a full context table, and ``measure``, ``within`` and ``at``
``eco/tile_sp.mk``                  the copy, its memory list, its synthesis and the withdrawn-macro checks
``eco/traces.mk``                   the port traces of every run against ECO 2's copy
``eco/link_worst.mk``               the run ``link_worst`` on the copy and on its five mutants
``eco/mend_tests.mk``               the runs of the mended faults on the copy and on release 1.9's copy without the mends
``flow/tile_sp.mk``                 the layout stages, checks, picture and hand-off
``signoff/fre_tile_sp.toml``        the derivative's sign-off configuration, with ``[frozen]``
==================================  ==============================================================
