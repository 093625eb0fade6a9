Reader
======

``fre_reader`` reads complete datagrams out of the page buffer. It queues the readout descriptors from the context engine, walks each page chain through the link table and reads the words of every page from the bank that it owns in that cycle. Each read carries the tags that the realignment and the header rewrite need, and the word read is captured at R1 for ``fre_realign``. Pages go back to the page manager as their last word is read, and the datagram is released when its last word is read.

Completion queue
----------------

The queue holds 16 ``done_desc_t`` entries in flip-flops. ``done_ready`` is high while fewer than 16 are held. Two pointers read the queue: the walk pointer names the next datagram whose chain is to be walked, and the read pointer the datagram whose words are being read. An entry is freed when the final word of its datagram is read. The depth lets datagrams keep completing while a long one is read out: the engine reports a fragment that completes its datagram only when it can hand over ``done``, so a full queue holds the input. Four entries held the input to 26 fragments in the 146 cycles of a readout of 145 one-word pages (run ``long_readout``, review item S4).

Chain walk
----------

The walk issues one link request per page, in chain order, and writes a page record into a four-slot queue when the request is granted. A record holds the page, its start bank and whether it is the first or last page of its datagram. The head page comes from the descriptor and every later page from the link entry of the page before. The start bank is read from the writer's table of start banks (``bank_query_page``, ``bank_query_start``) for the page requested, which the writer set when it wrote the page's first word. The response in the next cycle fills in the record with ``two_words``, ``fragment_end`` and ``last_bytes`` of the page. The walk requests exactly ``pages`` entries for a datagram (``done.pages``) and ignores ``has_next``.

The page to request is taken from ``link_response_entry`` in the cycle in which the response arrives, without a register, so the walk can keep one page per cycle. This path runs from the link register file through the half-row select of the page manager to its read address, and through the table of start banks to the record and to ``want_bank``. When a request is not granted, it is repeated in later cycles with the page held in a register. ``link_request_valid`` depends on registers only, and the walk stops while all four record slots are taken.

Word schedule
-------------

In every cycle the reader considers the word that comes next in chain order, which is word 0 or word 1 of the oldest page record. It reads that word when all of the following hold:

- the word lies in the bank that the reader owns, that is bank ``1 - phase``,
- the record has been filled, except for the first word of a datagram, because the first page of a datagram always holds two words,
- no flush cycle is due (see below),
- the output queue has a credit for every word that the read completes.

Word 0 of a page lies in its start bank and word 1 in the other bank. The reader names the bank that it will need in the next cycle on ``want_valid`` and ``want_bank``, and the top level sets the next cycle's ``phase`` so that the reader owns that bank. The wanted word is the next one in chain order after a read, or the word that is waiting when only its bank held it back. A word held back by a flush cycle or an unfilled record names no bank. A word held back by credits names its bank only in the cycle after a read, when a credit is usually due, so a stalled output keeps the writer out of a bank for one cycle at most. After the last word of a page, the next page's bank comes from the next record, or from the record being written in that cycle. The reader therefore reads one word per cycle whatever the banks of consecutive words are, and the top level never gives the named bank to the writer. The page is given back on ``page_free_valid`` in the cycle after its last word is read. Its link entry was read before its first word, so nothing of the page is needed after that.

The first ``header_words`` words of a datagram (1, or 2 for a header over 32 bytes) are header words and pass without realignment. For every payload word the reader counts the 8-byte lanes that it carries: 4 for a word that is not the last of its fragment, else ``ceil(last_bytes / 8)`` with ``last_bytes`` 0 meaning 32. The running lane count modulo 4 is the rotation that the realignment applies to the word. A read completes an output word when the lanes reach 4 or when it reads the final word of the datagram.

When the final word takes the lane count over 4, it completes two output words. The reader then leaves the next cycle without a read, and the realignment sends the second word in that cycle. The flush word leaves six cycles after the read of the final word, every other word five cycles after the read that completes it.

Credits
-------

The reader holds ``CREDITS`` credits (6), which is the number of words that the output port can store. A read costs one credit for each output word that it completes (0, 1 or 2), and a credit comes back one cycle after a word leaves at ``out_valid`` and ``out_ready`` (``credit_return``). The returned credit can be spent in the cycle in which it arrives. A credit thus makes a round trip of six cycles, which is exactly the depth needed for one word per cycle. Because no read is issued without room for its words, no stage after R0 ever stalls.

Timing
------

Cycles count from the cycle in which ``page_read_enable`` is high (the grant, g).

