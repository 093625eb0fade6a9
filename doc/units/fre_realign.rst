Realignment
===========

``fre_realign`` packs the payload of a datagram into full 32-byte words. Every fragment but the last holds a multiple of 8 bytes and starts at byte 0 of its first word, so the payload moves in 8-byte lanes (lane ``j`` is bits ``64j+63:64j``). The reader tags each word with its rotation, which is the number of lanes left over from earlier words of the datagram (0 to 3), and with whether it completes an output word. Header words pass with rotation 0 and are never merged.

R2 rotates the word by its rotation, so that lane ``i`` moves to lane ``(i + rotation) mod 4``. R3 merges it with the pending register, which holds up to three lanes from earlier words. Lanes below the rotation come from the pending register and the others from the rotated word.

.. list-table::
   :header-rows: 1

   * - case at R3
     - output word
     - pending register afterwards
   * - the word completes no output word
     - none
     - the merged lanes
   * - the word completes an output word
     - the merged word
     - the rotated word, whose low lanes are the ones left over
   * - the final word completes two output words (split)
     - the merged word, 32 bytes, not last
     - the rotated word, sent in the next cycle as the last word

For a split the reader leaves the following read slot empty, so in the next cycle R3 has no input and sends the pending lanes (a flush) with the byte count of the datagram's last word. Lane 3 of a flush word carries no valid byte. A word joined from two fragments leaves when the read of its later part reaches R3, and its earlier lanes wait in the pending register.

Registers
---------

.. list-table::
   :header-rows: 1

   * - register
     - width
     - loaded
   * - ``r2_data`` and the R2 tags
     - 256 and 20
     - on every R1 word (data clock gated)
   * - ``pending``
     - 192
     - on every payload word at R2 (clock gated)
   * - ``r3_data`` and the R3 tags
     - 256 and 16
     - on every output word and flush (data clock gated)
   * - ``flush``, ``flush_bytes``
     - 1 and 6
     - on a split

Timing
------

A word at R1 in cycle t is at R2 in cycle t+1 and, if it completes an output word, at R3 in cycle t+2. A flush word is at R3 one cycle after the word that split. ``r2_valid``, ``r2_first`` and ``r2_data`` are also given to ``fre_header``, which sums the checksum terms of the first header word at R2.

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
   * - ``r1_valid``, ``r1_data``, ``r1_first``, ``r1_header``, ``r1_rotate``, ``r1_emit``, ``r1_last``, ``r1_split``, ``r1_bytes``, ``r1_class``
     - 1, 256, 1, 1, 2, 1, 1, 1, 6, 6
     - in
     - R1 word and tags from ``fre_reader``
   * - ``r2_valid``, ``r2_first``, ``r2_data``
     - 1, 1, 256
     - out
     - R2 word for the checksum terms
   * - ``r3_valid``, ``r3_data``
     - 1, 256
     - out
     - R3 output word
   * - ``r3_first``, ``r3_last``, ``r3_header``, ``r3_bytes``, ``r3_class``
     - 1, 1, 1, 6, 6
     - out
     - flags, byte count and class of the R3 word
