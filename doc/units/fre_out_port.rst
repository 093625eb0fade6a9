Output port
===========

``fre_out_port`` sends the reassembled words to the policy engine. It stores up to ``CREDITS`` words (6): four in a credit queue and two in a skid buffer at the port, which is the port register that drives ``out_*`` and one skid register behind it. The reader issues a read only against a free credit, so every word that arrives from ``fre_header`` finds room and the read pipeline never stalls.

``out_valid`` and all ``out_*`` outputs come from the port register (``out_valid`` is gated with ``reset`` so that it is low from the first cycle of a reset). ``out_ready`` drives only the clock gate enables and valid flags of the port and skid registers. The queue and the choice of the next word use registered state only.

In each cycle the port and skid stage takes one word, from the head of the queue if it holds any, else the arriving word, whenever the skid register is empty. The word goes into the port register if that register is empty or its word is taken in the same cycle, else into the skid register. The skid register moves into the port register as soon as that is free. An arriving word that the stage does not take goes into the queue, so words leave in arrival order.

Timing
------

A word that arrives at R4 in cycle t, with the queue and skid register empty and the port register empty or taken in cycle t, is on ``out_data`` in cycle t+1. With ``out_ready`` high the port sends one word in every cycle. ``credit_return`` is a registered pulse in the cycle after each transfer, and ``datagram_pulse`` likewise after each transfer with ``out_last``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - meaning
   * - ``clk``, ``reset``, ``scan_en``
     - 1, 1, 1
     - in
     - core clock, synchronized core reset, clock gate test enable
   * - ``r4_valid``, ``r4_data``, ``r4_first``, ``r4_last``, ``r4_header``, ``r4_bytes``, ``r4_class``
     - 1, 256, 1, 1, 1, 6, 6
     - in
     - rewritten word from ``fre_header``
   * - ``out_*``
     - as the top
     - out, ``out_ready`` in
     - reassembled output of the top, with the same names
   * - ``credit_return``
     - 1
     - out
     - one credit back to ``fre_reader``
   * - ``datagram_pulse``
     - 1
     - out
     - counter event, one per datagram sent
