Rates in random order
=====================

The phase ``shuffled`` of the run ``workload`` sends 16 datagrams of three to five fragments of two to five words, each datagram's fragments in a random order, at full input rate with ``out_ready`` high. It must move 1,000 words in and 1,000 out per 1,000 cycles. The attempts below were measured on the RTL simulation of the bench, with a probe module bound into the testbench that counted, in each 2,000 cycles, why the input or the engine waited. The probe is not part of the project.

.. list-table::
   :header-rows: 1

   * - RTL
     - words in / out per 1,000 cycles
     - waits in 2,000 cycles of the phase
   * - reader-named banks alone (working tree before 11cf385)
     - 807 / 808
     - 485 cycles of inner fills waiting for their successor's link entry (139 for pending writes of the page before the hole, 87 for the link read port), 352 with the writer's queue full
   * - successor taken from the writer's pending writes, predecessor writes merged, successor reads ahead of the reader (11cf385)
     - 941 / 943
     - 103 with the writer refused its bank (67 by the reader's bank, 36 with the oldest word due after the word behind went first), 48 with a descriptor waiting for the lookup's two-cycle slot, 46 of inner fills waiting one cycle for the link response
   * - 11cf385 with a two-entry descriptor queue at the input, taken back
     - 948 / 951
     - the queue hid the slot wait but moved the grant delay of the first datagram by a cycle
   * - 11cf385 with the writer given its bank whenever its queue held 10 words or more, taken back
     - 980 / 908
     - the reader lost the cycles that the writer gained, so the backlog grew over the window
   * - the same with the writer also given its bank after the word behind went first, taken back
     - 980 / 900
     - as above

Each of the three changes after 11cf385 traded one loss for another or gained under one point, so the RTL stays at 11cf385's schedule and the miss stays listed in ``signoff/pending`` with the figures 941 and 943. The plan, section Memories, gives the bank schedule and the cycle model that chose it. A reorder window of three words in the writer, or a lookup slot that starts in any free cycle, are the remaining candidates, each a change of a unit's pipeline.

In-order, interleaved and reversed datagrams, the long readout and reverse-order inner fills all run at 1,000 words in and out per 1,000 cycles on the same RTL (run r13).
