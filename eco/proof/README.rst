Register file proofs
====================

ECO 1 makes the eleven statistics counters of ``fre_regs`` stop at 0xFFFFFFFF instead of wrapping. No simulation can count that far, so the new behaviour is proved by k-induction with SymbiYosys on the patched copy of the RTL. The same proof must fail on the release 1.3 RTL, where the counters wrap.

ECO 2 changes two reads of the same module. ``ID`` reads 0x46524502, and ``STATUS`` bit 24 (``counter_full``) is 1 while one of the eleven counters stands at 0xFFFFFFFF. A second proof covers these reads on ECO 2's copy and must fail on ECO 1's copy. It is described under `Read proof of ECO 2`_.

Counter proof of ECO 1
----------------------

Harness
~~~~~~~

``fre_regs_proof.sv`` instantiates ``fre_regs`` with ``scan_en`` tied low and every other input free, the clock and ``reset`` included. Only the harness's own bookkeeping has an initial value, so the proof starts from any state of the design, a counter at 0xFFFFFFFF among them. The counter values are read through hierarchical references (``dut.g_drop[i].count``, ``dut.fragment_count`` and ``dut.datagram_count``).

The counters are clocked through ``fre_clock_gate``, which instantiates the kit's ``ICGx1_ASAP7_75t_R``. ``icg_model.sv`` stands in for that cell with its function: a latch that is transparent while ``CLK`` is low holds ``ENA | SE``, and ``GCLK`` is ``CLK`` and the latched value. No kit file is read. With ``multiclock on`` the latch and every register run on the solver's time base, and the clock may stay high or low for any number of steps, so a gated register only sees the edges that the latch lets through.

A counter counts in the cycle after its event is seen at the ports, because ``fre_regs`` registers the events first. The harness keeps the same one-cycle stage from the ports, with reset clearing it, and a transition is checked from the second clock edge on.

.. list-table::
   :header-rows: 1

   * - index
     - counter
     - address
     - event at the ports
   * - 0 to 8
     - ``DROPS``, causes ``overlap`` to ``pressure``
     - 0x020 + 4 * index
     - ``drop_valid`` with ``drop_cause`` equal to index + 1
   * - 9
     - ``FRAGMENTS``
     - 0x060
     - ``fragment_pulse``
   * - 10
     - ``DATAGRAMS``
     - 0x064
     - ``datagram_pulse``

A write to the counter's address (address bits 1:0 ignored) clears it. Each counter has five checks on its value after a clock edge, named ``g_counter[index].check``. They are taken in the order of the table, and the first that applies is checked.

.. list-table::
   :header-rows: 1

   * - check
     - cycle before the edge
     - value after the edge
   * - ``reset_zero``
     - ``reset`` high
     - 0
   * - ``clear_value``
     - write to the counter
     - 1 if the counter counts in that cycle, else 0
   * - ``saturate``
     - counts at 0xFFFFFFFF
     - 0xFFFFFFFF
   * - ``increment``
     - counts below 0xFFFFFFFF
     - value + 1
   * - ``keep``
     - none of the above
     - unchanged

Two more assertions hold the event stage: ``event_stage`` compares the harness's stage with ``drop_hit``, ``fragment_hit`` and ``datagram_hit`` of the design, and ``one_cause`` keeps at most one drop event in a cycle. Both are true in every reached state. Induction needs them, because the nine drop counters share one incrementer and an unreached state with two drop events would make them count wrongly.

Running
~~~~~~~

``make proof`` makes the patched copy (``make eco1-src``) and proves the 57 assertions on it in ``build/proof/patched``. It passes only when sby ends with PASS and every assertion of the harness is listed as proved. ``make proof-release`` runs the same proof on ``rtl/`` in ``build/proof/release``. It passes only when sby ends with FAIL, every failed assertion is a ``saturate`` check and a counterexample trace was written, and it prints the failed assertion with its step. In both targets an error, an unknown result or a missing assertion fails. ``check_result.py`` makes that judgement from the status that sby records for each property.

The engine is ``smtbmc z3`` at depth 6 (three clock cycles), with two solver processes (base case and induction). The induction engine works back from step 6 and closes at step 5, as the log of ``make proof`` shows, and the shortest wrap from a free start takes four steps, so depth 6 leaves a margin for the failure. ``abc pdr`` proves the same assertions but took 282 s.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - RTL
     - result
     - time
   * - patched copy
     - PASS, successful proof by k-induction, 57 of 57 assertions proved
     - 10 to 12 s
   * - release 1.3
     - FAIL, ``saturate`` of one counter at step 3
     - about 1 s

On the release RTL the base case finds a counter at 0xFFFFFFFE that counts twice, reaching 0xFFFFFFFF and then 0:

.. code-block:: text

   summary: engine_0 (smtbmc z3) returned FAIL for basecase
   summary: counterexample trace [basecase]: build/proof/release/engine_0/trace.vcd
   summary:   failed assertion fre_regs_proof.\g_counter[0].saturate at fre_regs_proof.sv:143.11-143.45 step 3
   DONE (FAIL, rc=2)

The counter that the solver picks can change with the harness (``FRAGMENTS`` and ``DROPS overlap`` have both been seen).

Limits
~~~~~~

The proof covers the counters' own registers in functional mode. It does not cover:

