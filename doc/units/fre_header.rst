Header rewrite
==============

``fre_header`` rewrites the first header word of each datagram at R4, on its way from the R3 register into the output port. All other words, and all other bytes of the first word, pass unchanged. The new length comes from the reader with the first word (``r1_length``), which is the header bytes plus the payload bytes for IPv4 and the payload bytes for IPv6.

.. list-table::
   :header-rows: 1

   * - version
     - bytes
     - new value
   * - IPv4
     - 2 and 3
     - ``r1_length``
   * - IPv4
     - 6 and 7
     - bits 5:0 of byte 6 and all of byte 7 cleared, so MF and the offset are 0 and the other flags stay
   * - IPv4
     - 10 and 11
     - checksum updated as Computation of the Internet Checksum via Incremental Update (section 3, equation 3) gives
   * - IPv6
     - 4 and 5
     - ``r1_length``
   * - IPv6
     - 6
     - ``r1_next_header``

Checksum
--------

The update is ``HC' = ~(~HC + ~m1 + m1' + ~m2 + m2')`` in one's complement, for the total length (``m1``) and the word of bytes 6 and 7 (``m2``). Because ``m2'`` is ``m2`` with bits 13:0 cleared, the last two terms are exactly ``~(m2 & 0x3fff)``. The four terms are added in two steps to keep each stage short. At R2 the first word gives ``~HC + ~m1`` and ``~(m2 & 0x3fff) + m1'``, which are registered, and at R4 their sum is inverted into bytes 10 and 11. For a header whose checksum was correct, the result equals a full recomputation, since a sum of one's complement terms that are not all zero never comes out as 0x0000.

Timing
------

The unit adds no cycle. Datagram fields are registered when the first word is at R1 and again when it is at R2, so that the next datagram can follow after two words. The R4 outputs are combinational from the R3 register and feed the output port registers directly.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - meaning
   * - ``clk``
     - 1
     - in
     - core clock (the unit has no reset and no clock gate)
   * - ``r1_valid``, ``r1_first``, ``r1_length``, ``r1_ipv6``, ``r1_next_header``
     - 1, 1, 16, 1, 8
     - in
     - datagram fields from ``fre_reader``
   * - ``r2_valid``, ``r2_first``, ``r2_data``
     - 1, 1, 256
     - in
     - R2 word from ``fre_realign``
   * - ``r3_valid``, ``r3_data``, ``r3_first``, ``r3_last``, ``r3_header``, ``r3_bytes``, ``r3_class``
     - 1, 256, 1, 1, 1, 6, 6
     - in
     - R3 word from ``fre_realign``
   * - ``r4_valid``, ``r4_data``, ``r4_first``, ``r4_last``, ``r4_header``, ``r4_bytes``, ``r4_class``
     - 1, 256, 1, 1, 1, 6, 6
     - out
     - rewritten word to ``fre_out_port``
