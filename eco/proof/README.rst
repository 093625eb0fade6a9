Counter proof of ECO 1
======================

ECO 1 makes the eleven statistics counters of ``fre_regs`` stop at 0xFFFFFFFF instead of wrapping. No simulation can count that far, so the new behaviour is proved by k-induction with SymbiYosys on the patched copy of the RTL. The same proof must fail on the release 1.3 RTL, where the counters wrap.

Harness
-------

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
-------

``make proof`` makes the patched copy (``make eco1-src``) and proves the 57 assertions on it in ``build/proof/patched``. It passes only when sby ends with PASS and every assertion of the harness is listed as proved. ``make proof-release`` runs the same proof on ``rtl/`` in ``build/proof/release``. It passes only when sby ends with FAIL, every failed assertion is a ``saturate`` check and a counterexample trace was written, and it prints the failed assertion with its step. In both targets an error, an unknown result or a missing assertion fails. ``check_result.py`` makes that judgement from the status that sby records for each property.

The engine is ``smtbmc z3`` at depth 6 (three clock cycles), with two solver processes (base case and induction). The induction engine works back from step 6 and closes at step 5, as the log of ``make proof`` shows, and the shortest wrap from a free start takes four steps, so depth 6 leaves a margin for the failure. ``abc pdr`` proves the same assertions but took 282 s.

Results
-------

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
------

The proof covers the counters' own registers in functional mode. It does not cover:

- scan mode, since ``scan_en`` is tied low and a high ``SE`` opens every gate,
- the read path (the read multiplexer, ``access_read_data`` and the bridge into the register port's clock),
- the other registers of ``fre_regs`` and the sources of the events, which are free inputs here,
- the kit's clock gate cell itself, which is replaced by the model above,
- the synthesized or routed netlist, which equivalence checking covers.