.. list-table::
   :header-rows: 1

   * - stage
     - cycle
     - work
   * - R0
     - g
     - word chosen, ``page_read_enable`` and ``page_read_page`` to the bank macros, tags registered
   * - R1
     - g+1
     - bank read in cycle g selected from ``page_read_data0`` and ``page_read_data1`` and captured, with the tags, in the R1 register
   * - R2
     - g+2
     - lane rotation (``fre_realign``)
   * - R3
     - g+3
     - merge with the lanes held from earlier words (``fre_realign``)
   * - R4
     - g+4
     - header rewrite (``fre_header``), written into the output port
   * - R5
     - g+5
     - word on ``out_data``

The bank select lies in front of the R1 register, so only the reader's bank is captured, and the lane rotation takes the R2 stage. The fixed delays on an idle reader with an empty output queue are listed below.

.. list-table::
   :header-rows: 1

   * - from
     - to
     - cycles
   * - ``done_valid`` and ``done_ready`` high in cycle d
     - first ``link_request_valid``
     - 1
   * - ``done_valid`` and ``done_ready`` high in cycle d
     - first page read (grant)
     - 2
   * - grant of a word
     - word on ``out_data``
     - 5, or 6 for the flush word of a datagram
   * - grant of the final word
     - ``release_valid``
     - 1

A link request that the page manager does not grant adds its cycles to the grant delay. At full rate the reader issues one read per cycle for as long as it has credits and filled records.

Release
-------

``release_valid`` is pulsed with ``release_ctx``, ``release_cls`` and ``release_pages`` (``done.pages``) in the cycle after the final word of a datagram is read. The lookup returns the context to the free list and the page manager credits the pool and the quota of the class.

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
   * - ``phase``
     - 1
     - in
     - page buffer phase, the reader owns bank ``1 - phase``
   * - ``want_valid``, ``want_bank``
     - 1, 1
     - out
     - bank that the reader needs in the next cycle
   * - ``done_valid``, ``done_ready``
     - 1, 1
     - in, out
     - readout descriptor transfer from the context engine
   * - ``done``
     - ``done_desc_t``
     - in
     - context, head page and bank, pages, payload and header bytes, class, IP version, next header
   * - ``link_request_valid``, ``link_request_page``
     - 1, 8
     - out
     - link entry read request to the page manager
   * - ``link_request_grant``
     - 1
     - in
     - request granted in the same cycle
   * - ``link_response_entry``
     - ``link_entry_t``
     - in
     - entry of the granted page, the cycle after the grant
   * - ``page_free_valid``, ``page_free_page``
     - 1, 8
     - out
     - page read out, back to the free-page queue
   * - ``page_free_linked``
     - 1
     - out
     - the freed page follows the page freed before it in its datagram's chain
   * - ``release_valid``, ``release_ctx``, ``release_cls``, ``release_pages``
     - 1, 7, 6, 9
     - out
     - datagram read out, to the lookup and the page manager
   * - ``page_read_enable``, ``page_read_page``
     - 1, 8
     - out
     - read of row ``page_read_page`` of bank ``1 - phase``
   * - ``page_read_data0``, ``page_read_data1``
     - 256, 256
     - in
     - raw read data of bank 0 and bank 1
   * - ``credit_return``
     - 1
     - in
     - one credit back from ``fre_out_port``
   * - ``r1_valid``, ``r1_data``
     - 1, 256
     - out
     - R1 word
   * - ``r1_first``, ``r1_header``, ``r1_last``
     - 1, 1, 1
     - out
     - first word, header word, final word of the datagram
   * - ``r1_rotate``
     - 2
     - out
     - lanes held from earlier words, the rotation of this word
   * - ``r1_emit``, ``r1_split``
     - 1, 1
     - out
     - the word completes an output word, the final word completes two
   * - ``r1_bytes``
     - 6
     - out
     - bytes of the output word completed (header word, or last word of the datagram), else 32
   * - ``r1_class``
     - 6
     - out
     - class of the datagram
   * - ``r1_length``, ``r1_ipv6``, ``r1_next_header``
     - 16, 1, 8
     - out
     - new IPv4 total length or IPv6 payload length, IP version, next header, valid with ``r1_first``

Memory derivative
-----------------

In release 1.9 the reader also drives ``link_request_urgent`` while at most one page record is ahead of its page reads (``slot_count`` of 1 or 0). The page manager then grants the walk ahead of a write queue that holds the writer, since a refused link read would cost output words.
