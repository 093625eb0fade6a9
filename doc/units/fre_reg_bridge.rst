Register bridge
===============

``fre_reg_bridge`` carries each access of the register port from ``reg_clk`` into the ``clk`` domain and returns its acknowledge. The register side copies ``reg_write``, ``reg_addr`` and ``reg_wdata`` when it takes a request and raises an internal request. The request passes a two-flop synchronizer into ``clk``, where the core side samples the copy, issues one access to ``fre_regs`` and raises its acknowledge when ``fre_regs`` reports the access done. The acknowledge passes a second two-flop synchronizer back into ``reg_clk``, where ``reg_ack`` rises and the read data is copied into ``reg_rdata``. Both halves return to zero before the next access, as in any four-phase handshake.

The copy and the read data are held by the handshake while the other clock samples them, so they cross without synchronizers.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - clock
     - meaning
   * - ``reg_clk``
     - 1
     - in
     -
     - register port clock
   * - ``reg_reset``
     - 1
     - in
     - ``reg_clk``
     - synchronized register reset, active high
   * - ``reg_req``, ``reg_ack``
     - 1, 1
     - in, out
     - ``reg_clk``
     - four-phase request and acknowledge of the register port
   * - ``reg_write``, ``reg_addr``, ``reg_wdata``
     - 1, 12, 32
     - in
     - ``reg_clk``
     - access kind, byte address and write data
   * - ``reg_rdata``
     - 32
     - out
     - ``reg_clk``
     - read data, valid while ``reg_ack`` is high after a read
   * - ``clk``
     - 1
     - in
     -
     - core clock
   * - ``core_reset``
     - 1
     - in
     - ``clk``
     - synchronized core reset, active high, the same signal that resets ``fre_regs``
   * - ``scan_en``
     - 1
     - in
     -
     - test enable of the three clock gates
   * - ``access_valid``
     - 1
     - out
     - ``clk``
     - one-cycle pulse that starts an access
   * - ``access_write``, ``access_address``, ``access_write_data``
     - 1, 12, 32
     - out
     - ``clk``
     - the access, valid with ``access_valid`` and held until the next access
   * - ``access_done``
     - 1
     - in
     - ``clk``
     - one-cycle pulse from ``fre_regs``
   * - ``access_read_data``
     - 32
     - in
     - ``clk``
     - read data from ``fre_regs``, held from ``access_done`` until the next access

Timing of an access
-------------------

Edges are counted on ``reg_clk`` from edge 0, the first edge at which ``reg_req`` is sampled high.

.. list-table::
   :header-rows: 1

   * - ``reg_clk`` edge
     - register side
     - core side, after this edge
   * - 0
     - ``request`` rises and the fields are copied
     - ``request_seen`` rises two or three ``clk`` edges later and the access is sampled, ``access_valid`` follows one cycle later, ``access_done`` two cycles after that, and ``acknowledge`` rises one cycle after ``access_done``, at most 7 cycles (8.2 ns) after edge 0
   * - 1
     - first synchronizer stage takes ``acknowledge``
     -
   * - 2
     - ``acknowledge_seen`` rises
     -
   * - 3
     - ``reg_ack`` rises, ``reg_rdata`` is loaded and ``request`` falls
     - ``acknowledge`` falls within 4 ``clk`` cycles
   * - 5
     - ``acknowledge_seen`` falls
     -
   * - 6 or later
     - ``reg_ack`` falls at the first edge from edge 6 on at which ``reg_req`` is sampled low
     -

``reg_ack`` therefore rises 3 ``reg_clk`` cycles after the request is sampled, and 4 when a synchronizer resolves a cycle late. The next request can be sampled at edge 7 at the earliest, so back-to-back accesses take 7 ``reg_clk`` cycles each, and 8 with a master that reacts one edge after it sees ``reg_ack`` change. The 8.2 ns on the core side leave 1.8 ns of the ``reg_clk`` period, of which the crossing constraint uses at most one ``clk`` period.

Resets
------

