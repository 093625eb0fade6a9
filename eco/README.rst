ECO 1: saturating statistics counters
=====================================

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
``eco/eco1.mk``               the patched copy, its synthesis and the layout edit
``flow/eco1.tcl``             the edit of release 1.3's routed database
``eco/proof/``                the property proof of the counters
``signoff/fre_eco1.toml``     the ECO's sign-off configuration, with ``[frozen]``
============================  ==============================================================

RTL change
----------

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
-----

No simulation can count to 2^32, so ``make proof`` proves the eleven counters on the patched copy by
k-induction, and ``make proof-release`` runs the same proof on ``rtl/``, where it must fail with a
counter that wraps. ``eco/proof/README.rst`` gives the properties and their limits. The directed test
(``make eco1-saturation`` and its netlist targets) then shows the change at the ports from a preload
near the top, and fails on release 1.3's RTL and netlist.

Layout edit
-----------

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
--------

``signoff/fre_eco1.toml`` includes the ECO's locked limits, which include the block's, and repeats
the block's configuration with the patched copy's design file and the ECO's layout. Its ``[frozen]``
table starts from release 1.3's final DEF and keeps the ports, pins, pin order, outline, placement
and clock tree, because integration has placed release 1.3's abstract and balanced the chip's clock
against it. Its goals bound the cells added (300) and the nets routed again (2,000), and it keeps the
power goal of the block's configuration (59.5 mW).
