Input port
==========

``fre_in_port`` takes fragment words from the parser, hands each word to the writer and the descriptor of each fragment to the lookup. It holds a two-entry skid buffer, the head entry and one skid entry, so that ``in_ready`` can come from a register. ``in_ready`` is the inverse of the next skid state, gated with ``reset`` so that it is low from the first cycle of a reset.

A word accepted at the clock edge ending cycle t goes to the head entry if that entry is free or leaves in the same cycle, and otherwise to the skid entry, which lowers ``in_ready`` for the next cycle. The skid entry moves to the head as soon as the head leaves. The input is then never refused for more than the cycles in which the head entry waits.

The head entry is offered to both consumers at once. ``word_valid`` is high for every word and ``desc_valid`` only for a first word (``in_first``). Each side has its own flag that records a transfer, and the entry leaves when the writer has taken the word and, for a first word, the lookup has taken the descriptor. The writer can therefore take the first word of a fragment before the lookup takes its descriptor, or after it, but the next word waits until both have taken the head. The descriptor fields are sampled only from first words, as the specification requires (Interface, Fragment input).

Descriptor fields
-----------------

The fields of ``frag_desc_t`` are copied from the first word, except three that are computed from the head register.

.. list-table::
   :header-rows: 1

   * - field
     - value
   * - ``header_bytes``
     - 40 for IPv6, four times the IHL field (bits 3:0 of byte 0) for IPv4, 0 when ``in_hdr`` is low
   * - ``header_words``
     - 2 for IPv6 and for an IPv4 header over 32 bytes, 1 for a shorter IPv4 header, 0 when ``in_hdr`` is low
   * - ``words``
     - ``header_words`` plus ``ceil(in_length / 32)``

``words`` is 10 bits wide in release 1.9.1, so it holds the longest fragment, two header words and 512 payload words. Such a fragment lies beyond the datagram size limit and is dropped for its size, and the writer discards all of its words. In releases 1.3 to 1.9 ``words`` is 9 bits wide and wraps for a fragment of more than 512 words. The writer then takes the wrapped count as the last word of the discarded fragment, the rest of the fragment finds no record, and the word queue fills, so the input stops until a core reset. This is a fault of those releases.

Timing
------

A word accepted at the edge ending cycle t is offered to the writer in cycle t+1. With ``word_ready`` high and, on first words, ``desc_ready`` high in the cycle of the offer, the port takes one word in every cycle. The lookup decides one fragment every second cycle and holds one more descriptor, so fragments of one word run at half rate, and fragments of two or more words at full rate. ``fragment_pulse`` is a registered pulse in cycle t+1 for every first word accepted at the end of cycle t.

During reset and in the first cycle after it ``in_ready`` is low, and no word or descriptor is offered.

Between fragments, that is after reset and after a word with ``in_last``, a word without ``in_first`` is taken and dropped. It reaches neither the writer nor the lookup. This clears the rest of a fragment that a core reset cut off, when the parser sends it after the reset.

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
   * - ``in_*``
     - as the top
     - in, ``in_ready`` out
     - fragment input of the top, with the same names
   * - ``desc_valid``, ``desc_ready``
     - 1, 1
     - out, in
     - descriptor transfer to the lookup
   * - ``desc``
     - ``frag_desc_t``
     - out
     - descriptor of the fragment whose first word is at the head
   * - ``word_valid``, ``word_ready``
     - 1, 1
     - out, in
     - word transfer to the writer
   * - ``word``
     - ``stream_word_t``
     - out
     - data, byte count, first, last and header flags of the head word
   * - ``fragment_pulse``
     - 1
     - out
     - counter event, one per fragment accepted