The register side acts on ``reg_reset`` and the core side on ``core_reset``. The core side learns of a register reset through the request synchronizer, because ``reg_reset`` clears ``request``. The register side sees the core reset through its own synchronizer (``u_core_reset_sync``), which samples at the same edge as the acknowledge synchronizer. An acknowledge is taken only if the same edge found the core out of reset.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - core reset while a request waits for ``reg_ack``
     - ``request`` stays high. The core side restarts idle, sees the request again after its reset and carries the access out on the reset registers, and ``reg_ack`` rises after that.
   * - core reset just after the core acknowledged
     - If the acknowledge was sampled before the synchronized core reset, ``reg_ack`` rises with the read data from before the reset and the access is not repeated. This can happen up to 2 ``reg_clk`` cycles plus 3 ``clk`` cycles (23.5 ns) after ``rst_n`` falls. Otherwise the access is carried out again after the reset.
   * - core reset while ``reg_ack`` is high
     - The handshake ends normally.
   * - register reset during an access
     - The access is abandoned. ``reg_ack`` is low from the third ``reg_clk`` edge after ``reg_rst_n`` falls (fourth if the synchronizer resolves late). A write may have been carried out once. If ``request`` or ``reg_ack`` was high at the first reset edge, the bridge takes no new request until ``reg_req`` has been sampled low, so the abandoned request is never carried out twice.
   * - register reset with no access open
     - A request raised during the reset or in the first cycle after ``reg_rst_n`` rises is taken at the first edge at which ``reg_reset`` is low.
   * - both resets
     - Both halves restart. An abandoned request is treated as in a register reset.

Minimum reset length
--------------------

A reset held low for ``L`` at its pin is sampled on at least ``floor(L / T) - 1`` edges of its clock (period ``T``), since an edge at either end can resolve either way. The synchronized reset is high for as many cycles.

A register reset must hold ``reg_reset`` until the core has dropped ``acknowledge``, so that the acknowledge synchronizer, which is held in reset, leaves reset with a low input. After the first reset edge the core sees ``request`` low within 3 ``clk`` cycles, may still finish an access it had started (3 more cycles) and clears ``acknowledge`` one cycle after that, 7 cycles or 8.2 ns in all. One cycle of ``reg_reset`` (10 ns) covers this, and the core has then also seen ``request`` low, which the next request needs. One cycle needs ``L`` of at least 20 ns on ``reg_rst_n``.

A core reset must not let ``access_read_data`` change before an acknowledge sampled just ahead of the reset has been copied into ``reg_rdata``. The copy is taken 2 ``reg_clk`` cycles (20 ns) after the sample. After the reset the core needs at least 5 ``clk`` cycles to reach a new read, so ``core_reset`` must stay high for at least 13 cycles (15.3 ns plus 5.9 ns, over 20 ns). That needs ``L`` of at least 16.5 ns on ``rst_n``.

The specified minimum of 40 ns gives at least 3 cycles of ``reg_reset`` and 33 cycles of ``core_reset``, which covers both. These figures assume the functional clocks. With a much slower ``clk``, a short register reset can pass unseen by the core, and the new request can then take the acknowledge of the abandoned one.

Hazards
-------

The copy of the request is loaded only when a request is taken, and its clock gate does not open on ``reg_reset``. When a core reset ends just as a register reset begins, the core can see the old request and sample the copy up to 3 ``clk`` cycles after ``request`` has fallen. The copy then still holds that abandoned request, never a value that the master drove during its own reset.

``fre_regs`` holds ``access_read_data`` through a core reset for the same reason, so that an acknowledge taken just before the reset carries the data of its own access.

The crossings are listed below for the crossing check.

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - scheme
   * - ``request``
     - ``reg_clk``
     - ``clk``
     - synchronizer ``u_request_sync``
   * - ``acknowledge``
     - ``clk``
     - ``reg_clk``
     - synchronizer ``u_acknowledge_sync``
   * - ``core_reset``
     - ``clk``
     - ``reg_clk``
     - synchronizer ``u_core_reset_sync``
   * - ``request_write``, ``request_address``, ``request_data``
     - ``reg_clk``
     - ``clk``
     - held data, sampled through ``u_sample_gate``, enabled by ``request_seen``
   * - ``access_read_data``
     - ``clk``
     - ``reg_clk``
     - held data, loaded through ``u_read_data_gate``, enabled by ``acknowledge_seen``