- scan mode, since ``scan_en`` is tied low and a high ``SE`` opens every gate,
- the read path (the read multiplexer, ``access_read_data`` and the bridge into the register port's clock),
- the other registers of ``fre_regs`` and the sources of the events, which are free inputs here,
- the kit's clock gate cell itself, which is replaced by the model above,
- the synthesized or routed netlist, which equivalence checking covers.

Read proof of ECO 2
-------------------

Harness
~~~~~~~

``fre_regs_read_proof.sv`` wraps ``fre_regs`` as the counter harness does, with ``scan_en`` tied low, every other input free, the clock gate model of ``icg_model.sv`` and ``multiclock on``. It reads the eleven counters through the same hierarchical references and the registered events through ``dut.drop_hit``, ``dut.fragment_hit`` and ``dut.datagram_hit``.

A read is sampled one cycle after the access. ``read_stage`` follows ``access_valid``, and in that cycle the read multiplexer decodes the address and sees the counters, so ``access_read_data`` takes their value at the clock edge that ends it. The harness keeps its own copy of the stage from the ports and records the address, the counters' state, ``open_datagrams`` and ``unreserved_pages`` of that cycle. The address is taken as it stands in the sampled cycle, because the bridge holds the access fields until the next access. The checks therefore need no assumption about the bridge and also hold for an address that changes. A two-bit edge count is the only bookkeeping with an initial value. Each check waits until the edges that fill its record have passed.

.. list-table::
   :header-rows: 1

   * - check
     - when
     - what holds
   * - ``id_read``
     - read data sampled with address 0x000
     - ``access_read_data`` is 0x46524502
   * - ``status_full``
     - read data sampled with address 0x018
     - bit 24 is 1 exactly when one of the eleven counters was 0xFFFFFFFF in the sampled cycle
   * - ``status_fields``
     - read data sampled with address 0x018
     - bits 23:16 are ``open_datagrams`` and bits 8:0 ``unreserved_pages`` of the sampled cycle, every other bit is 0
   * - ``status_after_reset``
     - ``STATUS`` sampled for an access in the first cycle after a reset
     - bit 24 is 0
   * - ``read_hold``
     - no read data sampled
     - ``access_read_data`` is unchanged
   * - ``reset_counters``
     - cycle after a reset
     - every counter is 0
   * - ``reset_events``
     - cycle after a reset
     - no registered counter event
   * - ``first_read_clear``
     - sampled cycle of an access in the first cycle after a reset
     - no counter is at 0xFFFFFFFF
   * - ``read_stage``
     - every cycle
     - the harness's stage equals ``read_stage``

The last four are true in every reached state. They are asserted so that induction may assume them, because a free start could otherwise hold a full counter in the cycle after a reset. Three covers show that the conditions of the main checks are met: an ``ID`` read (``id_reached``), a ``STATUS`` read with a full counter (``full_reached``) and a ``STATUS`` read after a reset (``after_reset_reached``).

Running
~~~~~~~

``fre_regs_read.sby`` has three tasks. ``make proof-eco2`` makes ECO 2's copy (``make eco2-src``), proves the nine assertions on it with ``smtbmc z3`` in ``build/proof/eco2`` (task ``eco2``) and then reaches the three covers in ``build/proof/eco2_cover`` (task ``eco2_cover``). It passes only when the proof ends with PASS and lists all nine assertions as proved, and the cover run ends with PASS and every cover reached with a trace.

``make proof-eco2-on-eco1`` makes ECO 1's copy (``make eco1-src``) and runs task ``eco1`` in ``build/proof/eco2_on_eco1``. This task is a bounded check with ``smtbmc --keep-going z3`` at the proof's depth. It is bounded because a failed induction step, which gives no counterexample, is recorded for the property just like a failure of the base case. With ``--keep-going`` every assertion that fails is reported, not only the first. The target passes only when sby ends with FAIL, exactly ``id_read`` and ``status_full`` fail, each with a counterexample trace, and the other seven assertions held to the last step. An error, a time-out, an unknown result, a missing assertion or any other failed assertion fails either target. ``check_result.py --proof read`` makes the judgement (``--expect pass``, ``covered`` or ``revision``).

The proof runs at depth 6 (three clock cycles), as the counter proof does. The induction engine works back from step 6 and closes at step 5. The cover run uses depth 8, since a read after a reset is first sampled at step 5.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - target
     - RTL
     - result
     - time
   * - ``proof-eco2``
     - ECO 2's copy
     - PASS, successful proof by k-induction, 9 of 9 assertions proved, 3 of 3 covers reached at step 5
     - 5 to 7 s (proof 3 to 4 s, covers 1 to 2 s)
   * - ``proof-eco2-on-eco1``
     - ECO 1's copy
     - FAIL as expected, ``id_read`` and ``status_full`` at step 3, the other 7 held to step 5
     - about 3 s

On ECO 1's copy ``ID`` reads 0x46524501 and bit 24 stays 0 while the free start holds a counter at 0xFFFFFFFF:

.. code-block:: text

   summary: engine_0 (smtbmc --keep-going z3) returned FAIL
   summary: counterexample trace: build/proof/eco2_on_eco1/engine_0/trace0.vcd
   summary:   failed assertion fre_regs_read_proof.id_read at fre_regs_read_proof.sv:147.9-147.56 step 3
   summary: counterexample trace: build/proof/eco2_on_eco1/engine_0/trace1.vcd
   summary:   failed assertion fre_regs_read_proof.status_full at fre_regs_read_proof.sv:149.9-149.68 step 3
   DONE (FAIL, rc=2)

The harness was also run on four altered copies of ECO 2's ``fre_regs.sv``, and each failed in the base case at step 3: bit 24 without ``DATAGRAMS``, bit 24 from a register (one cycle late), bit 24 moved to bit 25, and bit 24 also set by ``FRAGMENTS`` at 1. These copies were made by hand and are not kept.

Limits
~~~~~~

The read proof has the limits of the counter proof, with the read path now included up to ``access_read_data``. It does not cover:

- the bridge into the register port's clock and ``access_done``,
- the reads of the other registers,
- the counters' own behaviour, which the counter proof covers,
- the synthesized, spare-cell or routed netlist of release 1.6, which equivalence checking covers.
